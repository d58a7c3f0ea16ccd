Power recovery after routing
============================

Stage ``5_4_power`` (``flow/power_recovery.tcl``) runs on the routed database
after the offset trim. It reads ``5_3_offsets.odb`` with the parasitics that
``flow/extract.tcl`` wrote for ``5_2_route.def``, loads SS and FF in one
session with the SPEF read for each corner, and writes ``5_4_power.odb``,
which the final stage now reads. The final stage extracts and times the
result again.

Method
------

Standard cells that are not on the clock network may change. Clock tree
cells, clock gates, the offsets' delay cells (``skew_*``), hold buffers
(``hold*``), tie cells and cells marked ``dont_touch`` stay as they are. A cell
whose worst hold slack at any pin is under the hold margin is not tried.

The stage first moves LVT and SLVT cells to RVT, and then the SLVT cells
that could not go to RVT to LVT. The flavours of a cell share their footprint
and pins (the LEF differs only in the implant layers of the obstructions), so
the routed wires stay. It then gives each combinational cell the next weaker
drive of its function and flavour, taken from the size in the cell name and
only where the weaker cell is no wider. Registers are not resized, because
all but 144 of the lane's 6,054 have the weakest drive already.

Cells are tried in batches by falling setup slack, from 410 ps down to 20 ps
(twice the setup margin). After each batch every end under the setup or the
hold margin at either corner is compared with its slack before the stage.
Where it has lost slack below the margin, the batch's changes on the nets of
its worst path, or failing that one cell further out, are taken back. A side
input counts, because the timer passes on the worst slew of all inputs of a
cell. A change whose loads see a slew over the flow's margin is also taken
back. A cell that was given back is not tried again.

The resized cells keep their origin. Inside an incremental global route, every
other cell is locked while the placement is made legal, the wires of the
resized cells' nets are removed and those nets are routed again. The stage
stops on any routing violation or antenna violation. The fillers are then
placed again.

New wires change the coupling of the wires beside them, which the stage cannot
see, because it times on the parasitics of the routed layout before the
change. A cell is therefore not resized where a route guide of one of its nets
lies within a micron of a guide of a net on the worst hold path of an end
within 7 ps of the hold margin. The first run below shows why.

