Routed top and its sign-off
===========================

The top was taken from detailed placement to a routed GDS with the flow's
stage scripts at 8 threads, on the routed lane of :doc:`lane_routed` (its
second run), and ``signoff run signoff/gazelle_jrx.toml --record`` was run
whole at commit ``840e4d1``. The lanes are read through their SS, TT and FF
views, written from the routed lane one corner a session. Figures that pass
through the deskew SRAMs rest on their typical-only model and are estimates.

Constraints
-----------

The layout checks stopped on eight unconstrained endpoints, the
``core_rst_n`` and ``rx_rst_n`` pins of each lane. A ``set_max_delay`` to those
pins did not help, because the timer counts a check whose arrival has no
clock as unconstrained, and the lane's view checks its reset pins against the
lane clocks. The top now bounds the way from its reset ports to the lane pins
at 400 ps with ``-ignore_clock_latency`` and no hold check, the lane keeps
480 ps of the core period for its own side, and outside shift the reset ports
carry a zero input delay on their clock at the pin, which the bound overrides.
A reference pin on that delay would have added the mean tree latency, 395 ps,
to the bounded path and failed it by 168 ps. Shift leaves the ports
unclocked, since functional mode times the same paths.

Clock tree
----------

``core_clk`` is built as one tree over the strip, the lane pins and the top's
own registers. The lanes' views give their inner latency, so the top's
registers come out balanced with the lanes' registers. ``cfg_clk`` was built
at 150 ps against 380 ps for ``core_clk``, which would have cost the crossing
registers 225 ps. It is now delayed at its pin by delay cells until its mean
arrival meets that of ``core_clk``.

The output registers carry the planned 120 ps early offset. Hanging their
branches on higher nets after the tree did not converge: the branches ran from
the east edge to trunk nets near the north pin, the added load moved the whole
tree, and the offset came out between 176 and 251 ps. The offset is now asked
of the tree builder as a latency on the registers' clock pins before the tree
is built, and it came out at 124 ps after the tree and 120 ps routed. The
deskew SRAM gates are scheduled early too, as in the lane, and hung higher
after the tree, with delay cells where the tree's levels lie further apart
than the 15 ps tolerance.

Hold
----

The first tree with the output offset stopped hold repair at its buffer limit
with hold still failing by 63 ps. The output ports needed five buffers each,
because their registers now launch 120 ps before the mean arrival from which
the port budgets count, and each PHY input needed two or three against the
50 ps that the lane's view asks at its pins. Delay cells in place of buffers,
the deskew gates' offset and a hold repair that leaves alone the ends that
already meet their margin brought the count down. On global routes, repair
that pads narrow ends for coupling had added 1,169 cells, and the flow now
repairs only the ends that have lost their margin there.

.. list-table::
   :header-rows: 1

   * - Step
     - Hold cells after the tree
     - Share of cell area
     - Hold WNS at FF (ps)
   * - First tree with the output offset
     - 1,196, limit reached
     - 9.7%
     - -63.0
   * - Delay cells allowed
     - 862
     - 6.7%
     - +15.0
   * - Global route with padding
     - 2,590
     - 16.3%
     - +15.0
   * - Missed ends only, deskew gates early
     - 780
     - 6.2%
     - +15.0
   * - Routed
     - 785
     - 6.2%
     - +0.5

Routing
-------

The first detailed routes left about 1,200 violations along the west edge of
each deskew SRAM, whatever the seed. On the macro grid of 0.432 um the SRAM's
pin column lay exactly on an M5 track, so the router dropped a via onto every
pin from the same track and the vias of neighbouring pins met. Each SRAM now
stands half a track off the grid, and the route closed at its first seed.

