Spare cells for metal-only ECOs
===============================

From release 1.3 both levels carry clusters of spare cells, so that a later
release can mend logic by changing metal alone. The global placement stage
creates them (``flow/spare_cells.tcl``) right after ``global_placement``, from
the settings under "spare cells" in ``flow/jrx_lane.tcl`` and
``flow/gazelle_jrx.tcl``. Each cluster is one set of gates and its own
``TIELOx1`` tie cell. Every input of the cluster, the flops' ``CLK``, ``SE``
and ``SI`` included, is on the tie cell's net, and every output is left open.
Spare cells and their tie cells are named ``spare_NN_K`` and ``spare_NN_tie``,
and the tie net ``spare_NN_low``, where ``NN`` is the cluster.

Mix
---

Every spare is an RVT cell of drive 1 or more, because the kit's ``xp`` sizes
are barred and because spares must not add to the SLVT share or to leakage.
The kit has no ``MUX2``, so ``AO22x1`` with one of the spare inverters on the
select serves as a 2:1 multiplexer.

=============================  =========  =======  =================================================================
Cell                           Lane       Top      Why
=============================  =========  =======  =================================================================
``INVx1``                      1          1        inversions, the lane's second most common cell (5,315 in synthesis)
``INVx3``                      1                   a stronger inverter for a longer ECO route in the larger lane
``BUFx4``                      1          1        a repeater or a hold delay on a mended net
``NAND2x1``, ``NOR2x1``        1 each     1 each   any small function, and the AND and OR terms of a fix
``AOI21x1``, ``OAI21x1``       1 each     1 each   an enable or a clear term in one stage
``AOI22x1``                    1          1        a two-term select or compare
``XOR2x2``                     1          1        GF(2^10) additions of the syndrome, key equation, Chien and Forney
                                                   units (2,701 XOR and XNOR cells in the lane), and compares at
                                                   the top; ``XOR2x2`` is narrower than ``XOR2x1`` in this kit
``XNOR2x2``                    1                   GF(2^10) additions with an inverted term
``AO22x1``                     1          1        a 2:1 multiplexer
``SDFHx1``                     3          2        a missed pipeline stage or state bit; scan flops, as the scan
                                                   stage makes the design's registers, so that they can be stitched
``TIELOx1``                    1          1        the cluster's tie cell
=============================  =========  =======  =================================================================

At three flops in fourteen gates the lane's spares hold flops in the share of
its synthesized netlist (21.4% against 6,054 of 27,964 cells, 21.6%).

Placement
---------

Clusters stand on a grid of columns and rows over the core, each at the logic
cell nearest the grid point, so that no part of the core is far from one. More
clusters lie inside the units that a fix most likely touches: that unit's cells
are sorted along the longer side of their spread and cut into equal slices, and
a cluster goes to the cell nearest each slice's centroid. A cluster's cells are
laid from that cell in rows of 4 um and made legal by detailed placement, which
moved them by 0.70 um on average and 3.22 um at most in the lane.

=======================  =====================  =============================================================
Level                    Grid                   Clusters in units
=======================  =====================  =============================================================
``jrx_lane``             5 by 2                 key equation 4, Chien and Forney 4, corrector 2, descrambler 2
``gazelle_jrx``          1 by 2                 AXI registers 1, release control 1, output pipe 1
=======================  =====================  =============================================================

The spare-cell table gives the nearest unit of each spare, which is the unit
that most of the eight nearest cells with a module path belong to. Of the
lane's 308 spare gates, 95 lie nearest the Chien and Forney unit, 85 the key
equation, 56 the corrector, 29 the syndrome, 23 the descrambler, 14 the
gearbox, 5 the lane status and 1 the symbol buffer. Of the top's 55, 22 lie
nearest the output pipe and 11 each the AXI registers, the configuration
bridge and the release control.

Counts and area
---------------

==================================  ==============  ===============
Figure                              ``jrx_lane``    ``gazelle_jrx``
==================================  ==============  ===============
Clusters                            22              5
Spare gates (flops)                 308 (66)        55 (10)
Share of the synthesized cells      1.10%           1.06%
Tie cells                           22              5
Area with the tie cells             52.0 um2        8.8 um2
==================================  ==============  ===============

The lane's outline counts 60 um2 of spares (``routed_area`` in
``flow/jrx_lane.tcl``), and the spares take 52.0 um2 of it.

Keeping them through the flow
-----------------------------

