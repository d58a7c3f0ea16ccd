Release 1.3
===========

Release 1.3 was rebuilt and signed off in one run. ``make signoff`` ran in a
fresh clone of commit ``90d0e9f`` with an empty build folder. It built both
levels to their hand-off views with their spare-cell tables and read the views
back, ran the sign-off command whole at the lane and then at the top, ran every
check of ``scripts/checks.mk`` on the same layouts, and wrote the skew
schedule's figures and the worst paths with ``make skew-report``. The run took 77
minutes (the hand-off 18, the lane's sign-off 18, the top's 26, the checks and
the skew report 14), while a CI run and a second build shared the machine, and
``make signoff`` ended with status 0.

The whole sign-off runs that recorded ``runs/signoff.csv`` with ``--record``
ran on the layouts of commit ``0764d02`` with the lane margin of ``ef735dc``
in a working build at 8 threads, the release's thread count. The flow's files
are the same at ``90d0e9f``. Every figure of both release runs equals the
recorded one at the precision that sign-off prints, and a second build of
``90d0e9f`` in a working folder at 8 threads gave both levels' synthesis
netlists, final DEFs, final netlists and spare-cell tables byte for byte.

An earlier release run, of commit ``1f058a4``, built the same layouts and
passed both sign-off runs and every check, but ``make skew-report`` stopped:
the hold-buffer check's line had gained the count of spare cells set apart,
and the report's reading of it had not. Commit ``90d0e9f`` changes only that
reading, and the release is this run of it.

Changes from release 1.2
------------------------

The RTL, the testbench, the sign-off modes' constraints and the floorplans'
plan are those of release 1.2.

- The lane's core is sized at 53% on release 1.2's routed content with about
  60 um2 for spare cells, 153.04 x 76.68 um in a die of 155.20 x 78.84 um
  (12,236 um2), and the top's die follows from the lane stack, 208.39 x
  341.55 um (71,174 um2). Both are within the die goals of 12,450 and
  72,400 um2.
