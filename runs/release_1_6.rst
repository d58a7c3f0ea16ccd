Release 1.6
===========

Release 1.6 was built and signed off in one run. ``make signoff`` ran in a
fresh clone of commit ``fce7674`` with an empty build folder and an empty
home. It built both levels from the RTL through every stage to their hand-off
views and read them back, ran the sign-off command whole at the lane and then
at the top, ran every check of ``scripts/checks.mk`` on the same layouts, and
wrote the skew schedule's figures and the worst paths with ``make
skew-report``. The run took 37 minutes, with little else running on the
machine, and ``make signoff`` ended with status 0.

The whole sign-off runs that recorded ``runs/signoff.csv`` with ``--record``
ran on layouts built from the same flow files in a working folder at 8
threads, the release's thread count, from the release's RTL. Their final DEFs, netlists and GDS files equal the
release run's byte for byte (``eco/release_1_6.sha256``). The lane's equal
release 1.5's (``eco/release_1_5.sha256``).

Changes from release 1.5
------------------------

- The register slave takes a write or a read only at its handshake, and
  ``axi_bvalid`` and ``axi_rvalid`` fall with the readies when the ``cfg``
  logic enters reset (specification, section "Change record").
- The ID register reads 0x4A52_0201, base revision 2 and metal revision 1
  (interface manual, section ID).
- The top is built again through every mask layer with release 1.5's flow.
  The lane's RTL, constraints and flow are unchanged, and its layout is
  release 1.5's.

The tests that changed or were added are listed with their reasons and the
runs in which they failed before in run record "Test changes of release 1.6".
CI now runs sign-off's coverage check (run record "Coverage of both levels",
section "Coverage in CI").

Sign-off
--------

Both levels give ``SIGNOFF PASS`` in whole runs, in ``func`` and ``shift`` at
SS, TT and FF, and the ``record`` check finds every figure within its band of
``runs/signoff.csv``::

   jrx_lane: SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gazelle_jrx: SIGNOFF PASS gazelle_jrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lists of checks, with sign-off's notes, are in ``jrx_lane_signoff.txt``
