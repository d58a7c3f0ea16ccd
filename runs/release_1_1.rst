Release 1.1
===========

Release 1.1 was rebuilt and signed off in one run. ``make signoff`` ran in a
fresh clone of commit ``303cb6c`` with an empty build folder. It built both
levels to their hand-off views and read the views back, ran the sign-off
command whole at the lane and then at the top, ran every check of
``scripts/checks.mk`` on the same layouts, and wrote the skew schedule's
figures and the worst paths with ``make skew-report``. The build and the
hand-off took 11 minutes, the lane's sign-off 14, the top's 38, and the
checks and the skew report 13, on a machine that ran no other layout
job.

A first run of the same procedure at commit ``788f5a8`` passed as well, but it
showed the lane's coverage and mutant draw lower than in release 1.0. The
cause lay in the bench, and commit ``02a5c4b`` added the test that the draw
had lost (see Coverage and mutants below). Commit ``303cb6c`` differs from
``788f5a8`` only in the bench, the latency check and the documents, so every layout
of the second run is byte for byte that of the first.

Changes from release 1.0
------------------------

The RTL, the constraints and the floorplans are those of release 1.0. Three
things changed.

- The testbench drives the reset pins, SYSREF and the PHY words between the
  clock edges that sample them (run record "Latency across resets and
  relock"). It had
  driven them with nonblocking assignments from initial blocks at the edges,
  which sign-off's simulation runs as blocking ones, so sign-off took the
  first AXI access after a ``core`` or ``cfg`` reset at the 6th ``cfg_clk``
  edge and every lane's release one ``core_clk`` cycle early. Both
  simulations now take the access at the 7th edge, and sign-off's bench
  latency is 482 core cycles where it was 481. The bench fails on an input
  that moves at a sampling edge, and ``make lint-bench`` fails on the
  simulator warnings that mark such a race. ``reset_rx`` now ends with 20
  relocks of every lane, with the sync header at each group offset of the
  lane's bit parity (run record "Mutant runs of both levels").
- The flow extracts the routed levels with OpenROAD's extractor from the
  written DEF, as sign-off does, where it used the router's own (run record
  "Extraction against sign-off"). The flow's SPEF is now sign-off's byte for
  byte but for its date line, and the five worst setup and hold paths of each
  level read within 0.9 ps of sign-off's. The hold margins on global routes
  are set from the measured losses, 7 ps in the lane and 11 ps in the top.
- The top was synthesized again, because the lane's Liberty views come from
  the new extraction. The lane's own layout did not change.

The lane's DEF and netlist are byte for byte those of release 1.0, so its new
hold margin on global routes left its layout as it was. Its SPEF and its
Liberty views differ, because the extractor changed. The top's
synthesis, layout, SPEF and views are new.

The clean clone and the incremental build of the working checkout, from which
``runs/signoff.csv`` was recorded in whole runs with ``--record`` at commit
``607fb64``, gave the same DEF, netlists, SPEF (but for the date line) and
Liberty views at both levels.

Sign-off
--------

Both levels give ``SIGNOFF PASS`` in whole runs, in ``func`` and ``shift`` at
SS, TT and FF, and every recorded figure lies within 2% of
``runs/signoff.csv``::

   jrx_lane: SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gazelle_jrx: SIGNOFF PASS gazelle_jrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lists of checks are in ``jrx_lane_signoff.txt`` and
``gazelle_jrx_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jrx_lane`` 1.0
     - ``jrx_lane`` 1.1
     - ``gazelle_jrx`` 1.0
     - ``gazelle_jrx`` 1.1
   * - setup slack at SS
     - +79.1 ps
     - +79.1 ps
     - +98.2 ps
     - +44.9 ps
   * - hold slack at FF
     - +9.5 ps
     - +9.5 ps
     - +4.7 ps
     - +4.5 ps
   * - static drop, VDD and VSS
     - 0.38% and 0.65%
     - 0.38% and 0.65%
     - 1.52% and 1.12%
     - 1.51% and 1.12%
   * - power at the workload
     - 30.1 mW
     - 30.05 mW
     - 141.8 mW
     - 141.8 mW
   * - cells, buffers and ties aside
     - 32,858
     - 32,858
     - 5,169
     - 5,182
   * - bench latency
     - 481 cycles
     - 482 cycles
     - 481 cycles
     - 482 cycles
   * - line and branch coverage
     - 99.7% and 98.9%
     - 99.7% and 98.9%
     - 99.7% and 98.7%
     - 99.7% and 98.7%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The top's worst setup path, ``u_sysref_align.counter[15]`` at +44.9 ps, is the