- Spare cells at both levels, created after global placement: 308 gates in 22
  clusters in the lane and 55 in 5 at the top (run record "Spare cells for
  metal-only ECOs").
- The power recovery keeps 44 ps of setup in the lane and 90 ps at the top,
  and the lane's setup repair keeps 60 ps in hand (run record "Power recovery
  after routing", sections "Setup keep" and "Setup repair margin").
- The top brings each lane's clock pin to its registers' mean arrival less the
  lane's measured insertion, and its early hold budget at ``sysref`` and the
  ``core_clk`` scan inputs is removed (run record "Top clock balance on the
  lanes' measured insertion").
- The route stage fails when its last seed leaves violations.

Sign-off
--------

Both levels give ``SIGNOFF PASS`` in whole runs, in ``func`` and ``shift`` at
SS, TT and FF::

   jrx_lane: SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gazelle_jrx: SIGNOFF PASS gazelle_jrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lists of checks, with sign-off's notes, are in ``jrx_lane_signoff.txt`` and
``gazelle_jrx_signoff.txt``. Among the notes: 31 of the lane's 18,854 RTL
compare points rest on 20,000 random cycles rather than a proof, the lane's
mutants 91 and 104 and the top's 6 and 19 survive (``runs/mutants.rst``), DRC
ran on 36 of the lane's 128 windows, and every figure that holds an SRAM
rests on its typical-only model.

=================================  ==============  ==============  ==============  ==============
Figure                             ``jrx_lane``    ``jrx_lane``    ``gazelle_jrx``  ``gazelle_jrx``
                                   1.2             1.3             1.2             1.3
=================================  ==============  ==============  ==============  ==============
die area                           12,847 um2      12,236 um2      74,183 um2      71,174 um2
utilization                        49.8%           53.0%           73.6%           73.3%
power at the workload              24.17 mW        24.24 mW        118.1 mW        118.3 mW
power with the SRAMs aside         12.00 mW        12.07 mW        52.23 mW        52.41 mW
setup slack at SS                  +11.1 ps        +44.6 ps        +11.3 ps        +91.2 ps
hold slack at FF                   +4.1 ps         +5.5 ps         +1.3 ps         +6.3 ps
static drop, VDD and VSS           0.64%, 0.51%    0.35%, 0.35%    1.47%, 0.92%    2.22%, 1.76%
hold buffers, share of cell area   1,340, 2.11%    1,603, 2.52%    967, 7.07%      756, 5.44%
cell area, spare cells aside       4,970.8 um2     4,996.5 um2     1,063.2 um2     1,041.7 um2
spare cells, gates                 none            308             none            55
=================================  ==============  ==============  ==============  ==============

The top's power with the SRAMs aside is the top's own power less its four
deskew SRAMs (17.20 mW in sign-off's instance table) plus each lane's
``logic_power_mw``. The top's utilization has no target.

Project checks
--------------

Every check of ``scripts/checks.mk`` passed on the same layouts::

   func SS setup worst: 44.5 ps at u_lane2/u_rs_decoder.u_syndrome.contribution[27][4]$_DFF_P_/D
   func FF hold worst: 5.6 ps at u_lane3/u_rs_decoder.u_symbol_buffer.g_bank[1].u_sram.u_macro/wen_in
   shift FF hold worst: 5.6 ps at u_lane3/u_rs_decoder.u_symbol_buffer.g_bank[1].u_sram.u_macro/wen_in
   shift FF hold from ports, judged at each level: 6.1 ps at u_axi_regs.write_data[15]$_SDFFE_PP0P_/D
   PASS: flat timing
   core_clk insertion: 425.2 ps, limit 595 ps, ok
   core_clk skew without offset: 46.3 ps, limit 100 ps, ok
   cfg_clk to core_clk skew at the crossing: 17.8 ps, limit 100 ps, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 107.4 ps, -2.6 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 56.7 ps, -3.3 ps from plan, ok
   PASS: clock report
   jrx_lane: cells 4996.5 um2, spare cells 52.0 um2 (330), taps 49.3 um2, macros 1123.6 um2, core 11734.8 um2
   jrx_lane: utilization 53.0%
   PASS: utilization
   jrx_lane: 1603 hold buffers, 126.0 um2 of 4996.5 um2 cell area, 2.52%, 330 spare cells apart
   gazelle_jrx: 756 hold buffers, 56.7 um2 of 1041.7 um2 cell area, 5.44%, 60 spare cells apart
   PASS: hold buffer area
   jrx_lane: 31096 cells, RVT 30182, LVT 557, SLVT 357 (1.1%)
   gazelle_jrx: 7313 cells, RVT 7060, LVT 168, SLVT 85 (1.2%)
   PASS: SLVT share
   PASS: reset to known outputs
   PASS: scan shift, 9 chains
   PASS: latency across resets, 481.37 core cycles in every run, 21 figures after resets and a relock unchanged
   jrx_lane: 22 clusters, 308 spare gates of 308 planned, 66 of them flops, 52.0 um2 with the tie cells, in build/jrx_lane/6_final.def
   gazelle_jrx: 5 clusters, 55 spare gates of 55 planned, 10 of them flops, 8.8 um2 with the tie cells, in build/gazelle_jrx/6_final.def
   PASS: spare cells
   PASS: skew report in doc/skew_schedule_figures.inc and runs/worst_paths.rst

The spare-cell counts of the utilization and hold-buffer lines (330 and 60)
include each cluster's tie cell. The lanes' registers without offset arrive
at 378.9 to 425.2 ps and the top's at 381.8 to 402.6 ps. The nine scan chains
of the top hold 5,704, 5,704, 5,704 and 5,701 flops (chains 0 to 3), 593 each
(chains 4 to 7) and 465 (chain 8), and no spare flop sits in a chain. A shift
through every chain passed.

Hand-off
--------

``make handoff`` gathered the 25 files of both levels into ``build/handoff``,
the spare-cell tables ``jrx_lane_spares.csv`` and ``gazelle_jrx_spares.csv``
among them, and read each view back with no error::

   PASS: hand-off read-back
   PASS: hand-off read-back logs: 14 logs without warnings
   build/handoff/manifest.csv: 25 files from 90d0e9f68850

The schedule page's figures (``doc/skew_schedule_figures.inc``), the worst
paths (``runs/worst_paths.rst``) and the layout pictures come from this run's
layouts.

What was not run
----------------

No gate-level simulation beyond the sign-off command's own was run, and no
metal-only change was tried on the spare cells. The top's hold buffers take
5.44% of its cell area, above release 1.1's 5.05%, as the README's open
points say. The SRAM figures rest on the
macro's typical-only model and are estimates.
