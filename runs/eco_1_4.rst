Metal-only ECO of release 1.4
=============================

Release 1.4 changes two functions of release 1.3 and makes the change in metal
alone, on release 1.3's routed layouts of both levels. The search now drops
lock after eight header positions in a row without an exact match instead of
four, and the ID register reads 0x4A52_0002, whose low half is the block's
metal revision (specification, section "Change record"). No cell is added,
moved, resized or removed, and no register is needed: the search's miss count
already has three bits.

The figures below are those of the release run of commit ``bb3bcd1``
(``runs/release_1_4.rst``). A working build of the same commit at 8 threads
gave the same patch, the same touched nets and the same figures.

Base
----

``make`` rebuilds release 1.3 before it patches it. ``flow/base.mk`` copies the
tree into ``build/base``, takes release 1.4's change out of the copy by
applying ``eco/release_1_4.patch`` in reverse (the change to the RTL, the
benches and the model, written by ``git diff 90d0e9f``), and runs the copy's
own flow to both levels' GDS at 8 threads, release 1.3's thread count. The
final DEF, final netlist and GDS of both levels are then checked against
``eco/release_1_3.sha256``, the digests of a build of commit ``90d0e9f`` on
this machine, by ``scripts/layout_digest.py``. The GDS is hashed with its
library and structure time stamps cleared, since the writer stamps them with
the time of the run. In the release run all six files were equal::

   build/jrx_lane/6_final.def: equal (75654b152188c367)
   build/jrx_lane/6_final.v: equal (fbdbde800f4d066d)
   build/jrx_lane/jrx_lane.gds: equal (1f5e6b271159059e)
   build/gazelle_jrx/6_final.def: equal (b0012672e470c54a)
   build/gazelle_jrx/6_final.v: equal (c71fc9b0a19a65f8)
   build/gazelle_jrx/gazelle_jrx.gds: equal (5c266b09d0043c08)

Any difference stops the build before the patch. The check was seen to fail
on a copy of the lane's DEF with one coordinate moved by 1 nm and on a copy of
its GDS with one byte changed::

   FAIL: build/jrx_lane/6_final.def differs from the expected digest 75654b152188c367
   FAIL: build/jrx_lane/jrx_lane.gds differs from the expected digest 1f5e6b271159059e

Patch
-----

No tool here computes a functional patch, so ``scripts/eco_patch.py`` derives
it. It reads the base's final netlist and a synthesis of release 1.4's RTL by
the flow's own synthesis script (both netlists keep the RTL's register names),
and simulates both on the same 262,144 random vectors, with register states,
inputs and SRAM outputs free and ``scan_en`` and ``test_mode`` held low.
Half of each bus's vectors take word-level values (zero, all ones or a small
count), so that compares such as ``groups_left == 0`` and ``count == 7`` are
met often enough to be seen. A register's next state counts its clock gates'
enables. The registers whose next state differs are the changed cones:

==========================================  ========  ==========================
Register of the new synthesis               Cells in  Level
                                            its cone
==========================================  ========  ==========================
``u_sh_search.state[1:0]``                  147, 149  ``jrx_lane``
``u_sh_search.count[0]``, ``count[2]``      151, 152  ``jrx_lane``
``u_sh_search.expected_end[5:0]``           177-212   ``jrx_lane``
``u_sh_search.groups_left[3:0]``, ``[7]``   152-206   ``jrx_lane``
``u_sh_search.frame_mark``                  68        ``jrx_lane``
``u_axi_regs.axi_rdata[0]``, ``[1]``        96, 72    ``gazelle_jrx``
==========================================  ========  ==========================

``count[1]`` and ``groups_left[6:4]`` are not among them, because the change
never moves them: from 3 the count goes to 4 instead of 0, and from 7 to 0 in
both releases, and a reload of 135 or 136 groups differs only in the bits
listed.

Each changed cone is then mended at one pin of the base. For every input pin
in the cones, the script finds the values that the pin must take for every
register behind it to match the new synthesis, and looks for the cheapest
source of those values: an existing net, a tie cell, or one spare gate over
existing nets (INV, NAND2, NOR2, XOR2, XNOR2, AOI21, OAI21, or AO22 with its
inputs paired as an OR). A spare is the nearest one of its cell to the gate
that it feeds. The patched netlist is then compared with the new synthesis on
524,288 fresh vectors. The first step of every run is that same comparison on
the unpatched netlist, which finds the 16 and 2 registers above, so the check
is seen to fail there.

