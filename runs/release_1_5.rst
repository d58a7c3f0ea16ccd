Release 1.5
===========

Release 1.5 was built and signed off in one run. ``make signoff`` ran in a
fresh clone of commit ``be7612f`` with an empty build folder and an empty
home. It built both levels from the RTL through every stage to their hand-off
views and read them back, ran the sign-off command whole at the lane and then
at the top, ran every check of ``scripts/checks.mk`` on the same layouts, and
wrote the skew schedule's figures and the worst paths with ``make
skew-report``. The run took 36 minutes, with little else running on the machine, and
``make signoff`` ended with status 0.

The whole sign-off runs that recorded ``runs/signoff.csv`` with ``--record``
ran on layouts built from the same flow files in working folders at 8
threads, the release's thread count. Their final DEFs, netlists and GDS files
equal the release run's byte for byte (``eco/release_1_5.sha256``), and every
figure of the release run's sign-off equals the recorded one at the precision
that sign-off prints.

An earlier release run, of commit ``e948cd5``, built the same layouts and
passed both sign-off runs and every check, but ``make skew-report`` stopped:
a path into a lock-up latch carries the time that it borrows, which the
report's reading did not know. Commit ``be7612f`` changes only that reading
and the floorplan check's lookup of the latch, which CI runs, and the release
is this run of it.

Changes from release 1.4
------------------------

- The ID register reads 0x4A52_0101, base revision 1 and metal revision 1
  (interface manual, section ID). No other function changed.
- The scan chains are balanced with lock-up latches: two chains of 3,021
  flops in each lane and a ninth of 1,482 in the top, so a pattern takes
  3,021 shift cycles instead of 5,704 (run record "Balanced scan chains").
- The deskew SRAMs take M7 straps of their own, and the top's M8 and M9 straps
  are 2.0 um wide (run record "Static drop at the top").
- The lane's PHY capture registers hang on SLVT leaves behind one SLVT trunk
  buffer at the lane's ``rx_clk`` pin, and the top's ``rx_clkN`` root buffers
  are chosen for the PHY inputs' hold (run record "PHY input hold at the
  capture clock").
- Both levels' constraints carry the derived margin of the SRAM's
  typical-only model (run record "SRAM margin").
- The power recovery times both corners again after its incremental route
  and gives back what it lost, and it ends with a hold mend on the extracted
  wires (run record "Power recovery after routing").
- The port buffers stay through timing-driven placement, the detailed route
  reroutes the nets around a knot, and the design check takes the kit's
  clock inverters on the way to a clock gate's test enable (design review,
  S4, S5 and S9).
- The sign-off configurations hold no ``[frozen]`` section, since no layer is
  kept from an earlier layout.

Changed tests
-------------

The tests that changed or were added, each with its reason and the runs in
which it failed before the change, are listed in run record "Test changes of
release 1.5". The scan check gained a bound of 10% over the mean chain length
and follows the lock-up latches, and the hold-buffer check counts the hold
mend's buffers.

Sign-off
--------

Both levels give ``SIGNOFF PASS`` in whole runs, in ``func`` and ``shift`` at
SS, TT and FF, and the ``record`` check finds every figure within its band of
``runs/signoff.csv``::

   jrx_lane: SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   gazelle_jrx: SIGNOFF PASS gazelle_jrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``frozen`` is not applicable because no configuration names a ``[frozen]``
section for a full-layer build. The lists of checks, with sign-off's notes,
are in ``jrx_lane_signoff.txt`` and ``gazelle_jrx_signoff.txt``. Among the
notes: DRC ran on 36 of the lane's 128 windows and 147 of the top's 735, the
mutants 91 and 104 of the lane and 6 and 19 of the top survive as in release
1.4, and every figure that holds an SRAM rests on its typical-only model with
the derived margin.

=================================  ===============  ===============  ===============  ===============
Figure                             ``jrx_lane``     ``jrx_lane``     ``gazelle_jrx``  ``gazelle_jrx``
                                   1.4              1.5              1.4              1.5
=================================  ===============  ===============  ===============  ===============
die area                           12,236 um2       12,236 um2       71,174 um2       71,174 um2
utilization                        53.0%            53.0%            73.3%            73.3%
power at the workload              24.24 mW         24.31 mW         118.3 mW         118.6 mW
power with the SRAMs aside         12.07 mW         12.14 mW         52.41 mW         52.70 mW
setup slack at SS                  +44.6 ps         +43.7 ps         +91.2 ps         +82.8 ps
hold slack, worst corner           +5.5 ps (FF)     +1.4 ps (FF)     +6.3 ps (FF)     +3.0 ps (SS)
static drop, VDD and VSS           0.35%, 0.35%     0.37%, 0.44%     2.22%, 1.76%     1.19%, 1.00%
hold buffers, share of cell area   1,603, 2.52%     1,657, 2.50%     756, 5.44%       589, 4.55%
longest scan chain                 5,449            3,021            5,704            3,021
spare cells, gates                 308              308              55               55
=================================  ===============  ===============  ===============  ===============

The top's power with the SRAMs aside is the top's own power less its four
deskew SRAMs plus each lane's, as ``scripts/power_breakdown.py`` gives it from
the two runs. Both figures lie within 0.6% of release 1.4's. The top's setup
at SS fell from +91.2 to +82.8 ps, on the path from
``u_core_logic_reset.hold_stage[1]`` to ``u_cfg_bridge.bit_reverse[0]``, and
stays above the +80 ps that the revision keeps. The tree that carries it was
built afresh, and the path was not traced further.