.. code-block:: text

   detailed route with seed 0: 1227 violations
     30 at ( 204.76 228.95 ) - ( 204.87 230.28 ): pins or wires hemmed in by obstructions or supply wires
   detailed route with seed 0: 0 violations

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed, flow
     - Project's check
   * - Setup WNS at SS (ps)
     - +44.2
     - +89.7
     - +91.6 in sign-off
   * - Hold WNS at FF (ps)
     - ideal clocks
     - +0.5
     - +0.1 in sign-off
   * - ``core_clk`` insertion, top pin to any sink (ps)
     - ideal
     - 383.7 at the top's registers
     - 388.2 (limit 595)
   * - ``core_clk`` skew without offset, both levels (ps)
     - ideal
     - not measured flat
     - 29.8 (limit 100)
   * - ``rx_clk`` insertion and skew (ps)
     - ideal
     - lanes only
     - 122.7 and 2.9 (limits 350 and 80)
   * - ``cfg_clk`` to ``core_clk`` at the crossing registers (ps)
     - ideal
     - 380.1 against 359.6 means
     - 18.0
   * - Offsets (ps, planned and routed)
     - none
     - 120 and 120.1, 110 and 102.6
     - 120.5 and 121.9
   * - Hold cells, share of cell area
     - none
     - 785, 6.2%
     - 6.24%
   * - SLVT cells
     - not counted
     - 225, 3.1%
     - 3.1%
   * - Own cell area (um2)
     - 755 synthesized
     - 1,056.1
     - 1,056.1
   * - Utilization with the lanes
     - 73%
     - 74%
     - 73.8%

The project's figures come from ``make check-clocks check-hold-buffers
check-slvt check-utilization`` on the routed databases of both levels.

Sign-off
--------

The whole run took 19 minutes, 15 of them in the DRC deck, which ran on 159
of the die's 792 windows. Every layout, timing and deck check passed except
the port skew of ``core_clk``: placement, macros, grid, routing, drc, lvs,
parasitics, slack, electrical, corners, constrained, exceptions, sdc, power
and ir. Sign-off reads +91.6 ps of setup at SS and +0.1 ps of hold at FF, a
mean ``core_clk`` latency of 361.2 ps at the top's registers and a static drop
of 1.02% against the top's 2.25%.

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 144 s
           fail port_skew/func/SS/core_clk: 0.097591 ns (at most 0.044445), u_output_pipe.out_data[28]$_SDFF_PP0_/CLK at 0.2419, mean 0.3395; 162 of 163 port registers over
   FAIL  levels       0 of 1 items passed, 0 s
           fail jrx_lane: build/signoff/jrx_lane/report.json says FAIL
   SIGNOFF FAIL gazelle_jrx (not signed off): 22 passed; failed: gatesim, equiv, rtl, structure, crossings, clocks, levels

A second whole run at ``c471af3``, after a revision of the bench and with the
router's own steps moved into hooks, rebuilt the same layout to the
picosecond and gave ``SIGNOFF OPEN`` in 17 minutes. Gatesim now passes, and
equiv, rtl, structure, crossings, clocks and levels are open on their rows in
``signoff/pending``.

The port skew is the output registers' scheduled offset itself. Sign-off holds
port registers to 5% of the period from the mean arrival unless they are
listed as clocked apart for pin timing, and counts the port budgets from that
mean, against which the outputs had over 300 ps to spare without the offset.
The offset costs the top about 150 hold cells at the output ports. The other
open checks come from the scan chains that the flow stitches, which the
configuration does not yet declare, the crossings and unread inputs that it
does not yet list, and the lane's own verdict. Each stands in
``signoff/pending``. The gate-level runs of the first run failed from an
all-ones start in the bench's reset path, which the bench's revision cleared.

Flat timing
-----------

``make check-flat-timing`` on the routed databases of both levels, with the
lanes' own parasitics, passed in both modes at SS and FF. The worst setup is
+61.0 ps at SS, inside a lane's Chien search, and the worst hold +6.2 ps at FF,
at a symbol-buffer SRAM input. ``make handoff`` from the committed scripts
rebuilt both levels after the runs and reproduced every figure above.

Not checked
-----------

The scan shift simulation and the latency check were not run on this layout.

Later change
------------

The output registers' 120 ps early offset described above was removed at
commit ``f7e1fe6``. It had been sized for output delays counted from
``core_clk`` at the top pin, but the port budgets count from the mean clock
arrival at the port registers, where the outputs meet their 400 ps budget
without it. Without the offset the 162 output paths have +266.0 ps of setup
and +55.4 ps of hold, the port skew falls from 97.6 ps to 4.2 ps, and the top
needs 117 fewer hold cells. The rebuilt top and its passing sign-off run are
in the run record "Closing the open sign-off items".
