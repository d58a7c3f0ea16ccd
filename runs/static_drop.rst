Static drop at the top
======================

Release 1.4 signed off the top at a static drop of 2.22% on VDD and 1.76% on
VSS against the top's 2.25%, which left almost nothing for the dynamic drop.
The top must now stay within 1.5% on each rail, two thirds of its share, with
the deskew SRAMs kept at the 4.3 mW of their view. This run found where the
drop arises, changed the top's grid there and rebuilt the top from its grid
stage.

Both layouts were made at three threads, from the same synthesized netlists,
and each was judged with ``signoff run signoff/gazelle_jrx.toml --only
power,ir`` with the bumps of ``signoff/gazelle_jrx_power.toml``. That file is
unchanged, because ``make power-sources`` writes the same 84 feed points a
rail from both layouts. The lane under both is one lane layout built in the
same build folder (see `Not checked`_), counted at the 24.14 mW of its own
``signoff run signoff/jrx_lane.toml --only power,lvs``.

Cause
-----

The four worst points on each rail were the deskew SRAMs' supply pins, 5 to
7 mV worse than any standard cell or lane pin of the same run:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 325 s
           drop/VDD: 2.21 % (at most 2.25), 15.5 mV at u_deskew1.u_sram.u_macro (202.924, 214.32)
           drop/VSS: 1.7567 % (at most 2.25), 12.3 mV at u_deskew3.u_sram.u_macro (202.924, 40.272)

The four SRAMs lay within 0.25 mV of one another on VDD, although their
centres stand 2 um to 24 um from the nearest bump row, so the drop was not in
the bump pattern's rows. The current file of the drop run shows where it was.
Each SRAM stands east of the core's last M7 pair (x = 197.5 um and 198.2 um),
which runs along its west edge, and its own M5 straps lie over its east part,
from x = 202.7 um. All of its 6.1 mA per rail therefore left M7 at its west
edge and ran east along the core's M6 straps, about 1 mA in each 0.288 um
strap over 4.8 um to 8 um (0.38 ohm a square, about 6 ohm a strap), before it
reached the M5 straps:

.. code-block:: text

   M6,198.1520,228.7770,M6,202.9360,228.7770,1.122e-03
   M6,198.1520,217.9770,M6,202.9360,217.9770,1.019e-03
   M6,198.1520,207.1770,M6,202.9360,207.1770,1.007e-03

The SRAM pins lay 7.0 mV (VSS) to 7.5 mV (VDD) below the worst standard cell
of their rail, which is what this path took. The VDD bump column nearest the
SRAMs stands at x = 179.28 um, 20 um to 28 um west of them, where the VSS
column stands at x = 196.08 um beside them, and this gives VDD about 3 mV more
than VSS, on the strip's cells as at the SRAMs. Release 1.2's layout was not
rebuilt here, so how its 1.47% on VDD split between the two causes was not
measured.

Fix
---

Two changes in ``flow/pdn_gazelle_jrx.tcl``, built in one run:

- The SRAM's macro grid gets two pairs of M7 straps of its own (0.544 um, the
  core's M7 width and spacing) over its M5 straps, joined to the core's M6
  straps below and its M8 straps above. The core's M7 straps are cut at the
  SRAM's halo, so the SRAM is fed from M8 straight down over its M5 straps.
- The M8 and M9 straps are 2.0 um wide, the kit's largest width (M8.W.5 and
  M9.W.5), instead of 1.6 um, at 1.2 um spacing, so that their centres and the
  bumps over them stay where they were. This takes a fifth off the resistance
  between the bump columns and the east strip.

The SRAMs keep their places and power, and the bump pattern and its
generator are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, VDD
     - After, VDD
     - Before, VSS
     - After, VSS
   * - worst static drop
     - 2.21%, 15.5 mV
     - 1.19%, 8.31 mV
     - 1.76%, 12.3 mV
     - 0.99%, 6.93 mV
   * - worst point
     - ``u_deskew1`` SRAM
     - ``u_deskew0`` SRAM
     - ``u_deskew3`` SRAM
     - ``u_lane0`` pin
   * - worst deskew SRAM pin
     - 15.47 mV
     - 8.31 mV
     - 12.30 mV
     - 4.47 mV
   * - worst lane pin
     - 8.44 mV
     - 7.41 mV
     - 7.48 mV
     - 6.93 mV
   * - worst standard cell
     - 7.98 mV
     - 7.97 mV
     - 5.25 mV
     - 6.84 mV

.. code-block:: text

   PASS  ir           2 of 2 items passed, 316 s
           drop/VDD: 1.1867 % (at most 2.25), 8.31 mV at u_deskew0.u_sram.u_macro (202.924, 301.152)
           drop/VSS: 0.98957 % (at most 2.25), 6.93 mV at u_lane0 (94.26, 301.02)
   figures: power_mw=117.89

The drop maps are ``gazelle_jrx_drop_before.png`` and
``gazelle_jrx_drop_after.png``, drawn by ``scripts/drop_map.py`` from the
per-pin voltages of the two drop runs (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``), on one colour scale from 0 (blue) to the top's 2.25%
(red). Each macro has one supply pin in those files and is filled in its
colour, the white dots are the feed points, and the strip's cells show as the
coloured band on the east edge.

