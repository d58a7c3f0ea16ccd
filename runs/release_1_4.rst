Release 1.4
===========

Release 1.4 was rebuilt and signed off in one run. ``make signoff`` ran in a
fresh clone of commit ``bb3bcd1`` with an empty build folder and an empty
home. It rebuilt release 1.3's layouts of both levels in ``build/base`` and
found them equal to release 1.3's digests, patched release 1.4's change into
them in metal alone, built both levels' hand-off views from the patched
layouts and read them back, ran the sign-off command whole at the lane and
then at the top, ran every check of ``scripts/checks.mk`` on the same layouts,
and wrote the skew schedule's figures and the worst paths with ``make
skew-report``. The run took 83 minutes (the hand-off, with the rebuild of release 1.3 and the
patch, 21, the lane's sign-off 17, the top's 32, and the checks and the skew
report 12), while a CI run of the same commit shared the machine for about its
first 20, and ``make signoff`` ended with status 0.

The patch, the touched nets, the masks and the frozen figures are recorded in
"Metal-only ECO of release 1.4". A working build of the same commit gave the
same patch files and byte-identical final DEFs and netlists of both levels.

Changes from release 1.3
------------------------

- The search drops lock after eight missed header positions in a row instead
  of four, and the ID register reads 0x4A52_0002, whose low half is the metal
  revision (specification, section "Change record").
- Both changes are patched into release 1.3's routed layouts: the lane moves
  one gate input, the top ties one input low and connects one spare AO22. Only
  M1, V1, M2, V2 and M3 change, and no cell is added, removed, resized or
  moved.
- Each level's sign-off configuration starts ``[frozen]`` at the rebuilt base
  and holds every mask from V3 up, and ``equiv`` and ``rtl`` compare with
  release 1.4's synthesis and RTL.
- The spare check and the hand-off's spare tables take the patch's used
  spares.

Changed tests
-------------

The testbench is no longer locked for this release, since the loss rule and
the ID change what it must check. These tests changed, and no other:

===========================================  ==================================================  ===========================================
Test                                         Before                                              Release 1.4
===========================================  ==================================================  ===========================================
model, ``test_eight_misses_lose_lock``       the fourth bad header in a row drops lock           seven keep lock, the eighth drops it
(was ``test_four_misses_lose_lock``)
model, new tests                             none                                                seven keep lock, eight drop it and the hunt
                                                                                                 relocks in phase, the rates and the printed
                                                                                                 ``loss-rates`` output
``sh_search`` unit bench                     bad headers 30 to 32 keep lock, 38 to 41 drop it    bad 30 to 36 keep lock, 38 to 45 drop it at
                                             at the fourth                                       the eighth, relock and restart four frames
                                                                                                 later
``boundary_shifter`` unit bench              bad 14 to 17, loss at 17                            bad 14 to 21, loss at 21, codewords 5 to 20
                                                                                                 passed
``axi_regs`` unit bench, ``ID`` reads        0x4A52_0001                                         0x4A52_0002
testbench, axi run, ``ID`` reads             0x4A52_0001                                         0x4A52_0002
testbench, errors run                        three bad headers on each lane keep lock            also seven bad headers keep lock with no
                                                                                                 loss or event, then eight drop it: one lock
                                                                                                 loss, no slip, the lock-lost event and the
                                                                                                 out bit, and each lane relocks and returns
                                                                                                 at its former latency
===========================================  ==================================================  ===========================================

Every other run of the testbench loses lock only by a restart (an ``rx``
reset, a FIFO slip or a core reset), which the new rule leaves alone, and
passes as it was. Each new or changed check failed on a scratch copy of the
RTL with the loss after four misses or the old ID, and the errors run's checks
failed with the loss after seven and after nine misses, without the lock-lost
event and without the lock-loss count.

Sign-off
--------

Both levels give ``SIGNOFF PASS`` in whole runs, in ``func`` and ``shift`` at
SS, TT and FF, with the frozen check passing against release 1.3's layouts::

   jrx_lane: SIGNOFF PASS jrx_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   gazelle_jrx: SIGNOFF PASS gazelle_jrx: 31 passed; not applicable: antenna, rebuilt, faults