The gates, the tie cells and the tie nets are ``dont_touch``. The flops are
not, because the clock tree builder is known to stop on a ``dont_touch`` flop
(this was not tried here). They are kept by the flow's own rules instead: the scan stitch skips every cell with
the spare prefix, the tree builder never reaches a flop whose clock pin is
tied, and the power recovery leaves registers alone. The repair steps warned
that each tie net holds too many pins and left them as they were. Between
detailed placement and the final DEF, four spare cells moved by up to 0.27 um
in later legalization, and none changed cell or connection.

The spare flops have their clock tied low, and the first placement with spares
stopped at the design check after global placement, on the warning of
unclocked register pins that named only them. The check now takes the spare
flops' ``CLK`` pins out of the constraint warnings and counts them (66 in the
lane and 10 at the top). A warning that names any other pin still fails the
stage.

The check
---------

``make check-spares`` runs ``scripts/spare_cells.py`` on each level's final
DEF, and ``make checks`` includes it. From the level's settings it lists every
planned spare and tie cell, and it fails unless each one is present in its
planned cell and placed, each input pin is on its cluster's tie net, that net
is driven by the cluster's tie cell, is routed and reaches nothing but the
cluster, and each output pin drives nothing. A cell named as a spare that is
not in the plan fails it too. With ``--table`` it also writes the spare-cell
table (name, cell, location, orientation and nearest unit), which
``flow/handoff.mk`` builds into the hand-off as ``LEVEL_spares.csv``, only
when the check passes.

It was seen to fail on two copies of the routed lane's DEF in
``build/spares_demo``. In one, the pin ``( spare_05_3 Y )`` was added to the
net ``_0001_``, in the other the component ``spare_12_4`` and its two pins on
the tie net were deleted. ``make check-spares CHECK_LEVELS=jrx_lane
CHECK_DEF_jrx_lane=FILE`` gave, on each::

   FAIL: jrx_lane spare cells: 1 fault, the first spare_05_3/Y drives net _0001_
   FAIL: jrx_lane spare cells: 1 fault, the first spare_12_4 (NOR2x1_ASAP7_75t_R) is missing

and on the routed DEF of both levels::

   PASS: jrx_lane spare cells present, tied low and unconnected
   PASS: gazelle_jrx spare cells present, tied low and unconnected

After release 1.4's patch
-------------------------

Release 1.4's metal-only patch (run record "Metal-only ECO of release 1.4")
connects one spare, ``spare_01_8`` (AO22x1) at the top, and none in the lane.
The check then reads the patch's record (``--used build/LEVEL/eco/patch.json``,
which make passes where the final layout is a patch): each used spare must
have the pins that the patch names on the nets that it names, its output must
drive a routed net, and its other inputs must stay on the cluster's tie net.
Every other spare keeps the rules above. The table gains a column
``used_by_patch`` with the used spare's connections, and the check prints the
cells left in each cluster that the patch drew from.

It was seen to fail on two copies of the patched top's DEF, one with
``( spare_01_8 Y )`` taken off the net ``eco_0`` and one with
``( spare_02_2 Y )`` added to it::

   FAIL: gazelle_jrx spare cells: 1 fault, the first spare_01_8/Y, used by the patch, is on no net, not on eco_0
   FAIL: gazelle_jrx spare cells: 1 fault, the first spare_02_2/Y drives net eco_0

Without the record, release 1.3's check fails on the patched top, as it
should, starting with ``spare_01_8/A1 is on net u_axi_regs._0181_``. On both
patched layouts it gives::

   PASS: jrx_lane spare cells present, tied low and unconnected
   PASS: gazelle_jrx spare cells present, 1 connected as the patch says, the others tied low and unconnected

================  =====================================================================================
Cluster           Cells left after release 1.4
================  =====================================================================================
``spare_01``      AOI21x1, AOI22x1, BUFx4, INVx1, NAND2x1, NOR2x1, OAI21x1, XOR2x2, 2 SDFHx1 (no AO22x1)
every other       the full mix: 14 cells in each of the lane's 22, 11 in each of the top's other 4
================  =====================================================================================

Other project checks
--------------------

The checks that count flops, chains and cells now keep spares apart and report
their count. None was loosened.

========================================  ==================================================================
Check                                     Change
========================================  ==================================================================
floorplan (``check-floorplan-LEVEL``)     spare flops are counted apart and fail if they join a chain
design check in global placement          spare flops' clock pins leave the constraint warnings, counted
utilization                               spare cells count in the utilization and their area is reported
hold buffer area                          spare cells are left out of the cell area that the share divides
SLVT share                                spare cells are left out of the share and fail unless all are RVT
clock report (``check-clocks``)           spare flops, which have no clock, are left out of the sinks
scan shift (``check-scan``)               a spare flop in a chain fails, and spare flops are counted
hand-off read-back (``check-handoff``)    spare flops' clock pins leave the netlist sessions' warnings, counted
========================================  ==================================================================

