Release 1.2
===========

Release 1.2 was rebuilt and signed off in one run. ``make signoff`` ran in a
fresh clone of commit ``31c2044`` with an empty build folder. It built both
levels to their hand-off views and read the views back, ran the sign-off
command whole at the lane and then at the top, ran every check of
``scripts/checks.mk`` on the same layouts, and wrote the skew schedule's
figures and the worst paths with ``make skew-report``. The run took 65
minutes, while other jobs shared the machine. Because the lane's utilization
check fails, as listed, ``make signoff`` ended with a non-zero status after
running every step.

The whole sign-off runs that recorded ``runs/signoff.csv`` with ``--record``
ran at the same commit in a working build, and its DEF and netlists are byte
for byte those of the release run at both levels.

Changes from release 1.1
------------------------

The RTL function at the ports, the sign-off modes' constraints, the outlines
and the floorplans are those of release 1.1. What changed serves the power at
the workload, which with the SRAMs aside fell by a third at both levels
(run record "Power at release 1.1", section "Release 1.2 against release
1.1").

- Synthesis infers clock gates for register sets of 8 to 16 flops that share
  an enable, and the scan stage puts every gate's test enable on ``scan_en``
  (run record "Clock gating of register banks").
- Four groups of registers that loaded while nothing read them hold under
  enables the design already had, in ``rs_chien_forney``, ``rs_corrector``
  and ``output_pipe``.
- The lane's sink clusters are driven by ``BUFx6f`` for up to 32 flops (run
  record "Clock tree power").
- A stage after routing swaps LVT and SLVT cells back to RVT and, in the
  lane, downsizes logic where setup keeps 10 ps (run record "Power recovery
  after routing").
- The top's setup repair keeps 80 ps in hand, and its hold at ``sysref`` and
  the ``core_clk`` scan inputs is repaired 60 ps early (run record "Review of
  the top's timing").

Sign-off
--------

Both levels give ``SIGNOFF PASS`` in whole runs, in ``func`` and ``shift`` at
SS, TT and FF, and every recorded figure lies within 2% of
``runs/signoff.csv``::

   jrx_lane: SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gazelle_jrx: SIGNOFF PASS gazelle_jrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lists of checks are in ``jrx_lane_signoff.txt`` and
``gazelle_jrx_signoff.txt``.

=================================  ==============  ==============  ==============  ==============
Figure                             ``jrx_lane``    ``jrx_lane``    ``gazelle_jrx``  ``gazelle_jrx``
                                   1.1             1.2             1.1             1.2
=================================  ==============  ==============  ==============  ==============
power at the workload              30.05 mW        24.17 mW        141.8 mW        118.1 mW
power with the SRAMs aside         17.87 mW        12.00 mW        75.89 mW        52.23 mW
setup slack at SS                  +79.1 ps        +11.1 ps        +44.9 ps        +11.3 ps
hold slack at FF                   +9.5 ps         +4.1 ps         +4.5 ps         +1.3 ps
static drop, VDD and VSS           0.38%, 0.65%    0.64%, 0.51%    1.51%, 1.12%    1.47%, 0.92%
cells, buffers and ties aside      32,858          27,956          5,182           5,130
cell area                          5,354.6 um2     4,970.8 um2     1,036.2 um2     1,063.2 um2
line and branch coverage           99.7%, 98.9%    99.7%, 98.9%    99.7%, 98.7%    99.7%, 98.8%
mutants caught, all and control    30/30, 18/20    30/30, 18/20    28/30, 20/20    28/30, 20/20
=================================  ==============  ==============  ==============  ==============

The lane's setup is what the power recovery leaves, since it keeps 10 ps over
the flow's margin. The top's worst setup path starts at ``sysref``, whose hold
the layout repairs 60 ps early, and its worst hold path runs from the AXI read
address, against a budget that counts from the mean ``cfg_clk`` arrival. The
mutants that survive are those of release 1.1 (the lane's 91 and 104, which
was 103, and the top's 6 and 19).

Project checks
--------------

Every check of ``scripts/checks.mk`` passed on the same layouts but the lane's
utilization, which stands in ``signoff/pending``::

   func SS setup worst: 11.0 ps at u_lane2/u_rs_decoder.u_key_equation.delta_bank[9][3][6]$_SDFFE_PP0P_/D
   func FF hold worst: 2.5 ps at u_deskew2.u_sram.u_macro/wdata_in[2]
   PASS: flat timing
   core_clk insertion: 450.2 ps, limit 595 ps, ok
   core_clk skew without offset: 94.7 ps, limit 100 ps, ok
   cfg_clk to core_clk skew at the crossing: 79.9 ps, limit 100 ps, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 105.6 ps, -4.4 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 56.4 ps, -3.6 ps from plan, ok
   PASS: clock report
   FAIL: jrx_lane utilization: 49.8% is outside 52% to 54%
   jrx_lane: 1340 hold buffers, 105.0 um2 of 4970.8 um2 cell area, 2.11%
   gazelle_jrx: 967 hold buffers, 75.2 um2 of 1063.2 um2 cell area, 7.07%
   PASS: hold buffer area
   jrx_lane: 30818 cells, RVT 29939, LVT 528, SLVT 351 (1.1%)
   gazelle_jrx: 7484 cells, RVT 7159, LVT 220, SLVT 105 (1.4%)
   PASS: SLVT share
   PASS: reset to known outputs
   PASS: scan shift, 9 chains
   PASS: latency across resets, 481.37 core cycles in every run, 21 figures after resets and a relock unchanged
   PASS: skew report in doc/skew_schedule_figures.inc and runs/worst_paths.rst

The ``core_clk`` skew without offset is 94.7 ps, against 46.0 ps in release
1.1 and a limit of 100 ps. The top's own registers arrive at 432 to 450 ps and
the lanes' at 356 to 419 ps, because the top's tree balances each lane's clock
pin on the lane view's clock tree path, which the gated branches widened.

The nine scan chains of the top hold 5,704, 5,704, 5,704 and 5,701 flops
(chains 0 to 3, with 4,318 to 4,355 of them behind clock gates), 593 each
(chains 4 to 7) and 465 (chain 8). A shift through every chain passed.

Hand-off
--------

``make handoff`` gathered the 23 files of both levels into ``build/handoff``
and read each view back with no error::

   PASS: hand-off read-back
   PASS: hand-off read-back logs: 14 logs without warnings
   build/handoff/manifest.csv: 23 files from 31c204485f76

The schedule page's figures (``doc/skew_schedule_figures.inc``), the worst
paths (``runs/worst_paths.rst``) and the layout pictures come from this run's
layouts.

What was not run
----------------

No gate-level simulation beyond the sign-off command's own was run. The SRAM
figures rest on the macro's typical-only model and are estimates.
