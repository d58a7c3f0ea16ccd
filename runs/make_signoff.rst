Rebuild from a clean checkout
=============================

``make signoff`` was run in a fresh clone of the repository with an empty
build folder. It builds both levels to their hand-off views, runs the
sign-off command whole at the lane and then at the top, and then every check
of ``scripts/checks.mk``. The layouts are rebuilt from the committed RTL,
constraints and scripts, so this run also shows that the signed-off results
follow from the commits alone.

First run
---------

The clone of commit ``9e20352`` rebuilt both levels to GDS, and the lane gave
SIGNOFF PASS. The top's run stopped in every check that reads Liberty::

    corner TT: there is no file build/jrx_lane/jrx_lane_TT.lib

The goal built only the GDS files, and the top's configuration names the
lane's Liberty at SS, TT and FF. Commit ``8702db8`` makes the goal build the
hand-off views first.

Second run
----------

In the same clone at ``8702db8`` both levels passed every check but one. The
top failed ``record``::

    fail synth_cells: 5324, recorded as 5202 (within 104)

In a clean checkout the top had been synthesized before the lane's SS view
existed, because the synthesis rule took that view only if it was already
there. The top was then mapped against a bare box, with no arcs on the lane's
pins, and came out 122 cells larger than the signed-off netlist. Commit
``0a48d73`` makes the view a prerequisite of the top's synthesis, and
``a14c5ab`` has CI build the lane's views before the top's synthesis as well.

Third run
---------

The same clone at ``a14c5ab`` rebuilt the top against the lane's views. The
lane gave SIGNOFF PASS (29 passed), and a whole run of the top with
``--record`` gave SIGNOFF PASS (29 passed), so the recorded figures in
``runs/signoff.csv`` now come from a build of the committed files alone::

    jrx_lane: SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gazelle_jrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every project check passed but one. The clock report found the deskew
SRAM gates of the top clocked earlier than planned::

    offset deskew_gates in top: 8 pins, planned 110 ps early, measured 137.6 ps, +27.6 ps from plan, off
    FAIL: clock report: offset deskew_gates in top +27.6 ps from plan

In the working build the same offset measured 114.8 ps. There the top had
been synthesized and laid out against an earlier view of the lane, and the
later incremental rebuilds kept its tree. The clean build gives a different
top netlist (5,162 cells against 5,202) and a different tree, and the net on
which the flow hangs the gates lies 27.6 ps earlier than the plan. The offset
also exceeds the 120 ps bound of the specification. It is listed in
``signoff/pending`` and is the next work, with a trim of the hang point
measured after the tree rather than chosen before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Working build (``8e77c8f``)
     - Clean build (``a14c5ab``)
   * - Top setup slack, SS
     - +99.7 ps
     - +37.5 ps
   * - Top hold slack, FF
     - +4.2 ps
     - +1.7 ps
   * - Top synthesized cells
     - 5,202
     - 5,162
   * - Top IR drop
     - 1.27%
     - 1.09%
   * - ``core_clk`` insertion, flat
     - 383.5 ps
     - 380.1 ps
   * - ``core_clk`` skew without offset, flat
     - 35.7 ps
     - 45.0 ps
   * - Deskew gate offset, planned 110 ps
     - 114.8 ps
     - 137.6 ps (miss)
   * - Top hold-buffer area
     - 4.94%
     - 4.48%
   * - Top SLVT cells
     - 3.8%
     - 1.7%
   * - Flat timing, worst setup and hold
     - +52.6 ps, +11.4 ps
     - +35.8 ps, +10.4 ps

The lane's figures are the same in both builds. Latency across resets (481.37
cycles), reset from X, scan shift through all chains, utilization and the
SLVT and hold-buffer shares pass in both.
