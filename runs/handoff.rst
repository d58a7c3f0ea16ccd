Hand-off views of both levels
=============================

Chip integration places ``gazelle_jrx`` four times, so the top is handed over
as a block of its own, with the lane's views below it. ``make handoff`` writes
the views of both levels, gathers them in ``build/handoff``, reads each of them
back and then writes ``manifest.csv``. Before this work only the lane had an
abstract and timing models, and the goal copied files without reading them.

================================  =====================  ==========================
Hand-off content                  Before                 After
================================  =====================  ==========================
Abstract (LEF)                    lane                   lane and top
Liberty at SS, TT and FF          lane                   lane and top
SPEF                              one file a level       one file a level and corner
Netlist, GDS, SDC (func, shift)   both levels            both levels
Manifest                          none                   file, level, view, corner,
                                                         mode, size, digest, commit
Read-back                         none                   every view, failing on any
                                                         error or warning
================================  =====================  ==========================

Run
---

The run was made in a clean clone of commit ``681d95f`` with ``make handoff
PNR_THREADS=4`` (4 min 46 s). The routed databases of both levels
(``6_final.odb``, ``.def``, ``.v`` and the extraction) were copied into its
build folder from the build of the working checkout and kept by ``make -o``, so
that the clone wrote the views, the SDC and the GDS from them with the
committed scripts. The stage stamps of that build give the digests of its
inputs. The lane's ``6_final.odb`` begins ``c3bc2287f8b2`` and the top's
``6811e9e5dcbf``. Both were routed with ``flow/apply_skew.tcl`` and
``flow/route_global.tcl``, and the top also with ``flow/kit.tcl``, in versions
that match no commit, so these two databases cannot be rebuilt from the commits
alone. The top was built on the same lane views that the clone wrote, whose
digests agree.

Views
-----

Each Liberty view is written in a session of its own with one corner loaded,
from the level's SDC in layout mode without its ``set_driving_cell`` lines. The
top's session reads the lanes as macros with their LEF and their Liberty view
of the same corner. The router warned in every view session that the model
leaves out exceptions given with ``-through`` or ``-to``, which can only make
the model tighter than the block. The abstract is written with the SS view.

================  ================  ======  ======================================
Level             Outline (um)      Pins    Clock pins
================  ================  ======  ======================================
``jrx_lane``      159.138 x 80.73   177     ``core_clk``, ``rx_clk``
``gazelle_jrx``   212.328 x 349.38  549     ``core_clk``, ``cfg_clk``,
                                            ``rx_clk0`` to ``rx_clk3``
================  ================  ======  ======================================

Parasitics
----------

Sign-off extracts the final layout afresh in each timing session, at SS, TT and
FF, the kit's corners when its configuration names none. It takes the slow
corner with maximum RC and the fast one with minimum RC, and ASAP7 has a single
set of RC rules, so every corner is extracted with the same rules. The
hand-off therefore carries the routed database's own extraction with those
rules (``flow/final.tcl``) once for each of the three corners. The three files
of a level are the same, as their digests show. No extraction of sign-off's
was compared with them.

Constraints
-----------

The SDC of each mode is written from the routed database with the committed
constraints, where every port budget counts from the register nearest the mean
clock arrival. The first run wrote it before the parasitics were read, so that
register was chosen without the extracted wire delays. The read-back of the top's
netlist then gave less hold slack with the written SDC than with the committed
constraints, on the same netlist and SPEF. Commit ``681d95f`` reads the SPEF
first. Only the reference registers of the budgets changed in the SDC.

========================================  ==========  ==========
Top, func, worst hold slack               SS (ps)     FF (ps)
========================================  ==========  ==========
committed constraints                     +18.0       +2.7
SDC written before the SPEF was read      +16.7       +0.7
SDC written after the SPEF (``681d95f``)  +18.0       +2.5
========================================  ==========  ==========

