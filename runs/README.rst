Layout runs
===========

Each run below was made with the layout flow in ``flow/`` at 8 threads, from
the netlist and constraints named in its record. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the constraints' derates and uncertainty, on wires
estimated from the placement and with ideal clocks, so hold figures before the
clock tree are indicative only. Slack and area figures that include the SRAMs
rest on their typical-only model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 10 10 10 10 8 10

   * - Run
     - Level
     - Stage reached
     - WNS ``core_clk`` (ps)
     - TNS ``core_clk`` (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lane_first_placement`
     - ``jrx_lane``
     - detailed placement, chains stitched
     - +42.0
     - 0
     - +11.1
     - none
     - not routed
     - 5,842
   * - :doc:`top_first_placement`
     - ``gazelle_jrx``
     - detailed placement, chains stitched
     - -47.9
     - -79.3
     - +14.4
     - none
     - not routed
     - 50,581
   * - :doc:`build_netlists_placement`, lane
     - ``jrx_lane``
     - detailed placement, chains stitched
     - +83.1
     - 0
     - +18.3
     - none
     - not routed
     - 5,706
   * - :doc:`build_netlists_placement`, top
     - ``gazelle_jrx``
     - detailed placement, chains stitched
     - +44.2
     - 0
     - +14.4
     - none
     - not routed
     - 49,454
   * - :doc:`open_placer_run`
     - ``jrx_lane``
     - detailed placement, chains stitched
     - +8.3
     - 0
     - +19.0
     - none
     - not routed
     - 5,725
   * - :doc:`layout_checks`
     - ``jrx_lane``
     - global placement, stopped by the checks
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not placed

   * - :doc:`lane_routed`, first run, ``46c24a7``
     - ``jrx_lane``
     - routed, GDS, whole sign-off
     - +105.1
     - 0
     - +13.1
     - none
     - 0
     - 6,547
   * - :doc:`lane_routed`, second run, ``237a581``
     - ``jrx_lane``
     - routed, GDS, whole sign-off
     - +71.8
     - 0
     - +3.3
     - none
     - 0
     - 6,537
   * - :doc:`lane_routed`, third run, ``c471af3``
     - ``jrx_lane``
     - routed, GDS, whole sign-off, open
     - +71.8
     - 0
     - +3.3
     - none
     - 0
     - 6,537
   * - :doc:`top_routed`, ``840e4d1``
     - ``gazelle_jrx``
     - routed, GDS, whole sign-off
     - +91.6
     - 0
     - +0.1
     - none
     - 0
     - 55,034
   * - :doc:`top_routed`, second run, ``c471af3``
     - ``gazelle_jrx``
     - routed, GDS, whole sign-off, open
     - +91.6
     - 0
     - +0.1
     - none
     - 0
     - 55,034
   * - :doc:`signoff_closure`, lane, ``d7b41de``
     - ``jrx_lane``
     - routed, GDS, whole sign-off, pass
     - +68.4
     - 0
     - +12.2
     - none
     - 0
     - 6,529
   * - :doc:`signoff_closure`, top, ``d7b41de``
     - ``gazelle_jrx``
     - routed, GDS, whole sign-off, pass
     - +99.7
     - 0
     - +4.2
     - none
     - 0
     - 55,012
   * - :doc:`make_signoff`, lane, ``a14c5ab``
     - ``jrx_lane``
     - clean rebuild, whole sign-off, pass
     - +68.4
     - 0
     - +12.2
     - none
     - 0
     - 6,529
   * - :doc:`make_signoff`, top, ``a14c5ab``
     - ``gazelle_jrx``
     - clean rebuild, whole sign-off, pass; offset check open
     - +37.5
     - 0
     - +1.7
     - none
     - 0
     - 55,004
   * - :doc:`outline_closure`, top, ``8d7e567``
     - ``gazelle_jrx``
     - new outline, offsets trimmed, denser power straps; ``--only`` runs
     - +92.4 (flow)
     - 0
     - +4.6 (flow)
     - none
     - 0
     - 53,703
   * - :doc:`release`, lane, ``0e5d598``
     - ``jrx_lane``
     - clean rebuild, whole sign-off, pass
     - +79.1
     - 0
     - +9.5
     - none
     - 0
     - 6,529
   * - :doc:`release`, top, ``0e5d598``
     - ``gazelle_jrx``
     - clean rebuild, whole sign-off, pass
     - +98.2
     - 0
     - +4.7
     - none
     - 0
     - 53,703
   * - :doc:`extraction`, lane, ``d0ec7fe``
     - ``jrx_lane``
     - OpenROAD's extraction, hold margin 7 ps; ``--only slack``, pass
     - +79.1
     - 0
     - +9.5
     - none
     - 0 (router)
     - 6,529
   * - :doc:`extraction`, top, ``d0ec7fe``
     - ``gazelle_jrx``
     - OpenROAD's extraction, synthesized again on the lane's new views, hold
       margin 11 ps; ``--only slack``, pass
     - +44.9
     - 0
     - +4.5
     - none
     - 0 (router)
     - 53,706
   * - :doc:`release_1_1`, lane, ``303cb6c``
     - ``jrx_lane``
     - clean rebuild, whole sign-off, pass
     - +79.1
     - 0
     - +9.5
     - none
     - 0
     - 6,529
   * - :doc:`release_1_1`, top, ``303cb6c``
     - ``gazelle_jrx``
     - clean rebuild, whole sign-off, pass
     - +44.9
     - 0
     - +4.5
     - none
     - 0
     - 53,706
   * - :doc:`clock_gating`, lane, ``0b9902d``
     - ``jrx_lane``
     - detailed placement, chains stitched, inferred clock gates; 4 threads
     - +81.5
     - 0
     - +14.0
     - not routed
     - not routed
     - 5,982
   * - :doc:`clock_gating`, top, ``0b9902d``
     - ``gazelle_jrx``
     - detailed placement on release 1.1's lane views, chains stitched,
       inferred clock gates; 4 threads
     - +98.3
     - 0
     - +14.1
     - not routed
     - not routed
     - 53,609
   * - :doc:`top_review`, top, ``a077e8b``
     - ``gazelle_jrx``
     - setup margin 80 ps and scan input hold budget, rebuilt from synthesis on
       release 1.1's lane; ``--only slack``, pass
     - +115.1
     - 0
     - +4.7
     - none
     - 0 (router)
     - 53,713
   * - :doc:`clock_tree_power`, lane, ``f02c32b``
     - ``jrx_lane``
     - ``BUFx6f`` leaves of 32 flops; routed, ``--only power,slack,electrical,clocks``, pass; 4 threads
     - +69.8
     - 0
     - +5.5
     - one gcell by one track
     - 0 (router)
     - 6,489
   * - :doc:`clock_tree_power`, gated lane, ``5ef4274``
     - ``jrx_lane``
     - inferred clock gates, ``BUFx6f`` leaves of 32 flops; routed, ``--only power,slack,electrical,clocks``,
       pass; 4 threads
     - +67.6
     - 0
     - +4.5
     - not kept
     - 0 (router)
     - 6,138
   * - :doc:`power_recovery`, first run, lane, ``6650a1c``
     - ``jrx_lane``
     - release 1.1 with power recovery after routing; ``--only`` runs, pass
     - +9.5
     - 0
     - +10.4
     - none
     - 0 (router)
     - 6,508
   * - :doc:`power_recovery`, first run, top, ``6650a1c``
     - ``gazelle_jrx``
     - release 1.1 with power recovery after routing, on the release's lane
       views; ``--only`` runs, pass, four ends below the hold margin
     - +9.2
     - 0
     - +5.4
     - none
     - 0 (router)
     - 53,703
   * - :doc:`power_recovery`, lane, ``2ca2dcf``
     - ``jrx_lane``
     - release 1.1 with power recovery after routing; ``--only`` runs, pass
     - +8.2
     - 0
     - +10.8
     - none
     - 0 (router)
     - 6,518
   * - :doc:`power_recovery`, top, ``2ca2dcf``
     - ``gazelle_jrx``
     - release 1.1 with power recovery after routing, on the release's lane
       views; ``--only`` runs, pass
     - +10.7
     - 0
     - +4.5
     - none
     - 0 (router)
     - 53,706
   * - :doc:`release_1_2`, lane, ``31c2044``
     - ``jrx_lane``
     - clean rebuild, whole sign-off, pass
     - +11.1
     - 0
     - +4.1
     - none
     - 0
     - 6,145
   * - :doc:`release_1_2`, top, ``31c2044``
     - ``gazelle_jrx``
     - clean rebuild, whole sign-off, pass
     - +11.3
     - 0
     - +1.3
     - none
     - 0
     - 53,734
   * - :doc:`top_skew`, top before, ``5aa037f``
     - ``gazelle_jrx``
     - unchanged flow on the lane at 53%; routed, project checks; 4 threads
     - +16.7 (flow)
     - 0
     - +6.6 (flow)
     - none
     - 0 (router)
     - 51,265
   * - :doc:`top_skew`, top, ``7d7a609``
     - ``gazelle_jrx``
     - lane pins balanced on the lanes' measured insertion, no early hold
       budget; routed, ``--only slack,electrical``, pass; 4 threads
     - +94.0
     - 0
     - +1.5
     - none
     - 0 (router)
     - 51,251
   * - :doc:`power_recovery`, setup keep of 44 ps, lane, ``5aa037f``
     - ``jrx_lane``
     - 53% outline, power recovery again at keeps of 10 to 70 ps; ``--only power``; 4 threads
     - +41.7 (flow)
     - 0
     - +4.3 (flow)
     - none
     - 0 (router)
     - 6,155
   * - :doc:`key_equation_offset`, launch offset, lane, ``517cba3``
     - ``jrx_lane``
     - key-equation launch 40 ps early; ``--only slack,electrical,power``, pass; 4 threads; taken out
     - +45.1
     - 0
     - +4.9
     - none
     - 9 (router)
     - 6,170
   * - :doc:`key_equation_offset`, launch offset, top, ``517cba3``
     - ``gazelle_jrx``
     - on the lane views of the launch offset, for ``make check-clocks``, pass; 4 threads
     - +19.3 (flow)
     - 0
     - +8.6 (flow)
     - none
     - 0 (router)
     - 51,264
   * - :doc:`key_equation_offset`, lane, ``5a7d48e``
     - ``jrx_lane``
     - setup keep of 44 ps, no launch offset; ``--only slack,electrical,power``, pass; 4 threads
     - +42.9
     - 0
     - +4.3
     - none
     - 0 (router)
     - 6,155
   * - :doc:`key_equation_offset`, top, ``5a7d48e``
     - ``gazelle_jrx``
     - on the lane views of ``5a7d48e``, for ``make check-clocks``, pass; 4 threads
     - +12.9 (flow)
     - 0
     - -1.2 (flow)
     - none
     - 0 (router)
     - 51,257
   * - :doc:`spare_cells`, lane, ``cd96eac``
     - ``jrx_lane``
     - spare cells, outline at 53%; routed, ``--only slack,electrical``, pass; 4 threads
     - +10.4
     - 0
     - +6.5
     - not kept
     - 0 (router)
     - 6,215
   * - :doc:`spare_cells`, top, ``cd96eac``
     - ``gazelle_jrx``
     - spare cells, on this run's lane views; routed, ``--only slack,electrical``, pass; 4 threads
     - +6.3
     - 0
     - +7.7
     - not kept
     - 0 (router)
     - 51,276
   * - :doc:`release_1_3`, lane, ``0764d02``
     - ``jrx_lane``
     - integrated build at 8 threads, whole sign-off with ``--record``, pass
     - +44.6
     - 0
     - +5.5
     - none
     - 0
     - 6,221
   * - :doc:`release_1_3`, top, ``0764d02``
     - ``gazelle_jrx``
     - integrated build at 8 threads, whole sign-off with ``--record``, pass
     - +91.2
     - 0
     - +6.3
     - none
     - 0
     - 51,271
   * - :doc:`release_1_3`, lane, ``90d0e9f``
     - ``jrx_lane``
     - clean rebuild, whole sign-off, pass
     - +44.6
     - 0
     - +5.5
     - none
     - 0
     - 6,221
   * - :doc:`release_1_3`, top, ``90d0e9f``
     - ``gazelle_jrx``
     - clean rebuild, whole sign-off, pass
     - +91.2
     - 0
     - +6.3
     - none
     - 0
     - 51,271
   * - :doc:`release_1_4`, lane, ``bb3bcd1``
     - ``jrx_lane``
     - release 1.3 rebuilt, metal-only patch, whole sign-off with frozen check, pass
     - +44.6
     - 0
     - +5.5
     - none
     - 0
     - 6,221
   * - :doc:`release_1_4`, top, ``bb3bcd1``
     - ``gazelle_jrx``
     - release 1.3 rebuilt, metal-only patch, whole sign-off with frozen check, pass
     - +91.2
     - 0
     - +6.3
     - none
     - 0
     - 51,271
   * - :doc:`release_1_5`, lane, ``be7612f``
     - ``jrx_lane``
     - built from the RTL, whole sign-off, pass
     - +43.7
     - 0
     - +1.4
     - none
     - 0
     - 6,217
   * - :doc:`release_1_5`, top, ``be7612f``
     - ``gazelle_jrx``
     - built from the RTL, whole sign-off, pass
     - +82.8
     - 0
     - +3.0
     - none
     - 0
     - 51,276
   * - :doc:`sram_margin`, lane, ``2de868d``
     - ``jrx_lane``
     - final, 2 threads, baseline netlist, sign-off timing only (slack pass, electrical fails on ``core_rst_n``)
     - +44.5
     - 0
     - +9.3
     - not read
     - 3
     - 6,173
   * - :doc:`sram_margin`, top, ``2de868d``
     - ``gazelle_jrx``
     - final, 2 threads, sign-off timing only, pass
     - +61.1
     - 0
     - +0.4
     - not read
     - 0
     - 51,291
   * - :doc:`phy_hold`, lane
     - ``jrx_lane``
     - final layout at 4 threads, sign-off slack, clocks, electrical and power
     - +44.2
     - 0
     - +4.3
     - none
     - 0
     - 6,192
   * - :doc:`phy_hold`, top
     - ``gazelle_jrx``
     - final layout at 4 threads on that lane, sign-off slack, clocks and electrical
     - +92.0
     - 0
     - +7.7
     - none
     - 0
     - 51,249
   * - :doc:`scan_chains`, lane, ``811897b``
     - ``jrx_lane``
     - final, sign-off timing and logic, electrical fails on ``core_rst_n``
     - +45.1
     - 0
     - +8.5
     - none
     - 0
     - 6,225
   * - :doc:`scan_chains`, top, ``811897b``
     - ``gazelle_jrx``
     - final, sign-off timing, structure, crossings and equivalence, pass
     - +91.7
     - 0
     - +5.8
     - none
     - 0
     - 51,277
   * - :doc:`static_drop`, top
     - ``gazelle_jrx``
     - rebuilt from the grid at 3 threads on a stand-in lane, sign-off slack, clocks, electrical, power and ir, pass
     - +90.2
     - 0
     - +2.7
     - none
     - 0
     - 51,262
   * - :doc:`static_drop`, top, 8 threads
     - ``gazelle_jrx``
     - both levels rebuilt with the grid change, sign-off slack, clocks, power and ir, pass
     - +91.0
     - 0
     - +5.3
     - none
     - 0
     - 51,276
   * - :doc:`release_1_6`, lane, ``fce7674``
     - ``jrx_lane``
     - built from the RTL, whole sign-off, pass
     - +43.7
     - 0
     - +1.4
     - none
     - 0
     - 6,217
   * - :doc:`release_1_6`, top, ``fce7674``
     - ``gazelle_jrx``
     - built from the RTL, whole sign-off, pass
     - +91.5
     - 0
     - +2.2
     - none
     - 0
     - 51,277

Routed runs give sign-off's slack, extracted at SS for setup and FF for hold.
Area is that of all cells and macros in the core, taps and buffers included,
and at the top it contains the four lanes as blocks. The placed pictures are
``jrx_lane_placed.png`` and ``gazelle_jrx_placed.png``, the routed ones
``jrx_lane_routed.png`` and ``gazelle_jrx_routed.png``. The sign-off verdicts
and failing items of the last whole runs are in ``jrx_lane_signoff.txt`` and
``gazelle_jrx_signoff.txt``, and ``signoff.csv`` holds their recorded figures.

The hand-off views of both levels, their manifest and their read-back are
recorded in :doc:`handoff`. How release 1.4's change was patched into release
1.3's layouts in metal alone is recorded in :doc:`eco_1_4`.

How the top's static drop was traced to the deskew SRAMs' feed and brought to
1.19% on VDD and 1.00% on VSS in the release layouts is recorded in :doc:`static_drop`, with drop maps of the top
before and after in ``gazelle_jrx_drop_before.png`` and
``gazelle_jrx_drop_after.png``. The tests that release 1.5 changed or added
are listed with their reasons in :doc:`tests_1_5`, and the top's scan chains
of release 1.5 are drawn in ``gazelle_jrx_scan.png``. Release 1.6's test
changes are listed in :doc:`tests_1_6`, and the runs that held the documents'
statements against the design in :doc:`document_figures`.

Where the power of release 1.1 goes, by unit, group and enable, the power
target of release 1.2 and release 1.2 against release 1.1 are recorded in
:doc:`power`.
