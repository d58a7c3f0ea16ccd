Top clock balance on the lanes' measured insertion
==================================================

The top's ``core_clk`` tree drives its own registers in the strip and each
lane's east-edge clock pin, behind which the lane's own tree reaches its
registers. The tree builder sees a lane pin as a macro sink and balances it on
the clock tree path of the lane's SS timing view. That path follows the
lane's latest register without derate, 213.3 ps at zero slew for the lane
built here, while the lane's registers arrive on average at 212.5 ps with the
late derate, which is 202.4 ps without it. After the tree, the top's deskew
SRAM gates are hung on nets high in the tree for their 110 ps early offset.
On placement estimates this loaded the strip's branches and moved the mean
arrival of the top's registers from 360.7 to 393.1 ps, after ``cfg_clk`` had
already been balanced to 360.7 ps and while the lane pins stayed where they
were.

Every run below was built with 4 threads on the lane of commit ``5aa037f``
(outline at 53%), rebuilt here from synthesis, and judged with ``make
check-clocks check-flat-timing check-hold-buffers`` on the routed levels. On
this lane the unchanged flow gives a flat skew without offset of 42.3 ps, not
the 94.7 ps of release 1.2, whose lanes' registers spread from 356 to
419 ps. The four
lane pins came out of the tree 14 ps apart (165.3 to 179.4 ps), and
``cfg_clk`` arrived 44.6 ps before the ``core_clk`` registers that it
exchanges data with::

   core_clk without offset in top: 1025 sinks, 372.5 to 388.1 ps
   core_clk without offset in u_lane1: 5457 sinks, 363.7 to 390.2 ps
   core_clk without offset in u_lane3: 5457 sinks, 379.6 to 406.0 ps
   core_clk skew without offset: 42.3 ps, limit 100 ps, ok
   crossing registers: cfg_clk 387 at mean 338.5 ps, core_clk 378 at mean 383.1 ps
   cfg_clk to core_clk skew at the crossing: 59.8 ps, limit 100 ps, ok

Fix
---

The lane's SS views session (``flow/write_views.tcl``) now also writes
``build/jrx_lane/jrx_lane_insertion.tcl``: the mean late arrival at the
lane's registers without an offset, measured on its routed database and
parasitics, at port slews of 0 to 40 ps. For the lane built here it runs from
212.5 ps at 0 ps to 224.7 ps at 40 ps. The file is one of the views that the
top's stages depend on, so the top follows the lane whenever the lane
changes.

The top's clock tree stage (``flow/clock_tree.tcl``) now hangs the offset
gates first. Each lane pin is then brought to the mean arrival of the top's
registers less the lane's insertion at the pin's slew. At each step the stage
takes the change that comes nearest: the pin's own leaf buffer in another
size or threshold voltage (-6 to +23 ps), or one more delay cell in front of
the pin (13.5 to 32.3 ps). In this run each lane took one retyped leaf
buffer::

   clock pin u_lane0/core_clk balanced: 0 delay cells, 1 drivers swapped, block registers 6.7 ps from the mean before, 0.6 ps after
   clock pin u_lane1/core_clk balanced: 0 delay cells, 1 drivers swapped, block registers -3.3 ps from the mean before, -0.7 ps after
   clock pin u_lane2/core_clk balanced: 0 delay cells, 1 drivers swapped, block registers 3.7 ps from the mean before, -0.2 ps after
   clock pin u_lane3/core_clk balanced: 0 delay cells, 1 drivers swapped, block registers 7.6 ps from the mean before, 1.5 ps after
   clock cfg_clk balanced to core_clk: 9 delay cells, mean arrival 400.0 ps against 392.0 ps
   clock cfg_clk tuned: 1 swaps among 9 delay cells, 8.1 ps from core_clk before, -1.1 ps after

The lanes are judged on wire estimates from the extraction rules, a hook of
the router (``tools/README.rst``). On the first layout the plain placement
estimate put the top's registers 10.2 to 11.4 ps further after each lane pin
than the extracted wires did, and the extraction-rule estimate 2.9 to 6.6 ps.
``cfg_clk`` is balanced afterwards on the plain estimate, which followed the
extracted difference between the two clocks within 2 ps, and its delay cells,
which come in steps of about 30 ps, are then swapped among the threshold
voltages.

A latency request on the lane pins was also tried, on the same placement,
with the tree alone built each time. A request of +20 ps on the four pins kept
the pins within 9 ps of where they were (173.9, 170.2, 164.6 and 176.2 ps)
and moved the mean of the top's registers from 360.7 to 381.8 ps, so the
builder reads such a request as more insertion inside the block. A request
of -20 ps moved the top's registers to 417.7 ps rather than making the lanes
later, and any latency on a pin stopped the builder from spending skew on
timing anywhere in the tree. No request is used.

Early hold budget
-----------------

The layout mode gave ``sysref`` and the ``core_clk`` scan inputs an earliest
input delay of -60 ps (``core_earliest``), because flat timing counts their
budget from the mean over the lanes' registers too. With the lanes balanced,
hold from these inputs was read on the routed top built with -60 ps and on
the one built with 0, in both modes at SS and FF, flat and on the top alone
with the lane's views. With 0, flat timing reads every one of them 7.2 to
7.3 ps better than the top alone at FF (233.1 ps against 223.2 ps of mean
arrival), and 1.3 to 1.4 ps worse at SS, where the least of them has
27.7 ps. The budget is therefore 0 in every mode, and the constraint no
longer needs the exception.