At SS both levels now give the same slack and the same ``check_setup``
report with the written SDC as with the committed constraints, in both modes.
The written SDC keeps the reference registers chosen at SS, while the committed
constraints choose them again at each corner, so at TT and FF the worst slack
moves by up to 0.9 ps (the lane's setup at FF, +245.4 against +246.3 ps).

Manifest
--------

``scripts/handoff_manifest.py`` generated the table below as
``build/handoff/manifest.csv`` in this run. Every file comes from checkout
``681d95f4ad9e``, a clean tree, and the digest is the start of its SHA-256.
A trial on the lane alone, from a clone with uncommitted changes, wrote
``56de67ee9c83-dirty`` in the same column.

==========================  ========================  ========  =============  ==================
File                        View                      Corner    Bytes          SHA-256
                                                      or mode
==========================  ========================  ========  =============  ==================
``gazelle_jrx.gds``         GDS                                 103,655,464    ``94bf4c90bcbb``
``gazelle_jrx.lef``         abstract (LEF)                      90,835         ``8ab5991e251f``
``gazelle_jrx.v``           netlist                             19,072,447     ``f0f9c89831d4``
``gazelle_jrx_FF.lib``      timing model (Liberty)    FF        1,422,797      ``edbb7be0774b``
``gazelle_jrx_FF.spef``     parasitics (SPEF)         FF        9,475,423      ``57d440f352bd``
``gazelle_jrx_SS.lib``      timing model (Liberty)    SS        1,519,929      ``e631951c42c2``
``gazelle_jrx_SS.spef``     parasitics (SPEF)         SS        9,475,423      ``57d440f352bd``
``gazelle_jrx_TT.lib``      timing model (Liberty)    TT        1,465,482      ``06eea7c5c2ad``
``gazelle_jrx_TT.spef``     parasitics (SPEF)         TT        9,475,423      ``57d440f352bd``
``gazelle_jrx_func.sdc``    constraints (SDC)         func      204,286        ``49625b6cc89b``
``gazelle_jrx_shift.sdc``   constraints (SDC)         shift     205,364        ``42938222ce4a``
``jrx_lane.gds``            GDS                                 59,244,744     ``0bb56a7c5c81``
``jrx_lane.lef``            abstract (LEF)                      35,532         ``d3a2caa70353``
``jrx_lane.v``              netlist                             16,395,262     ``52856d539951``
``jrx_lane_FF.lib``         timing model (Liberty)    FF        482,027        ``1ab0705dfaf6``
``jrx_lane_FF.spef``        parasitics (SPEF)         FF        40,569,395     ``ca09d8764f9e``
``jrx_lane_SS.lib``         timing model (Liberty)    SS        472,091        ``a16dd39f1c24``
``jrx_lane_SS.spef``        parasitics (SPEF)         SS        40,569,395     ``ca09d8764f9e``
``jrx_lane_TT.lib``         timing model (Liberty)    TT        484,460        ``24beb01e4cda``
``jrx_lane_TT.spef``        parasitics (SPEF)         TT        40,569,395     ``ca09d8764f9e``
``jrx_lane_func.sdc``       constraints (SDC)         func      78,181         ``4efd3002db4c``
``jrx_lane_shift.sdc``      constraints (SDC)         shift     78,871         ``d48eea729f69``
``skew_schedule.tcl``       skew schedule                       1,013          ``ab53e4eeab0d``
==========================  ========================  ========  =============  ==================

Read-back
---------

``make check-handoff`` reads every view of the folder once more, in sessions of
the layout tool and one of KLayout:

- Each level's LEF and its Liberty views at all three corners are read into an
  empty design with the kit's technology LEF, under a wrapper netlist that
  ``scripts/handoff_wrapper.py`` writes from the hand-off netlist's ports and
  that holds one instance of the block. The pins of the abstract and of each
  model must agree. Every port is timed against each clock whose arcs reach its
  pin, and the clock-to-output delay at FF must be shorter than at SS, which a
  view written with several corners loaded fails.
- Each netlist is linked on the kit's cells and the SRAM, and at the top on the
  lane's LEF and Liberty from the folder, one corner a session, with that
  corner's SPEF and the SDC of one mode. Loading all three corners of the kit
  at once gave warnings where the fast library's arcs of a few cells differ
  from the slow one's, so each corner has its own session, as in sign-off.
- Each GDS must have the level as its only top cell, no empty cell but the
  SRAM, and the outline of its LEF.

``check_setup`` must find no unclocked register, loop or clock conflict, and
the logs must hold no warning or error apart from those listed with their
reasons in ``tools/expected_warnings.txt``. The first run on both levels found
one more warning in every netlist session of the top, where the case analysis
on ``scan_en`` reaches the lanes' model pins. The lanes' models are written
with ``scan_en`` free to serve both modes, so the warning is expected and is
listed. Unconstrained ports and endpoints are not judged here. The committed
constraints leave the same ports and endpoints unconstrained as the written
SDC (at the lane, the two reset ports that only a ``set_max_delay`` bounds and
two scan inputs of synchronizers in ``func``).

The read-back of this run printed::

    jrx_lane: abstract 177 signal pins, 159.138 x 80.73 um
    jrx_lane SS: clock to output up to 342.5 ps (scan_out[1]), setup time up to 1078.2 ps (u_block/scan_en), hold time up to -65.8 ps (u_block/phy_data[14])
    jrx_lane FF: clock to output up to 160.4 ps (scan_out[1]), setup time up to 528.2 ps (u_block/scan_en), hold time up to -30.7 ps (u_block/phy_data[14])
    gazelle_jrx: abstract 549 signal pins, 212.328 x 349.38 um
    gazelle_jrx SS: clock to output up to 686.2 ps (scan_out[7]), setup time up to 1990.6 ps (u_block/scan_en), hold time up to -37.2 ps (u_block/axi_wdata[9])
    gazelle_jrx FF: clock to output up to 333.9 ps (scan_out[7]), setup time up to 963.8 ps (u_block/scan_en), hold time up to -20.8 ps (u_block/axi_wdata[9])
    PASS: jrx_lane GDS
    PASS: gazelle_jrx GDS
    PASS: hand-off read-back
    PASS: hand-off read-back logs: 14 logs without warnings

The top's pins without any arc are ``test_mode`` and exactly the AXI address,
data and strobe bits that the sign-off configuration lists as unread. The
worst slack of each netlist session, on the hand-off SPEF and SDC:

================  =====  ======  ============  ===========
Level             Mode   Corner  Setup (ps)    Hold (ps)
================  =====  ======  ============  ===========
``jrx_lane``      func   SS      +67.1         +35.9
``jrx_lane``      func   TT      +199.3        +21.3
``jrx_lane``      func   FF      +245.4        +9.1
``jrx_lane``      shift  SS      +269.7        +35.9
``gazelle_jrx``   func   SS      +86.2         +18.0
``gazelle_jrx``   func   TT      +240.3        +7.4
``gazelle_jrx``   func   FF      +270.6        +2.5
``gazelle_jrx``   shift  SS      +166.3        +18.0
================  =====  ======  ============  ===========

These figures come from the layout tool on the router's extraction. They are
not sign-off's, which extracts afresh, and sign-off was not run on these
databases.

Bad inputs
----------

The check was run on four damaged copies of this run's folder, with
``HANDOFF`` and ``HANDOFF_CHECK`` pointing at them, and failed on each:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Verdict
   * - ``gazelle_jrx_TT.lib`` cut in half
     - The router stopped on a syntax error in the file:
       ``FAIL: hand-off read-back: .../gazelle_jrx_views.rpt has no PASS or FAIL line``
       and ``FAIL: hand-off read-back logs: 2 warnings or errors in gazelle_jrx_views.log``
   * - ``jrx_lane.lef`` removed
     - ``FAIL: gazelle_jrx func SS: .../jrx_lane.lef is missing``, the same at every
       netlist session of the top, and in the lane's views and GDS
   * - ``jrx_lane.lef`` without its macro
     - The router found no LEF master for ``u_block`` and ``u_lane0``:
       ``FAIL: hand-off read-back logs: 3 warnings or errors in jrx_lane_views.log; 3 warnings or errors in gazelle_jrx_func_SS.log; ...``
   * - ``gazelle_jrx_FF.lib`` a copy of the SS view
     - ``FAIL: hand-off read-back of gazelle_jrx views: clock to output at FF is not below SS``

Not checked
-----------

The views were not compared with sign-off's own reading of the layouts, and no
flat timing or sign-off run was made on these databases. The GDS is read by
KLayout only for its cells and outline, not for its layers, and the LEF pin
shapes are not compared with it. The GDS digests change with every merge,
because the file carries the time it was written.