Before the change, the floorplan check failed on the placed lane with the
spares::

   FLOORPLAN FAIL 66 scan flops are not enabled by scan_en
   FLOORPLAN FAIL 66 scan flops are in no chain

and with it::

   floorplan: scan flops 6042, plain flops left 0, spare flops 66
   FLOORPLAN PASS jrx_lane

Before their changes, the clock report stopped with an error at the first
spare flop, whose clock pin has no clock, and the first ``make handoff`` with
spares failed its log check in all twelve netlist sessions, on the warning of
66 unclocked register pins in the lane and 10 at the top.

Results
-------

Both levels were built from synthesis with ``make PNR_THREADS=4
route-jrx_lane views-jrx_lane`` and then ``synth-gazelle_jrx
route-gazelle_jrx``, with the files of commit ``cd96eac``, on the lane's
outline of 53% (commit ``5aa037f``), so the figures below differ from release
1.2 by the outline as well as by the spares. Slacks are sign-off's, from ``signoff run signoff/LEVEL.toml --only
slack,electrical``.

========================================  =================  =================  =================  =================
Figure                                    Lane, 1.2          Lane, spares       Top, 1.2           Top, spares
========================================  =================  =================  =================  =================
Spare gates, area                         none               308, 52.0 um2      none               55, 8.8 um2
Setup slack at SS (sign-off)              +11.1 ps           +10.4 ps           +11.3 ps           +6.3 ps
Hold slack at FF (sign-off)               +4.1 ps            +6.5 ps            +1.3 ps            +7.7 ps
Slack and electrical items                all passed         55 of 55 passed    all passed         58 of 58 passed
Utilization (``check-utilization``)       49.8%, failed      53.0%, passed      not judged         not judged
Cell area without spares                  4,970.8 um2        4,990.5 um2        1,063.2 um2        1,046.8 um2
Hold buffers                              105.0 um2, 2.11%   127.8 um2, 2.56%   75.2 um2, 7.07%    61.1 um2, 5.84%
SLVT share                                1.1%               1.1%               1.4%               0.9%
========================================  =================  =================  =================  =================

The lane's utilization, open in release 1.2, now lies inside the
specification's 52% to 54%.

The top's worst setup path is that of release 1.2, from ``sysref`` into
``u_sysref_align``.

These ran on the same layouts and passed:

- ``signoff run signoff/jrx_lane.toml --only
  lvs,drc,equiv,rtl,structure,placement,routing,clocks,constrained``, so the
  lane's routed netlist with its spares is proved equal to the synthesized one
  (``equiv``) and matches the RTL (``rtl``, with 30 of 18,854 compare points in
  the Chien and Forney unit on random cycles), and its GDS passes
  LVS and DRC. Sign-off's DRC ran on 36 of the die's 128 windows, which it
  draws at random, and LVS traced metal to the cells' pins, since the kit has
  no LVS deck.
- ``signoff run signoff/gazelle_jrx.toml --only
  lvs,equiv,rtl,structure,placement,routing,clocks,constrained`` and then
  ``--only drc``, the same at the top, with the lanes traced to their pins.
  DRC ran on 147 of the top's 735 windows. Whether the windows drawn at
  either level hold a spare cluster was not looked at.
- ``signoff run signoff/jrx_lane.toml --early
  build/jrx_lane/3_2_place_detail.def``, as the continuous integration runs it
  (lock, placement, constrained, exceptions, sdc).
- ``make equiv-jrx_lane EQUIV_NETLIST_jrx_lane=build/jrx_lane/3_2_place_detail.v``,
  the continuous integration's equivalence of the placed lane.
- ``make check-flat-timing check-clocks check-utilization check-hold-buffers
  check-slvt check-scan check-spares``, and ``check-floorplan`` on the placed
  lane.
- ``make handoff``, which gathered 25 files with both spare-cell tables and
  read every view back without a warning.

What was not run
----------------

No whole sign-off was run at either level. ``check-reset`` and
``check-latency`` were not run, because they simulate the RTL and the
synthesized netlists, which hold no spares. No
metal-only ECO was tried on the spares, so the reach of a cluster and the
routing room around one are untested. The spares' leakage was not measured,
beyond their being RVT. No layout of the 53% outline without spares was made,
so the table above compares with release 1.2 and mixes the new outline with the
spares. The lane's utilization row in ``signoff/pending`` still stands, though
``check-utilization`` now passes.