Margins
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Margin
     - Value
     - Derivation
   * - Setup at SS
     - 10 ps
     - The flow's ``setup_margin`` (0 ps at both levels), plus 0.9 ps by which
       the flow read sign-off's five worst setup ends lower at most (run record
       "Extraction against sign-off"), plus about 9 ps for the new wires of
       resized cells, which are timed on the old parasitics. The new wires
       took 2.4 ps at the lane and 0.2 ps at the top.
   * - Hold at FF
     - 7 ps lane, 11 ps top
     - The routing hold margin ``route_hold_margin`` of each level. An end
       under it before the stage (the top's AXI write data, from 4.5 ps) may
       lose nothing.
   * - Hold near rerouted wires
     - margin + 7 ps
     - Ends within this of the hold margin keep their neighbours' wires. The
       first run lost up to 5.9 ps of hold at such an end through coupling
       alone.
   * - Slew
     - 288 ps
     - The kit's 320 ps limit at every input pin less the flow's 10%
       ``slew_margin``, at every load of a changed cell.

First run
---------

The first run, at commit ``6650a1c``, had no rule for the neighbours of
rerouted wires, and resized 1,154 lane cells and 286 top cells. Its builds
were made from the working files just before that commit, which differed in
an explicit exclusion of ``skew_*`` cells and the slew check on swaps, and the
committed stage chose exactly the same cells and masters on the same inputs. Both levels passed ``--only
slack,electrical``, and the lane's power fell from 30.050 mW to 29.955 mW.
At the top, however, four ends that had met the 11 ps hold margin at FF in
release 1.1 fell below it at sign-off, and one below it lost 0.3 ps:

.. code-block:: text

   end (FF, func and shift)                         release 1.1   first run
   u_axi_regs.write_data[5]/D                           12.4 ps      6.6 ps
   u_axi_regs.write_data[12]/D                          13.7 ps     10.1 ps
   u_axi_regs.write_data[11]/D                          11.6 ps      9.8 ps
   u_release_ctrl.release_age[3]/SI (shift)             14.7 ps      9.8 ps
   u_axi_regs.write_data[3]/D                            9.3 ps      9.0 ps

No cell on these paths had changed, and the stage had read them above their
floors. The flow's timing of the final layouts showed the cause on
``write_data[5]``: the port net ``axi_wdata[5]`` kept its wires exactly as in
the release DEF, but its load fell from 10.90 fF to 8.68 fF and its wire delay
from 11.3 ps to 7.7 ps. With its own wires unchanged, that can only come from
the wires beside it, which the incremental route had moved. The
stage now keeps resized cells away from the nets of such ends, as described
under Method. With the rule, no end of either level loses hold below its
margin at sign-off, in either mode.

Results
-------

Both levels were run on copies of release 1.1's build folders, from a copy of
commit ``2ca2dcf``'s files. The lane went through ``make
build/jrx_lane/6_final.odb build/jrx_lane/jrx_lane.gds`` at ``PNR_THREADS=4``.
The top's stage, final stage, extraction and final report were run with the
same commands and settings outside make, because make would first have written
new timing views from the new lane and then rebuilt the whole top from the
floorplan. The top was therefore timed against release 1.1's views of the
lane.

Sign-off figures come from ``signoff run signoff/LEVEL.toml --only
slack,electrical -j 4`` and ``--only power -j 4`` on these builds, against
release 1.1's whole run. All slacks in ps, power in mW at TT.

.. code-block:: text

   jrx_lane     PASS  slack        42 of 42 items passed
                PASS  electrical   13 of 13 items passed
                figures: setup_slack_ns=0.00817 hold_slack_ns=0.010798
                PASS  power        4 of 4 items passed
                figures: power_mw=29.961
   gazelle_jrx  PASS  slack        45 of 45 items passed
                PASS  electrical   13 of 13 items passed
                figures: setup_slack_ns=0.010678 hold_slack_ns=0.004521
                PASS  power        8 of 8 items passed
                figures: power_mw=21.606

.. list-table:: Lane
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Recovered
     - Change
   * - LVT to RVT (logic, registers)
     -
     - 1,534, 125
     -
   * - SLVT to RVT (logic, registers)
     -
     - 429, 22
     -
   * - SLVT to LVT (logic, registers)
     -
     - 13, 5
     -
   * - Resized to a weaker drive (70 also swapped)
     -
     - 611
     -
   * - Nets routed again
     -
     - 913
     -
   * - Cells RVT, LVT, SLVT
     - 32,704, 2,095, 532
     - 34,814, 454, 63
     -
   * - SLVT share (``make check-slvt``)
     - 1.5%
     - 0.2%
     -
   * - Cell area (um2)
     - 5,354.6
     - 5,344.2
     - -10.4
   * - Setup, SS, ``func`` (flow, sign-off)
     - +78.2, +79.1
     - +7.7, +8.2
     - -70.9
   * - Setup, SS, ``shift`` (sign-off)
     - +276.7
     - +103.1
     - -173.6
   * - Hold, SS (sign-off)
     - +35.7
     - +41.0
     - +5.3
   * - Hold, FF (flow, sign-off)
     - +9.5, +9.5
     - +10.7, +10.8
     - +1.3
   * - Power
     - 30.050
     - 29.961
     - -0.088 (-0.3%)
   * - Internal
     - 18.252
     - 18.194
     - -0.057
   * - Switching
     - 5.669
     - 5.644
     - -0.025
   * - Leakage
     - 0.529
     - 0.523
     - -0.006
   * - Combinational
     - 3.945
     - 3.875
     - -0.070 (-1.8%)
   * - Sequential
     - 9.433
     - 9.415
     - -0.018
   * - Clock
     - 4.491
     - 4.491
     - 0.000
   * - Macros
     - 12.181
     - 12.181
     - 0.000

.. list-table:: Top
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Recovered
     - Change
   * - LVT to RVT (logic, registers)
     -
     - 164, 19
     -
   * - SLVT to RVT (logic, registers)
     -
     - 125, 2
     -
   * - SLVT to LVT (logic)
     -
     - 7
     -
   * - Resized to a weaker drive (2 also swapped)
     -
     - 17
     -
   * - Nets routed again
     -
     - 30
     -
   * - Cells RVT, LVT, SLVT
     - 6,765, 320, 157
     - 7,075, 144, 23
     -
   * - SLVT share (``make check-slvt``)
     - 2.2%
     - 0.3%
     -
   * - Cell area (um2)
     - 1,036.2
     - 1,035.9
     - -0.3
   * - Setup, SS, ``func`` (flow, sign-off)
     - +44.8, +44.9
     - +10.1, +10.7
     - -34.2
   * - Setup, SS, ``shift`` (sign-off)
     - +168.9
     - +56.5
     - -112.4
   * - Hold, SS (sign-off)
     - +19.0
     - +19.0
     - 0.0
   * - Hold, FF (flow, sign-off)
     - +4.6, +4.5
     - +4.6, +4.5
     - 0.0
   * - Power without the lanes
     - 21.612
     - 21.606
     - -0.006
   * - Internal
     - 19.630
     - 19.626
     - -0.004
   * - Switching
     - 1.463
     - 1.462
     - -0.001
   * - Leakage
     - 0.519
     - 0.518
     - -0.001
   * - Combinational
     - 0.752
     - 0.747
     - -0.005
   * - Sequential
     - 2.145
     - 2.144
     - -0.001
   * - Clock
     - 1.520
     - 1.519
     - 0.000
   * - Power with four lanes
     - 141.811
     - 141.452 (derived)
     - -0.359 (-0.3%)

The lane saves 0.088 mW, three tenths of a percent. The first run, with the
same swaps and nearly twice the resized cells, saved 0.095 mW, so the resizing
adds little. The keep-out left out 627 of the lane's 1,315 candidates, beside
25 nets. The saving is mostly internal power (0.057 mW) and then switching
power (0.025 mW), which the smaller input capacitance of RVT cells lowers
(0.99 fF on the A pin of ``NAND2x1`` at TT, against 1.03 fF in LVT and 1.07 fF
in SLVT). Leakage at TT is almost all the SRAMs' (0.516 mW of 0.523 mW), so
the swaps gain little there. The sequential power is mostly that of 5,898
``SDFHx1`` scan registers, and the clock power that of the LVT tree, which the
stage leaves alone. At SS, where the kit's leakage is about seven times that
at TT, the swaps count for more, but the power figure is taken at TT.

The top's power check found no sign-off run of the recovered lane, so it
counted the lanes at nothing and gave 21.606 mW, against release 1.1's
141.811 mW with four lanes at 30.050 mW each. The release less its lanes is
21.612 mW, and the recovered top with four recovered lanes comes to
21.606 + 4 x 29.961 = 141.452 mW. The top's own logic saves 6 uW. Only 17
cells were resized there, because 284 of its 304 candidates lie beside the
851 nets of hold paths within 7 ps of the margin, and the first run, with 286
resized cells, saved no more (5 uW).

Leakage of the lane's standard cells, from the router's ``report_power`` on the
final layouts (leakage does not depend on the activity), fell from 12.5 uW to
6.6 uW at TT and from 112 uW to 73 uW at SS. The SRAMs leak 516 uW at either
corner.

The lane's ``shift`` setup slack falls most because its worst path there is
the elastic FIFO's crossing into the gearbox, timed under ``set_max_delay`` of
one ``core_clk`` period in both modes, which had 277 ps to give. The clock
nets were not edited, yet the lane's latest ``core_clk`` arrival at SS moved
from 225.4 ps to 227.1 ps in the final report (spread from 38.5 ps to
39.8 ps), which was not traced further. The offsets read 62.2 ps at the lane
(62.5 ps in the release) and 107.7 ps at the top (107.4 ps).

``make check-slvt check-hold-buffers check-utilization check-flat-timing``
passed on the recovered builds. The hold buffers stay at 456 (0.63% of the
cell area) in the lane and 669 (5.05%) at the top.

Not run or open
---------------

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
- The ``record`` check compares setup slack and power with
  ``runs/signoff.csv``, which holds release 1.1's figures. The setup slack
  leaves its band at both levels until the table is written again from a
  whole run.