SYSREF period counter of the new synthesis. Hold at FF is +4.5 ps at the AXI
write data, against a budget that counts from the mean ``cfg_clk`` arrival.

Coverage and mutants
--------------------

In the first run, at ``788f5a8``, the lane's coverage fell to 98.6% of lines
and 98.1% of branches and its mutant 2 (bit 0 of the sync-header search's
candidate stuck at 1) survived, 29 of 30, while both stayed above their limits
of 90% and 85%. With each PHY word captured one ``rx_clk`` edge later in
sign-off's simulation, no bench run there ended a sync header on bit 39 and
no checked relock put the lowest match at bit 38, so the boundary shifter's two branches for a
header on bit 39 went unrun, and a search that takes bit 39 for bit 38, and
locks one header late, went unseen. The relocks that commit ``02a5c4b`` adds
to ``reset_rx`` put the header at every group offset of each lane's parity,
and in this run the lane is back at 99.7% and 98.9% with 30 of 30 mutants
caught. The lane's mutants 91 and 103 and the top's 6 and 19 are those of
release 1.0 (run record "Mutant runs of both levels").

Project checks
--------------

Every check of ``scripts/checks.mk`` passed on the same layouts::

   func FF hold worst: 9.5 ps at u_lane3/u_rs_decoder.u_symbol_buffer.g_bank[3].u_sram.u_macro/raddr_in[5]
   shift SS setup worst: 276.2 ps at u_lane3/u_gearbox.buffer[64]$_SDFF_PP0_/D
   PASS: flat timing
   core_clk insertion: 387.8 ps, limit 595 ps, ok
   core_clk skew without offset: 46.0 ps, limit 100 ps, ok
   cfg_clk to core_clk skew at the crossing: 34.7 ps, limit 100 ps, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 107.7 ps, -2.3 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 62.5 ps, +2.5 ps from plan, ok
   PASS: clock report
   jrx_lane: utilization 52.9%
   PASS: utilization
   jrx_lane: 456 hold buffers, 33.9 um2 of 5354.6 um2 cell area, 0.63%
   gazelle_jrx: 669 hold buffers, 52.3 um2 of 1036.2 um2 cell area, 5.05%
   PASS: hold buffer area
   jrx_lane: 35331 cells, RVT 32704, LVT 2095, SLVT 532 (1.5%)
   gazelle_jrx: 7242 cells, RVT 6765, LVT 320, SLVT 157 (2.2%)
   PASS: SLVT share
   PASS: reset to known outputs
   PASS: scan shift, 9 chains
   PASS: latency across resets, 481.37 core cycles in every run, 21 figures after resets and a relock unchanged
   PASS: skew report in doc/skew_schedule_figures.inc and runs/worst_paths.rst

The flat timing of the top with its lanes is thinnest at a scan input of the
deskew unit in ``shift`` at FF, +0.5 ps from the port, judged at each level,
against +4.5 ps in the top's own sign-off.

The nine scan chains of the top hold 5,704, 5,704, 5,704 and 5,701 flops
(chains 0 to 3, each a segment of top flops and a lane's ``core_clk``
chain), 593 each (chains 4 to 7, the lanes' ``rx_clk`` chains) and 465 (chain
8, ``cfg_clk``). A shift through every chain passed.

Hand-off
--------

``make handoff`` gathered the 23 files of both levels into ``build/handoff``
and read each view back with no error::

   PASS: hand-off read-back
   PASS: hand-off read-back logs: 14 logs without warnings
   build/handoff/manifest.csv: 23 files from 303cb6c

The schedule page's figures (``doc/skew_schedule_figures.inc``), the worst
paths (``runs/worst_paths.rst``) and the layout pictures come from this run's
layouts and name its commit.

What was not run
----------------

No gate-level simulation beyond the sign-off command's own was run. The SRAM
figures rest on the macro's typical-only model and are estimates.
