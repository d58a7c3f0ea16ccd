Power recovery after routing
============================

Stage ``5_4_power`` (``flow/power_recovery.tcl``) runs on the routed and
extracted database after the offset trim, times SS and FF in one session, and
writes ``5_4_power.odb``, which the final stage extracts and times again.

The stage moves LVT and SLVT cells to RVT, then the SLVT cells that could not
go to RVT to LVT, and then gives combinational cells the next weaker drive
where that cell is no wider. The flavours share footprint and pins, so the
routed wires stay. Clock tree cells, clock gates, ``skew_*`` and ``hold*``
cells, tie cells, ``dont_touch`` cells and registers are left alone, as is any
cell with a pin under the hold margin. Cells are tried in batches by falling
setup slack, from 400 ps over the level's setup keep down to 10 ps over it. A
change near an end that lost slack below a margin, or whose loads see more than
the slew margin, is taken back for good. The resized cells' nets are routed
again with every other cell locked, and the stage stops on any routing or
antenna violation.

The setup keep at SS is a setting of each level (``recovery_setup_keep``), 44
ps at the lane and 90 ps at the top, and no end is taken below it (section
"Setup keep"). It also covers the new wires of downsized cells, which took 2.4
ps at the lane and 0.2 ps at the top. The hold margin at FF is the level's
``route_hold_margin`` (7 ps lane, 11 ps top), and an end already under it (the
top's AXI write data, from 4.5 ps) may lose nothing. The slew margin is 288 ps,
the kit's 320 ps less the flow's 10% ``slew_margin``.

First run
---------

The first run, at commit ``6650a1c``, had no rule for the neighbours of
rerouted wires and resized 1,154 lane cells and 286 top cells. Its builds were
made from the working files just before that commit, and the committed stage
chose exactly the same cells and masters on the same inputs. Both levels passed
``--only slack,electrical``, and the lane's power fell from 30.050 mW to
29.955 mW. At the top, however, four ends that had met the 11 ps hold margin at
FF in release 1.1 fell below it, and one already below it lost 0.3 ps:

.. code-block:: text

   end (FF, func and shift)                         release 1.1   first run
   u_axi_regs.write_data[5]/D                           12.4 ps      6.6 ps
   u_axi_regs.write_data[12]/D                          13.7 ps     10.1 ps
   u_axi_regs.write_data[11]/D                          11.6 ps      9.8 ps
   u_release_ctrl.release_age[3]/SI (shift)             14.7 ps      9.8 ps
   u_axi_regs.write_data[3]/D                            9.3 ps      9.0 ps

No cell on these paths had changed. The port net ``axi_wdata[5]`` kept its
wires exactly as in the release DEF, but its load fell from 10.90 fF to 8.68 fF
and its wire delay from 11.3 ps to 7.7 ps, which can only come from the
neighbouring wires that the incremental route had moved. The stage times on the
parasitics from before the change and cannot see this. It now resizes no cell
whose route guides come within a micron of a guide of a net on the worst hold
path of an end within 7 ps of the hold margin, because the first run lost up to
5.9 ps at such an end through coupling alone. With the rule, no end of either
level loses hold below its margin at sign-off, in either mode.

Results
-------

Both levels were run on copies of release 1.1's build folders with the files of
commit ``2ca2dcf``. The lane went through ``make build/jrx_lane/6_final.odb
build/jrx_lane/jrx_lane.gds`` at ``PNR_THREADS=4``. The top's steps were run
with the same commands outside make, which would have rebuilt the whole top on
new lane views, so the top was timed against release 1.1's views of the lane.
``signoff run signoff/LEVEL.toml --only slack,electrical -j 4`` and ``--only
power -j 4`` passed every item (42 slack, 13 electrical and 4 power items at
the lane, 45, 13 and 8 at the top). They read ``setup_slack_ns=0.00817
hold_slack_ns=0.010798`` and ``power_mw=29.961`` at the lane,
``setup_slack_ns=0.010678 hold_slack_ns=0.004521`` and ``power_mw=21.606`` at
the top. In the table, slacks are in ps and power in mW at TT, with the change
in parentheses.

====================================  ==================  ======================  ===============  ===============================
Figure                                Lane, 1.1           Lane, recovered         Top, 1.1         Top, recovered
====================================  ==================  ======================  ===============  ===============================
LVT to RVT (logic, registers)                             1,534, 125                               164, 19
SLVT to RVT (logic, registers)                            429, 22                                  125, 2
SLVT to LVT (logic, registers)                            13, 5                                    7 (logic)
Resized to a weaker drive                                 611 (70 also swapped)                    17 (2 also swapped)
Nets routed again                                         913                                      30
Cells RVT, LVT, SLVT                  32,704, 2,095, 532  34,814, 454, 63         6,765, 320, 157  7,075, 144, 23
SLVT share (``make check-slvt``)      1.5%                0.2%                    2.2%             0.3%
Cell area (um2)                       5,354.6             5,344.2 (-10.4)         1,036.2          1,035.9 (-0.3)
Setup SS ``func``, flow and sign-off  +78.2, +79.1        +7.7, +8.2 (-70.9)      +44.8, +44.9     +10.1, +10.7 (-34.2)
Setup SS ``shift``, sign-off          +276.7              +103.1 (-173.6)         +168.9           +56.5 (-112.4)
Hold SS, sign-off                     +35.7               +41.0 (+5.3)            +19.0            +19.0 (0.0)
Hold FF, flow and sign-off            +9.5, +9.5          +10.7, +10.8 (+1.3)     +4.6, +4.5       +4.6, +4.5 (0.0)
Power (top without the lanes)         30.050              29.961 (-0.088, -0.3%)  21.612           21.606 (-0.006)
Internal                              18.252              18.194 (-0.057)         19.630           19.626 (-0.004)
Switching                             5.669               5.644 (-0.025)          1.463            1.462 (-0.001)
Leakage                               0.529               0.523 (-0.006)          0.519            0.518 (-0.001)
Combinational                         3.945               3.875 (-0.070, -1.8%)   0.752            0.747 (-0.005)
Sequential                            9.433               9.415 (-0.018)          2.145            2.144 (-0.001)
Clock                                 4.491               4.491 (0.000)           1.520            1.519 (0.000)
Macros                                12.181              12.181 (0.000)
Top with four lanes                                                               141.811          141.452 derived (-0.359, -0.3%)
====================================  ==================  ======================  ===============  ===============================

The lane saves 0.088 mW, mostly in internal and then in switching power, which
the smaller input capacitance of RVT cells lowers. The first run, with the same
swaps and nearly twice the resized cells, saved 0.095 mW, so the resizing adds
little. The keep-out left out 627 of the lane's 1,315 candidates, beside 25
nets. Leakage at TT is almost all the SRAMs' (0.516 mW of 0.523 mW). The
router's ``report_power`` on the final layouts gives the lane's standard cells
6.6 uW of leakage instead of 12.5 uW at TT and 73 uW instead of 112 uW at SS,
and the SRAMs 516 uW at either corner.

The top's power check found no sign-off run of the recovered lane and counted
the lanes at nothing, so the total with four lanes is derived as 21.606 + 4 x
29.961 = 141.452 mW. The top's own logic saves 6 uW. Only 17 cells were resized
there, because 284 of its 304 candidates lie beside the 851 nets of hold paths
within 7 ps of the margin. The first run resized 286 and saved 5 uW.

The lane's ``shift`` setup falls most on the elastic FIFO's crossing into the
gearbox, under ``set_max_delay`` of one ``core_clk`` period, which had 277 ps
to give. The offsets read 62.2 ps at the lane (62.5 ps in the release) and
107.7 ps at the top (107.4 ps). ``make check-slvt check-hold-buffers
check-utilization check-flat-timing`` passed, with the hold buffers unchanged
at 456 (0.63% of the cell area) in the lane and 669 (5.05%) at the top.

Setup keep
----------

Release 1.1 and 1.2 kept 10 ps of setup at SS, and the lane of release 1.2
ended at +11.1 ps on the key-equation step, the specification's first named
risk, for 0.3% of its power. The keep is now chosen from the stage's own trade
of power saved against setup given. It was measured on one routed database,
the lane of commit ``5aa037f`` at the 53% outline, built with ``make
route-jrx_lane PNR_THREADS=4``. The stage was run again on that build's
``5_3_offsets.odb`` with each keep, each in a folder of its own, followed by
the final stage and its extraction. ``signoff run --only power -j 2`` on each
final DEF gave the power at the workload (TT, the bench's activity), and the
row without recovery is the final stage run directly on ``5_3_offsets.odb``.
Setup and hold are the final stage's report on its own extraction, power is in
mW and the saving in uW against the row without recovery.

===========  ===========  =========  ========  =======  ========  ===============  =====
Keep (ps)    Vt swaps     Resized    Setup SS  Hold FF  Power     SRAMs aside      Saved
===========  ===========  =========  ========  =======  ========  ===============  =====
none         0            0          +40.8     +4.2     24.239    12.062
70           1,383        114        +41.7     +4.3     24.214    12.037           25
44 (chosen)  1,662        132        +41.7     +4.3     24.206    12.029           33
25           1,804        124        +25.0     +4.3     24.204    12.027           35
10           1,873        139        +7.7      +4.3     24.201    12.024           38
===========  ===========  =========  ========  =======  ========  ===============  =====

Most of the saving comes from cells whose paths have far more slack than any
keep. Below 44 ps the stage bought 5 uW (0.02% of the lane) for 34 ps of setup,
about 0.15 uW a ps, so the lane keeps 44 ps, 5% of the period. The routed lane
of this build reached only +40.8 ps before the stage, on the Chien search's
``inverse_power`` registers, and an end that is already under the keep may lose
nothing, so with this keep the lane's setup is what routing leaves.

The lane of commit ``5a7d48e`` was built with this keep (run record
"Key-equation launch offset", section "Results"), with 1,662 cells swapped and
132 downsized. ``signoff run signoff/jrx_lane.toml --only slack,electrical``
passed with ``setup_slack_ns=0.042924 hold_slack_ns=0.004294``, +187.6 ps of
setup in ``shift``, and ``--only power`` gave ``power_mw=24.206``, 12.029 mW with the SRAMs aside.

The top was not run again. It only swaps threshold voltages, which saved 6 uW
of its own logic for 34.2 ps of setup on release 1.1 (0.18 uW a ps). Since its
setup repair keeps 80 ps in hand, its margin was already 90 ps in release 1.2,
and the top's keep stays at 90 ps. Its worst setup end in release 1.2
(+11.3 ps) starts at ``sysref`` and was not touched by the stage.

Setup repair margin
-------------------

A keep only holds what routing leaves, and the lane reached the stage at
+40.8 ps. The lane's setup repair after placement, after the tree and on
global routes therefore keeps 60 ps in hand, as the top's keeps 80 ps. Built
at 8 threads with the spare cells (commit ``0764d02`` and ``ef735dc``'s
margin), the routed lane reached the stage at +84.7 ps and left it at
+44.2 ps in the flow's report::

   SS   setup WNS     84.7 ps  TNS        0.0 ps  hold WNS     26.8 ps
   vt at 60 ps of slack: 117 changed, 2 given back, setup WNS 50.6 ps, hold WNS 5.6 ps
   vt at 40 ps of slack: 99 changed, 3 given back, setup WNS 44.4 ps, hold WNS 5.6 ps
   SS   setup WNS     44.2 ps  TNS        0.0 ps  hold WNS     31.4 ps

The whole sign-off run of that layout (``signoff run signoff/jrx_lane.toml
--record``) gave ``setup_slack_ns=0.044603``, ``hold_slack_ns=0.005543``,
``power_mw=24.243`` and ``logic_power_mw=12.065``. The margin cost 37 uW at
the workload against the keep trial above (24.206 mW) and kept the lane at
53.0% utilization.

Check after the incremental route
---------------------------------

The keep-out above guards only the nets of each end's worst path, and the
stage used to time on the parasitics from before the change, so a resized cell
beside a second path of an end could take its hold unseen until the final
extraction. The stage now extracts the routed layout in its own session twice:
before the resized cells go in, with every other change made, and after their
incremental route. For each end the difference between the two is added to the
slack on the stage's own parasitics, which cancels the offset of the router's
extractor from sign-off's. An end may not fall below its margin, or below where
it stood if it was already under it, at either setup or hold. Where one does,
the resized cells whose route guides lie within a micron of a net of its path
are given back and routed again, and the check is repeated, up to three rounds.
Where no change lies near, every change is given back, and a loss that still
stands stops the stage. The stage report records the rounds, the ends found
and the changes given back.

On this branch's lane (run record "PHY input hold at the capture clock") the
stage resized 77 cells, routed 117 nets again and found no end under its
margin::

   threshold voltage swaps 2823, downsized cells 77, rerouted nets 117
   after routing: 1 extracted checks, 0 ends under their margin, 0 changes given back

The first build of that record's branch resized 136 cells, routed 198 nets and
found none either. The top downsizes nothing, so it routes nothing again and
the check does not run there.

The check was also seen to act. A probe copy of the stage, run outside make on
the same lane's ``5_3_offsets.odb`` with every end's floor set to 0.5 ps under
where it stood, resized 77 cells and then found and gave back::

   after routing: 40 ends under their margin, 68 changes near them given back
   after routing: 10 ends under their margin, 9 changes near them given back
   Error: probe_loss.tcl, 598 10 ends under their margin after the power recovery, with every change given back

Giving a change back restores the cell but not the wires of its nets, which
are routed afresh, so the last 10 ends stayed up to 0.6 ps under that floor,
and the probe stopped as the stage would. With the real floors the stage found
no end under its margin. The copy differs from the stage in that one line and
was not committed.

Setup allowance
---------------

In the 8-thread build of release 1.5's layouts, two ends of the gearbox stood
at the lane's 44 ps setup keep before the stage and read 43.7 and 44.0 ps after
its incremental route. Three rounds gave back 20, 44 and then every change,
and the two ends still read 43.7 and 43.8 ps, so the stage stopped::

   after routing: u_gearbox.buffer[56]$_DFF_P_/D setup at 43.7 ps, under 44.0 ps
   after routing: u_gearbox.buffer[41]$_DFF_P_/D setup at 43.8 ps, under 44.0 ps
   Error: power_recovery.tcl, 597 2 ends under their margin after the power recovery, with every change given back

With every change given back, the loss came from the wires that the nets
routed again had taken, not from a resized cell. Setup may now read up to
0.5 ps under the keep after the route. Hold keeps no allowance.

Hold mend
---------

The release layouts' top first read -0.1 ps of hold at SS in sign-off, at
``u_cfg_bridge.mirror_deskew[62]``, a ``cfg_clk`` register that takes a
``core_clk`` bit with 644 ps of setup to spare. The stage's own session, with
SS and FF loaded together, read the same path at +1.6 ps, and the flow's
repair on the global routes had not foreseen it. As its last step the stage
now extracts the routed layout again and gives every register input under
3 ps of hold a ``BUFx2`` at its pin, where setup keeps 30 ps over the level's
keep. The buffers are placed with every other cell locked and routed
incrementally, together with every net whose route guides reach within a
micron of a new cell, since the new cells stand where other nets' wires run.
Without those nets the first try left 118 shorts and spacing violations. Block
and SRAM inputs are left to their own margins.

In the release layouts the top took six buffers on the mirror registers of
``u_cfg_bridge``, and 364 nets were routed again::

   hold mend: u_cfg_bridge.mirror_lane_control[2]$_DFF_P_/D at 1.2 ps, hold_mend_02335 inserted
   hold mend: 364 nets routed again around 6 buffers
   hold mend: u_cfg_bridge.mirror_deskew[62]$_DFF_P_/D now at 31.6 ps

The lane had no register input under the floor. The SRAM input at +1.4 ps
of hold at FF (``wdata_in[41]`` of the first symbol-buffer bank) is left to
the SRAM margin.

Not run or open
---------------

- The keep trials were judged by the flow's slack and sign-off's power check
  alone. The top's keep rests on release 1.1's figures and was not run.
- In the keep trials the lane's setup at SS was +42.9 ps at sign-off, 1.1 ps
  under the 44 ps, because routing left the Chien search's ``inverse_power``
  step there, which the stage does not touch. The setup repair margin above
  raises it.
- No whole sign-off was run. On the final lane, placement, routing (no
  router violation), clocks, equivalence, LVS and DRC also passed (0
  violations, 10,698 stock markers against the release's 10,661, which are not
  judged), and on the final top placement, routing, clocks and equivalence.
  On the first run's builds the same checks passed at both levels, with LVS
  and DRC at the top too (0 violations, 98,464 stock markers against 98,451).
  DRC and LVS of the final top, IR drop, gate-level simulation and the
  remaining checks were not run.
- The top was timed and its power taken with the release's views of the
  lane, and its total with the lanes is derived, not measured.
- The lane's timing views, its abstract and the top laid out on them were not
  built. A lane that changes rebuilds its views in make, and with them the
  whole top.
- The clock nets were not edited, yet the lane's latest ``core_clk`` arrival
  at SS moved from 225.4 ps to 227.1 ps in the final report (spread from
  38.5 ps to 39.8 ps). This was not traced further.
- The ``record`` check compares setup slack and power with
  ``runs/signoff.csv``, which holds release 1.1's figures. The setup slack
  leaves its band at both levels until the table is written again from a
  whole run.
