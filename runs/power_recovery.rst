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
       took 1.7 ps at the lane and 1.2 ps at the top.
   * - Hold at FF
     - 7 ps lane, 11 ps top
     - The routing hold margin ``route_hold_margin`` of each level. An end
       under it before the stage (the top's AXI write data, from 4.5 ps) may
       lose nothing.
   * - Slew
     - 288 ps
     - The kit's 320 ps limit at every input pin less the flow's 10%
       ``slew_margin``, at every load of a changed cell.

Results
-------

The lane and the top were run on copies of release 1.1's build folders. The
lane went through ``make build/jrx_lane/6_final.odb build/jrx_lane/jrx_lane.gds``
at ``PNR_THREADS=4``. The top's stage, final stage, extraction and final
report were run with the same commands and settings outside make, because make
would first have written new timing views from the new lane and then rebuilt
the whole top from the floorplan. The top was therefore timed against release
1.1's views of the lane. Both builds were made with the stage before its last
edit (the explicit exclusion of ``skew_*`` cells and the slew check on
threshold-voltage swaps). The committed stage, run again on the same inputs,
chose exactly the same cells and masters at both levels.

Sign-off figures come from ``signoff run signoff/LEVEL.toml --only
slack,electrical -j 4`` and ``--only power -j 4`` on these builds, against
release 1.1's whole run. All slacks in ps, power in mW at TT.

.. code-block:: text

   jrx_lane     PASS  slack        42 of 42 items passed
                PASS  electrical   13 of 13 items passed
                figures: setup_slack_ns=0.009502 hold_slack_ns=0.01039
                PASS  power        4 of 4 items passed
                figures: power_mw=29.955
   gazelle_jrx  PASS  slack        45 of 45 items passed
                PASS  electrical   13 of 13 items passed
                figures: setup_slack_ns=0.00915 hold_slack_ns=0.005366
                PASS  power        8 of 8 items passed
                figures: power_mw=21.607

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
   * - Resized to a weaker drive (135 also swapped)
     -
     - 1,154
     -
   * - Nets routed again
     -
     - 1,602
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
     - 5,334.4
     - -20.2
   * - Setup, SS, ``func`` (flow, sign-off)
     - +78.2, +79.1
     - +8.4, +9.5
     - -69.6
   * - Setup, SS, ``shift`` (sign-off)
     - +276.7
     - +105.8
     - -170.9
   * - Hold, SS (sign-off)
     - +35.7
     - +40.0
     - +4.3
   * - Hold, FF (flow, sign-off)
     - +9.5, +9.5
     - +10.3, +10.4
     - +0.9
   * - Power
     - 30.050
     - 29.955
     - -0.095 (-0.3%)
   * - Internal
     - 18.252
     - 18.191
     - -0.061
   * - Switching
     - 5.669
     - 5.641
     - -0.028
   * - Leakage
     - 0.529
     - 0.523
     - -0.006
   * - Combinational
     - 3.945
     - 3.869
     - -0.076 (-1.9%)
   * - Sequential
     - 9.433
     - 9.413
     - -0.020
   * - Clock
     - 4.491
     - 4.492
     - +0.002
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
   * - Resized to a weaker drive (9 also swapped)
     -
     - 286
     -
   * - Nets routed again
     -
     - 500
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
     - 1,032.3
     - -3.9
   * - Setup, SS, ``func`` (flow, sign-off)
     - +44.8, +44.9
     - +9.1, +9.2
     - -35.7
   * - Setup, SS, ``shift`` (sign-off)
     - +168.9
     - +74.3
     - -94.6
   * - Hold, SS (sign-off)
     - +19.0
     - +20.7
     - +1.7
   * - Hold, FF (flow, sign-off)
     - +4.6, +4.5
     - +5.3, +5.4
     - +0.9
   * - Power without the lanes
     - 21.612
     - 21.607
     - -0.005
   * - Internal
     - 19.630
     - 19.625
     - -0.005
   * - Switching
     - 1.463
     - 1.465
     - +0.002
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
     - 1.521
     - +0.001
   * - Power with four lanes
     - 141.811
     - 141.427 (derived)
     - -0.384 (-0.3%)

The lane saves 0.095 mW, a third of a percent. Leakage at TT is almost all the
SRAMs' (0.516 mW of 0.529 mW), so the threshold voltage swaps gain little
there, and most of the saving is the internal and switching power of the
resized logic. The sequential power is mostly that of 5,898 ``SDFHx1`` scan
registers, and the clock power that of the LVT tree, which the stage leaves
alone. At SS,
where the kit's leakage is about seven times that at TT, the swaps count for
more, but the power figure is taken at TT.

The top's power check found no sign-off run of the recovered lane, so it
counted the lanes at nothing and gave 21.607 mW, against release 1.1's
141.811 mW with four lanes at 30.050 mW each. The release less its lanes is
21.612 mW, and the recovered top with four recovered lanes comes to
21.607 + 4 x 29.955 = 141.427 mW. The top's own logic saves 5 uW.

The lane's ``shift`` setup slack falls most because its worst path there is
the elastic FIFO's crossing into the gearbox, timed under ``set_max_delay`` of
one ``core_clk`` period in both modes, which had 277 ps to give. The clock
nets were not edited, yet the lane's latest ``core_clk`` arrival at SS moved
from 225.4 ps to 228.7 ps in the final report (skew from 38.5 ps to 40.4 ps),
which was not traced further.
The hold buffers stay at 456 (0.63% of the cell area) in the lane and 669
(5.06%) at the top, and ``make check-slvt check-hold-buffers
check-utilization`` passed on both levels. The offsets read 62.0 ps at the lane (62.5 ps in the
release) and 107.7 ps at the top (107.4 ps).

Not run or open
---------------

- No whole sign-off was run. DRC, LVS, IR drop, equivalence, gate-level
  simulation and the remaining checks were not run on either level. The
  layout checks of the lane are listed below.
- The top was timed and its power taken with the release's views of the
  lane, and its total with the lanes is derived, not measured.
- The lane's timing views, its abstract and the top laid out on them were not
  built. A lane that changes rebuilds its views in make, and with them the
  whole top.
- Flat timing over both levels (``make check-flat-timing``) was not run.
- The ``record`` check compares setup slack and power with
  ``runs/signoff.csv``, which holds release 1.1's figures. The setup slack
  leaves its band at both levels until the table is written again from a
  whole run.