The lists of checks, with sign-off's notes, are in ``jrx_lane_signoff.txt`` and
``gazelle_jrx_signoff.txt``. The frozen check found no change in ports, clock
tree, base layers, pins, pin order and outline, and none on V3 to M5 in the
lane or on V3 to M9 at the top. Among the notes: 31 of the lane's 18,854 RTL
compare points rest on 20,000 random cycles rather than a proof, the lane's
mutants 91 and 104 and the top's 6 and 19 survive, as in release 1.3
(``runs/mutants.rst``), DRC ran on 36 of the lane's 128 windows and 147 of the
top's 735, and every figure that holds an SRAM rests on its typical-only model.

=================================  ===============  ===============  ===============  ===============
Figure                             ``jrx_lane``     ``jrx_lane``     ``gazelle_jrx``  ``gazelle_jrx``
                                   1.3              1.4              1.3              1.4
=================================  ===============  ===============  ===============  ===============
setup slack at SS                  +44.6 ps         +44.6 ps         +91.2 ps         +91.2 ps
hold slack at FF                   +5.5 ps          +5.5 ps          +6.3 ps          +6.3 ps
static drop, VDD and VSS           0.35%, 0.35%     0.35%, 0.35%     2.22%, 1.76%     2.22%, 1.76%
power at the workload              24.24 mW         24.24 mW         118.3 mW         118.3 mW
power with the SRAMs aside         12.07 mW         12.07 mW         52.41 mW         52.41 mW
wire length                        171,172 um       171,173 um       81,507 um        81,532 um
cells added and removed            -                0 and 0          -                0 and 0
cells resized and moved            -                0 and 0          -                0 and 0
nets rerouted                      -                2                -                6
spare gates used and left          none, 308        0, 308           none, 55         1, 54
synthesized cells                  27,960           27,793           5,164            5,129
=================================  ===============  ===============  ===============  ===============

Timing, drop and power are release 1.3's at the precision printed, since the
patch touches two nets of the lane and six of the top, all off the critical
paths: the moved paths keep at least +292 ps of setup at SS and +95 ps of hold
at FF (run record "Metal-only ECO of release 1.4", section "Timing"). The
synthesized counts are those of release 1.4's synthesis, which ``equiv``
compares with the patched netlist; the layouts' cells are release 1.3's.

Project checks
--------------

Every check of ``scripts/checks.mk`` passed on the same layouts::

   func SS setup worst: 44.5 ps at u_lane0/u_rs_decoder.u_syndrome.contribution[27][4]$_DFF_P_/D
   func FF hold worst: 5.6 ps at u_lane3/u_rs_decoder.u_symbol_buffer.g_bank[1].u_sram.u_macro/wen_in
   shift FF hold from ports, judged at each level: 6.1 ps at u_axi_regs.write_data[15]$_SDFFE_PP0P_/D
   PASS: flat timing
   core_clk insertion: 425.2 ps, limit 595 ps, ok
   core_clk skew without offset: 46.3 ps, limit 100 ps, ok
   cfg_clk to core_clk skew at the crossing: 17.8 ps, limit 100 ps, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 107.4 ps, -2.6 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 56.7 ps, -3.3 ps from plan, ok
   PASS: clock report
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
   gazelle_jrx: 1 spare used by the patch in build/gazelle_jrx/eco/patch.json: spare_01_8
   PASS: gazelle_jrx spare cells present, 1 connected as the patch says, the others tied low and unconnected
   PASS: spare cells
   PASS: skew report in doc/skew_schedule_figures.inc and runs/worst_paths.rst

The latency check reads the workload run and the reset and drift runs. The
errors run's own return after the eight-header loss is checked by the
testbench, not by this check.

Hand-off
--------

``make handoff`` gathered the 25 files of both levels from the patched
layouts into ``build/handoff`` and read each view back with no error. The
spare-cell tables mark ``spare_01_8`` in their ``used_by_patch`` column::

   PASS: hand-off read-back
   PASS: hand-off read-back logs: 14 logs without warnings
   build/handoff/manifest.csv: 25 files from bb3bcd1853c5

The schedule page's figures (``doc/skew_schedule_figures.inc``), the worst
paths (``runs/worst_paths.rst``), the routed pictures, the README picture and
``jrx_lane_eco.png``, the lane's patched region with its two touched nets
highlighted, come from this run's layouts. The placed pictures are release
1.3's, whose placement the patch keeps.

What was not run
----------------

No gate-level simulation beyond the sign-off command's own was run. The top's
hold buffers still take 5.44% of its cell area, above release 1.1's 5.05%, as
the README's open points say. The SRAM figures rest on the macro's
typical-only model and are estimates.