and ``gazelle_jrx_signoff.txt``. Among the notes: DRC ran on 36 of the lane's
128 windows and 147 of the top's 735, the lane's mutants 91 and 104 survive as
before, the top's draw changed with the register slave and leaves mutants 0,
6, 18 and 20 (run record "Mutant runs of both levels", section "Release
1.6"), and every figure that holds an SRAM rests on its typical-only model
with the derived margin.

=================================  ===============  ===============  ===============  ===============
Figure                             ``jrx_lane``     ``jrx_lane``     ``gazelle_jrx``  ``gazelle_jrx``
                                   1.5              1.6              1.5              1.6
=================================  ===============  ===============  ===============  ===============
die area                           12,236 um2       12,236 um2       71,174 um2       71,174 um2
utilization                        53.0%            53.0%            73.3%            73.3%
power at the workload              24.31 mW         24.31 mW         118.6 mW         118.7 mW
power with the SRAMs aside         12.14 mW         12.14 mW         52.70 mW         52.78 mW
setup slack at SS                  +43.7 ps         +43.7 ps         +82.8 ps         +91.5 ps
hold slack at SS                   +39.0 ps         +39.0 ps         +3.0 ps          +2.2 ps
hold slack at FF                   +1.4 ps          +1.4 ps          +7.0 ps          +4.6 ps
static drop, VDD and VSS           0.37%, 0.44%     0.37%, 0.44%     1.19%, 1.00%     1.19%, 1.00%
hold buffers, share of cell area   1,657, 2.50%     1,657, 2.50%     589, 4.55%       732, 5.34%
synthesized cells                  27,785           27,785           5,334            5,154
mutants caught, all and control    30/30, 18/20     30/30, 18/20     28/30, 20/20     26/30, 20/20
line and branch coverage           99.7%, 98.9%     99.7%, 98.9%     99.7%, 98.8%     99.7%, 98.8%
=================================  ===============  ===============  ===============  ===============

The top's power with the SRAMs aside is the top's own power less its four
deskew SRAMs plus each lane's, as ``scripts/power_breakdown.py`` gives it from
the two runs, 0.15% above release 1.5's. The top's worst setup at SS is now on
the path from ``u_deskew2.newest_pointer[0]`` to ``u_release_ctrl.lane_out[2]``,
and release 1.5's worst path no longer binds. The worst hold at SS,
``u_cfg_bridge.mirror_events[11]`` at +2.2 ps, lies under the hold mend's
3 ps floor, because the mend's two-corner session read it at +3.6 ps. The
lane's hold slack at FF comes from the same layout as release 1.5's.

Hold buffers at the top
~~~~~~~~~~~~~~~~~~~~~~~

The rebuilt top holds 143 more hold buffers than release 1.5's. The flow's
stage reports of this build and of a build of release 1.5's commit ``be7612f``
in a working folder give:

=========================================  ===========  ===========
Hold buffers after                         1.5          1.6
=========================================  ===========  ===========
clock tree and its repair (``4_1_cts``)    531          633
global route and its repair (``5_1_grt``)  583          726
power recovery and hold mend (``5_4``)     589          732
=========================================  ===========  ===========

At the clock tree stage, with wires estimated from the placement, the deskew
SRAMs' read clocks reached the SRAMs 337 to 352 ps after the pin at SS and the
output pipe's ``held_high`` registers 446 to 453 ps, about 100 ps later,
against 60 to 75 ps in release 1.5's build. The repairs after the tree and
after global routing buffered SRAM read paths, and 80 of the final layout's
hold buffers drive ``held_high`` inputs, where release 1.5's drive none. Once
the offsets are trimmed after routing the read clocks stand about 55 ps ahead
of those registers, and the SRAM read paths of the final layout keep 64 to 82
ps of hold slack at SS and 78 to 95 ps at FF with their buffers. The share is
under the specification's 10%, and the flow is release 1.5's, so the design
review keeps this open (A3).

Project checks
--------------

Every check of ``scripts/checks.mk`` passed on the same layouts::

   func SS setup worst: 43.5 ps at u_lane2/u_gearbox.buffer[56]$_DFF_P_/D
   func SS hold worst: 2.0 ps at u_cfg_bridge.mirror_events[11]$_DFF_P_/D
   func FF hold worst: 1.4 ps at u_lane3/u_rs_decoder.u_symbol_buffer.g_bank[0].u_sram.u_macro/wdata_in[41]
   func FF hold from ports, judged at each level: 4.5 ps at u_axi_regs.write_data[6]$_SDFFE_PP0P_/D
   PASS: flat timing
   core_clk insertion: 448.6 ps, limit 595 ps, ok
   core_clk skew without offset: 37.3 ps, limit 100 ps, ok
   rx_clk2 insertion: 130.3 ps, limit 350 ps, ok
   rx_clk2 skew: 65.8 ps, limit 80 ps, ok
   cfg_clk to core_clk skew at the crossing: 35.4 ps, limit 100 ps, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 108.0 ps, -2.0 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 56.5 ps, -3.5 ps from plan, ok
   PASS: clock report
   jrx_lane: utilization 53.0%
   PASS: utilization
   jrx_lane: 1657 hold buffers, 125.0 um2 of 4991.9 um2 cell area, 2.50%, 330 spare cells apart
   gazelle_jrx: 732 hold buffers, 56.0 um2 of 1048.1 um2 cell area, 5.34%, 60 spare cells apart
   PASS: hold buffer area
   jrx_lane: 31121 cells, RVT 30106, LVT 666, SLVT 349 (1.1%)
   gazelle_jrx: 7302 cells, RVT 7056, LVT 157, SLVT 89 (1.2%)
   PASS: SLVT share
   PASS: reset to known outputs
   gazelle_jrx: longest chain 3021 flops, 6.0% above the mean of 2850.0, bound 3135.0 (10% above the mean), 3021 shift cycles per pattern
   chain 8: 1482 flops, 1 lock-up latches, 88 behind clock gates, 64 bits after exactly 1482 edges
   PASS: scan shift
   PASS: latency across resets, 481.37 core cycles in every run, 25 figures after resets and relocks unchanged
   PASS: spare cells
   PASS: skew report in doc/skew_schedule_figures.inc and runs/worst_paths.rst

The flat ``core_clk`` insertion rose from 425.6 to 448.6 ps and the skew
without offset from 30.9 to 37.3 ps. Both extremes lie in the lanes, whose
layout is unchanged, and the top's own registers span 411.2 to 420.3 ps, so
the top's new tree reaches the lanes' clock pins later than release 1.5's,
by 23 ps at the latest sink.

Hand-off
--------

``make handoff`` gathered the 25 files of both levels into ``build/handoff``,
the spare-cell tables among them, and read each view back with no error::

   PASS: hand-off read-back
   PASS: hand-off read-back logs: 14 logs without warnings

Base of the next metal change
-----------------------------

``eco/release_1_6.sha256`` holds the digests of the release run's final DEFs,
netlists and GDS files of both levels, written by ``scripts/layout_digest.py
--write`` (GDS without their time stamps), and ``flow/base.mk`` checks a
metal-only change's base against it. ``eco/release_1_5.sha256`` stays for
release 1.5's layouts, which commit ``4a4e090`` rebuilds with ``make base``,
and ``eco/release_1_4.patch`` with ``eco/release_1_3.sha256`` for release
1.4's metal change, which commit ``bb3bcd1`` applies. The spare cells stand as
in release 1.3, 308 gates in the lane and 55 at the top.

Pictures
--------

The top's pictures (``gazelle_jrx_placed.png``, ``gazelle_jrx_routed.png`` and
the README's ``gazelle_jrx_small.png``), the scan-chain picture
``gazelle_jrx_scan.png`` and the drop map ``gazelle_jrx_drop_after.png`` were
drawn from the release run's build. The lane's pictures, drawn again there,
equal release 1.5's byte for byte. The schedule page's figures and the worst
paths come from this run's skew report.

What was not run
----------------

No gate-level simulation beyond the sign-off command's own was run, and no
metal-only change was made: the ECO stage and its checks are unchanged and
were last run for release 1.4. The lane's static drop stays above release
1.4's 0.35% (design review, S7), the top's extra hold buffers stay (A3), and
the top's worst hold at SS lies under the mend's floor (A4). The SRAM figures
rest on the macro's typical-only model with the derived margin and are
estimates.