===============  ==========================  ===================================  ========================================
Level            Pin                         Change                               Function
===============  ==========================  ===================================  ========================================
``jrx_lane``     ``u_sh_search._0840_/A2``   from ``_0280_`` (``count[2]``) to    the AO221 that blocks the hunt's restart
                 (AO221x1)                   ``_0018_`` (``count[2]``'s ``QN``)   at a count of 3 now blocks it at 7
``gazelle_jrx``  ``u_axi_regs._0568_/D``     from ``_0154_`` (read address 0)     ID bit 0 leaves the read data's OR4
                 (OR4x1)                     to the tie-low net ``net1037``
``gazelle_jrx``  ``u_axi_regs._0634_/A``     from ``_0181_`` to ``eco_0``, the    ID bit 1 joins the read data's OR5,
                 (OR5x1)                     output of spare ``spare_01_8``       qualified as the other address terms
===============  ==========================  ===================================  ========================================

The lane's change needs no spare, since the flop's inverted output already
runs beside the gate. The top uses one spare:

==============  ======  ============  =====================  ========  ==================================
Spare           Cell    Cluster       Joins                  Distance  Inputs
==============  ======  ============  =====================  ========  ==================================
``spare_01_8``  AO22x1  ``spare_01``  ``u_axi_regs._0634_``  5.89 um   A1 and A2 ``_0181_``, B1
                                                                       ``_0154_`` (read address 0), B2
                                                                       ``_0197_`` (read qualifier)
==============  ======  ============  =====================  ========  ==================================

Masks and routing
-----------------

The patch may change M1, V1, M2, V2 and M3. Every cell pin is on M1, the
touched nets are short, and both the moved pins and the spare lie within a few
rows of the nets that they join, so M1 to M3 are enough. V3 and every mask
above it are held. The router moves neighbours and the clock trunks even where
wires are fixed, so ``flow/eco.mk`` routes in a scratch layout in which every
untouched net is special wiring: a net that gains a pin keeps its wiring and
gets a branch from the new pin to its nearest kept pin, a net that loses a pin
loses the wiring on that pin and the dead wire behind it, and a new net is
routed whole, all on M1 to M3. The routed wiring is spliced into the patched
DEF. Dead wire that reaches a held layer is kept as a stub on its net, so that
the held masks stay as they were. The lane's ``_0280_`` keeps 0.97 um of such
wire on M2 to M4.

======================  ===============  ===========  ========  ========  ==============
Net                     Level            Change       Added     Removed   Masks
======================  ===============  ===========  ========  ========  ==============
``u_sh_search._0018_``  ``jrx_lane``     gains a pin  0.95 um   0         M1 V1 M2 V2 M3
``u_sh_search._0280_``  ``jrx_lane``     loses a pin  0         2 vias    M1 V1 M2 V2 M3
``eco_0``               ``gazelle_jrx``  new          5.83 um   0         M1 V1 M2 V2 M3
``net1037``             ``gazelle_jrx``  gains a pin  5.65 um   0         M1 V1 M2 V2 M3
``u_axi_regs._0154_``   ``gazelle_jrx``  both         5.69 um   0.36 um   M1 V1 M2 V2 M3
``u_axi_regs._0181_``   ``gazelle_jrx``  both         12.29 um  7.12 um   M1 V1 M2 V2 M3
``u_axi_regs._0197_``   ``gazelle_jrx``  gains a pin  2.87 um   0         M1 V1 M2 V2 M3
``spare_01_low``        ``gazelle_jrx``  loses four   0         0.72 um   M1 V1 M2
======================  ===============  ===========  ========  ========  ==============

``_0181_`` is routed whole, since only one of its old pins is left and all its
old wire, on M1 to M3, was dead. The stage ends with four checks, each of
which was seen to fail once on a DEF or report made bad by hand: the ECO'd DEF
equals the base but for the touched nets' entries (an untouched net moved by
1 nm failed it), no touched net gains wire above M3 (a branch lifted to M5),
the router leaves no violation (an added short, and a marker in the check of
the spliced layout), and every touched net is one piece of metal with all its
pins and none of its lost ones (a branch via dropped). The router's check of
the spliced layout covers 1 um around each changed net. Sign-off's DRC deck
ran on a draw of 36 of the lane's 128 windows and 147 of the top's 735, and
whether a drawn window holds a patched net was not looked at; its comparison
of the GDS with the database and its routing check cover the whole die. Clock nets held as special wiring keep the LEF's spacing
from new wires, not their non-default rule's. No new wire runs beside one: on
the release run's DEFs, a scratch measurement found the nearest new wire
0.37 um from such a net at the top (``clknet_1_0_0_core_clk``, M3) and
26.9 um in the lane.

Sign-off
--------

Each level's configuration names the rebuilt base's final DEF as the start of
``[frozen]``, keeps ports, clock tree, base layers, pins, pin order and
outline, and lists the held masks under ``layers``, which is what the check
compares: V3 to M5 in the lane, V3 to M9 at the top. Its goals ask for no cell
added, removed, resized or moved. ``equiv`` compares the patched netlist with
release 1.4's synthesis, and ``rtl`` with release 1.4's RTL.

==============================  ==============  ===============
Frozen figure                   ``jrx_lane``    ``gazelle_jrx``
==============================  ==============  ===============
cells added                     0               0
cells removed                   0               0
cells resized                   0               0
cells moved                     0               0
nets rerouted                   2               6
==============================  ==============  ===============

Timing
------

Slack at the level is the base's. Through the patched pins, at SS and FF with
the layouts' own parasitics (``reports/eco_paths.rpt``):

============================  ==========  ==========  ==========  ==========
Pin                           Setup, SS   Hold, SS    Setup, FF   Hold, FF
============================  ==========  ==========  ==========  ==========
``u_sh_search._0840_/A2``     +292.4 ps   +213.1 ps   +576.3 ps   +95.4 ps
``spare_01_8/Y``              +401.0 ps   +201.1 ps   +616.4 ps   +97.6 ps
``u_axi_regs._0568_/D``       tied        tied        tied        tied
============================  ==========  ==========  ==========  ==========

Both moved paths end at registers of their own unit: the lane's at
``expected_end[5]`` (setup) and ``count[0]`` (hold), the top's at
``axi_rdata[1]``.

What the patch did not do
-------------------------

Nothing in the change needed a cell that the spares lack or a route above M3.
The patch's own comparison rests on random vectors, and the proof is
sign-off's: ``equiv`` against the new synthesis and ``rtl`` against the new
RTL.