Project checks
--------------

Every check of ``scripts/checks.mk`` passed on the same layouts::

   func SS setup worst: 43.5 ps at u_lane1/u_gearbox.buffer[56]$_DFF_P_/D
   func SS hold worst: 3.2 ps at u_cfg_bridge.mirror_events[13]$_DFF_P_/D
   func FF hold worst: 1.4 ps at u_lane3/u_rs_decoder.u_symbol_buffer.g_bank[0].u_sram.u_macro/wdata_in[41]
   shift FF hold worst: 1.4 ps at u_lane3/u_rs_decoder.u_symbol_buffer.g_bank[0].u_sram.u_macro/wdata_in[41]
   func FF hold from ports, judged at each level: 6.9 ps at u_axi_regs.write_data[2]$_SDFFE_PP0P_/D
   PASS: flat timing
   core_clk insertion: 425.6 ps, limit 595 ps, ok
   core_clk skew without offset: 30.9 ps, limit 100 ps, ok
   rx_clk2 insertion: 130.3 ps, limit 350 ps, ok
   rx_clk2 skew: 65.8 ps, limit 80 ps, ok
   cfg_clk to core_clk skew at the crossing: 27.2 ps, limit 100 ps, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 106.5 ps, -3.5 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 56.5 ps, -3.5 ps from plan, ok
   PASS: clock report
   jrx_lane: utilization 53.0%
   PASS: utilization
   jrx_lane: 1657 hold buffers, 125.0 um2 of 4991.9 um2 cell area, 2.50%, 330 spare cells apart
   gazelle_jrx: 589 hold buffers, 47.7 um2 of 1047.4 um2 cell area, 4.55%, 60 spare cells apart
   PASS: hold buffer area
   jrx_lane: 31121 cells, RVT 30106, LVT 666, SLVT 349 (1.1%)
   gazelle_jrx: 7323 cells, RVT 7047, LVT 212, SLVT 64 (0.9%)
   PASS: SLVT share
   PASS: reset to known outputs
   gazelle_jrx: longest chain 3021 flops, 6.0% above the mean of 2850.0, bound 3135.0 (10% above the mean), 3021 shift cycles per pattern
   chain 4: 3021 flops, 1 lock-up latches, 1953 behind clock gates, 64 bits after exactly 3021 edges, inverted
   chain 8: 1482 flops, 1 lock-up latches, 88 behind clock gates, 64 bits after exactly 1482 edges
   PASS: scan shift
   PASS: latency across resets, 481.37 core cycles in every run, 25 figures after resets and relocks unchanged
   PASS: spare cells
   PASS: skew report in doc/skew_schedule_figures.inc and runs/worst_paths.rst

The top's hold buffers include six ``hold_mend`` buffers of the power
recovery's last step. Of the top's 589, 256 sit on the PHY data bits, one
``HB4xp67`` a bit, where release 1.4 had two a bit (512), and the lanes have
none on their PHY inputs. The lane's capture registers arrive 65.7 ps before
the latest ``rx_clk`` register at SS, which is the ``rx_clk`` skew.

Hand-off
--------

``make handoff`` gathered the 25 files of both levels into ``build/handoff``,
the spare-cell tables among them, and read each view back with no error::

   PASS: hand-off read-back
   PASS: hand-off read-back logs: 14 logs without warnings

Base of the next metal change
-----------------------------

``eco/release_1_5.sha256`` holds the digests of the release run's final DEFs,
netlists and GDS files of both levels, written by ``scripts/layout_digest.py
--write`` (GDS without their time stamps). A metal-only change of release 1.5
rebuilds the tree in ``build/base`` with the change taken out (``BASE_CHANGE``)
and checks the layouts against them before the patch (``flow/base.mk``), and
``make signoff`` of such a release names the DRC windows that sign-off drew
over each patched area (``make eco-drc-windows-LEVEL``). The spare cells
stand as in release 1.3, 308 gates in the lane and 55 at the top, and the
spare check passes on them.

Release 1.4's record did not say whether sign-off's DRC draw held its patched
nets. A sign-off run keeps each drawn window as a GDS clip in its ``drc``
folder, and ``scripts/drc_windows.py`` reads each window's place back from the
clip's cuts. Release 1.4's run folder did not survive, and two lane layouts of
the same die drew 35 of the same 36 windows, so the draw follows the layout
and release 1.4's windows cannot be read again without its run.

Pictures
--------

The layout pictures (``jrx_lane_placed.png``, ``jrx_lane_routed.png``,
``gazelle_jrx_placed.png``, ``gazelle_jrx_routed.png`` and the README's
``gazelle_jrx_small.png``), the scan-chain picture ``gazelle_jrx_scan.png``
(``make scan-picture``, from the scan check's chain tables) and the drop map
``gazelle_jrx_drop_after.png`` (``make drop-map``, from the top's sign-off
run) were drawn from the release run's build. ``gazelle_jrx_drop_before.png``
is the map of the top before the grid change, from the run record "Static
drop at the top". The schedule page's figures and the worst paths come from
this run's skew report.

What was not run
----------------

No gate-level simulation beyond the sign-off command's own was run, and no
metal-only change was made on release 1.5's layouts: the ECO stage and its
checks are unchanged and were last run for release 1.4. The lane's static drop
(0.37% on VDD and 0.44% on VSS) stays above release 1.4's 0.35%, as the
design review's S7 records. The SRAM figures rest on the macro's typical-only
model with the derived margin and are estimates. The scan-shift simulation has
no cell delays, so the lock-up latches' hold rests on the timing checks alone.