===============================================  ===============  ===============
Hold at FF from the input (ps), routed top       flat             top alone
===============================================  ===============  ===============
``sysref``, -60 ps                               +76.8            +69.7
``sysref``, 0                                    +28.4            +21.2
worst ``core_clk`` scan input, -60 ps            +72.5            +65.4
worst ``core_clk`` scan input, 0                 +9.2             +2.0
===============================================  ===============  ===============

Results
-------

The before column is the unchanged flow, the after column this record's
commits. Arrivals are late at SS from the top's clock pin, flat across both
levels. Slack in the flow is its final report, and sign-off's is ``signoff
run signoff/gazelle_jrx.toml --only slack,electrical --out build/so_top``,
which passed on the after layout. The committed files were built once more,
the lane from its tree stage and the top from its floorplan, and gave the
same top, with an identical DEF and a SPEF that differs only in its date
line. On that build ``make check-slvt check-utilization check-scan`` passed
as well (1.6% SLVT cells in the top, the lane at 52.4%, a shift through all
nine chains).

===========================================  =======================  =======================
Routed top                                   Before                   After
===========================================  =======================  =======================
top registers without offset (ps)            372.5 to 388.1           370.8 to 386.6
lane registers without offset (ps)           363.7 to 406.0           362.9 to 396.4
lane means against the top's mean (ps)       -0.3 to +15.5            +1.1 to +8.1
``core_clk`` skew without offset (ps)        42.3                     33.4
``core_clk`` insertion (ps)                  406.3                    396.6
``cfg_clk`` to ``core_clk`` crossing (ps)    59.8                     14.6
deskew gates' offset, planned 110 ps (ps)    119.6                    114.7
hold buffers, share of cell area             810, 6.12%               668, 5.00%
``core_earliest`` in layout mode (ps)        -60                      0 (removed)
flat hold from any input at FF (ps)          +7.0                     +7.0
setup at SS, hold at FF, flow (ps)           +16.7, +6.6              +93.8, +2.0
setup at SS, hold at FF, sign-off (ps)       not run                  +94.0, +1.5
===========================================  =======================  =======================

Release 1.1's top had 669 hold buffers (5.05%). The top's worst setup path
no longer starts at ``sysref``. It runs inside ``u_release_ctrl``'s
accumulator at +94.0 ps, and ``sysref`` has +146.7 ps flat. The worst hold
at sign-off is +1.5 ps at the write data of ``u_deskew0``'s SRAM, which rests
on the SRAM's typical-only model and is an estimate. The flat worst hold from
an input stays at the AXI write data, against its ``cfg_clk`` budget.

The steps on the way, each routed and checked the same way:

======================================================  ========  ========  ============
Step                                                    Skew ps   Cross ps  Hold buffers
======================================================  ========  ========  ============
unchanged flow                                          42.3      59.8      810
delay cells only, placement estimate, zero-slew value   43.1      30.1      741
extraction-rule estimate, table by slew                 41.2      22.4      765
leaf buffer retyped as well                             31.1      18.2      756
earliest input delay 0                                  33.1      18.5      694
``cfg_clk`` delay cells tuned (the commits)             33.4      14.6      668
======================================================  ========  ========  ============

With delay cells alone the smallest step was about 20 ps, so lane 1 went
from 15.3 ps early to 6.0 ps late on placement wires and ended 25.3 ps late
after routing. Retyping the leaf buffer gives steps of a few picoseconds.

The lane's timing views are still written one corner a session. Each of the
``6_views_SS``, ``6_views_TT`` and ``6_views_FF`` logs reads the 15 cell
libraries of its own corner and no other (lines in ``tools/README.rst``,
section "Timing views"), and the first value of ``lane_valid``'s clock to
output is 314.0, 229.1 and 181.4 ps in the SS, TT and FF views.

Not run or still open
---------------------

- After routing the lanes still come 1.1 to 8.1 ps after the top's registers,
  which is what the extraction-rule estimate leaves. The skew is then the
  lanes' own 26.5 ps spread plus that margin.
- Release 1.2's lane was not rebuilt, so the fix was not measured against
  its 94.7 ps. The lane here is that of commit ``5aa037f``.
- The first build with retyped leaf buffers stopped in the tree stage,
  because a leaf buffer that the stage had already marked as not to be
  touched could not be swapped again. The marks are now set once a pin is
  balanced.
- Only the slack and electrical checks of sign-off were run, on the after
  layout alone. No whole sign-off, bench or hand-off was run, and the lane
  was not signed off.
- At SS, flat timing reads the ``core_clk`` inputs' hold 1.3 to 1.4 ps below
  the top alone, with at least 27.7 ps left.
- The top's own hold at ``scan_in[1]`` is +2.2 ps at FF in sign-off's
  ``shift`` mode (+2.0 ps in the flow), against the routing margin of 11 ps
  on global routes. Flat timing reads it at +9.2 ps.
- The specification's clocking section still says that the top's sinks are
  balanced to the lanes' insertion from their timing views, and the
  release's documents keep release 1.2's clock figures.