The worst standard cell after the change is the clock buffer
``clkbuf_2_0__f_core_clk`` (28 uW, the largest standard cell of the top) at
(175.4, 191.7), 7.97 mV on VDD and 6.84 mV on VSS. It is fed by the M1 and M2
rails, which the change does not touch, and it stood elsewhere in the layout
before, so its figure moves with placement. The mean drop of the strip's cells
in lane 1's band fell from 4.18 mV to 2.98 mV on VDD.

Power and timing of the rebuilt top
-----------------------------------

The grid change reran every stage of the top from the grid on. Placement,
repair and routing came out different in detail, and the routed top closed at
its first seed with no violation. Sign-off's ``--only slack,clocks,electrical``
on the rebuilt top passed:

=======================================  ==================  ==================
Figure                                   Release 1.4         rebuilt top
=======================================  ==================  ==================
setup slack at SS (``func``)             +91.2 ps            +90.2 ps
hold slack at FF                         +6.3 ps             +2.7 ps
``core_clk`` port skew                   10.2 ps             4.0 ps
``core_clk`` skew without offset         46.3 ps             35.2 ps
power, sign-off's ``power_mw``           118.33 mW           117.89 mW
hold buffers, share of cell area         756, 5.44%          625, 4.69%
utilization of the top's core            not set             73.2%
die                                      71,174 um^2         71,174 um^2
=======================================  ==================  ==================

The skew without offset, the hold-buffer share and the utilization come from
``make check-clocks check-hold-buffers check-utilization`` on the rebuilt
top, flat over both levels for the skew.

The worst hold at FF is now the write data of ``u_deskew1``'s SRAM
(``u_deskew1.beat_data[28]`` to ``wdata_in[28]``). The layout before the
change, built at the same thread count, read +6.9 ps there in the flow's own
final report against +2.8 ps after, so about 4 ps of hold margin moved with
the rebuild. Hold is met, and this was not traced further. With the lane at
24.14 mW of logic and SRAMs (11.97 mW with its SRAMs aside), the top's power
with the SRAMs aside is 117.89 - 4 x 24.14 - 17.20 + 4 x 11.97 = 52.0 mW,
within 1% of release 1.4's 52.41 mW.

Eight threads
-------------

Both levels were then built once more with the fix at eight threads, the
release's count, after the tree had taken the reroute around routing knots of
commit ``64bb9bf``. The lane's route closed at seed 5, its layout passed
sign-off's LVS and its power read 24.14 mW, and the top on it read:

.. code-block:: text

   drop/VDD: 1.1887 % (at most 2.25), 8.32 mV at u_deskew0.u_sram.u_macro (202.924, 301.152)
   drop/VSS: 0.98943 % (at most 2.25), 6.93 mV at u_lane0 (94.26, 301.02)
   figures: power_mw=117.96

Sign-off's slack and clocks checks gave +91.0 ps of setup at SS, +5.3 ps of
hold at FF (+4.8 ps at SS, on ``u_cfg_bridge.mirror_deskew[34]``) and 10.3 ps
of ``core_clk`` port skew. ``make check-clocks check-hold-buffers
check-utilization`` gave 35.4 ps of ``core_clk`` skew without offset, 703 hold
buffers (5.10% of the top's cell area) and 73.3% utilization. No layout
without the fix was built at eight threads.

Release layouts and the lane
----------------------------

In the release run of release 1.5 (run record "Release 1.5"), the top's
worst static drop is 1.19% on VDD, 8.31 mV at ``u_deskew0``'s SRAM, and
1.00% on VSS, 6.97 mV at ``u_lane0``'s supply pin, as in the eight-thread
build above. A top run without the lane's whole sign-off run beside it lends
the lanes no power and reads 1.08% and 0.61%, which no record uses. The
lane, whose grid did not change, reads
0.37% on VDD and 0.44% on VSS, above release 1.4's 0.35% on both rails::

   ir drop/VDD 0.366 % (at most 0.75), 2.56 mV at clkbuf_leaf_9_core_clk (68.688, 26.73)
   ir drop/VSS 0.43843 % (at most 0.75), 3.07 mV at clkbuf_leaf_2_core_clk (32.13, 57.78)

Only three instances on VDD and twelve on VSS, fillers included, lie over
0.35%, all beside five ``core_clk`` leaf buffers midway between M5 strap pairs,
which are 5.4 um apart. One attempt moved every clock buffer of the lane
across its row to the nearest strap pair after the tree was built. The lane's
detailed route then left six violations on two nets after its last seed, so the
attempt was dropped and the lane keeps release 1.4's grid and tree.

Not checked
-----------

- The baseline build of this release's tree stopped in the lane's detailed
  route, at every seed, with three violations on one net at a symbol-buffer
  SRAM pin (``net2230`` shorted to VSS on M4 at (50.95, 64.94)). The lane of
  the three-thread runs was built through the rest of its flow with that stop
  turned off in a working copy only, never committed, so it keeps that short,
  and its LVS fails on it. It stands in for the lane's views and power only.
  The eight-thread lane above was built after commit ``64bb9bf`` and routed
  clean.
- The before and after figures of the tables come from tops built at three
  threads, so their placement and timing differ from the release's in detail.
  Only the fixed top was also built at eight threads. The top without the fix
  was routed before commit ``64bb9bf`` and the top with it after, which
  changes signal routing only.
- DRC, LVS, routing, grid and the remaining sign-off checks of the rebuilt top
  were not run. The wider M8 and M9 straps are at the kit's largest width,
  which DRC must confirm in the release run.
- The lane's own drop was not run. Its grid did not change.
- Current density is not judged by sign-off, and was not checked here.
