First lane placement
====================

The lane was placed from its first full synthesis (30,129 cells, 4,725
registers, 4,181 um2 of standard cells and four SRAMs of 280.9 um2 each) with
``constraints/jrx_lane.sdc`` in its layout mode. The run was made with ``make
place-jrx_lane timing-jrx_lane check-floorplan-jrx_lane views-jrx_lane``.

Floorplan
---------

The core is sized from the netlist. The synthesized cell area is grown by a
fifth for scan, the clock tree and repair, the SRAM area is added, and the sum
is divided by the 53% utilization that the routed lane must reach. At an aspect
ratio of 2:1 this gives a core of 152.23 x 76.14 um and a die of 154.39 x 78.30
um, against the first estimate of 140 x 70 um. After detailed placement the
cells, taps and SRAMs fill 50.4% of the core, which leaves 2.6 points for the
clock tree, hold buffers and the repair after it.

The four SRAMs stand against the north edge of the core in two back-to-back
pairs (R0 and MY), so the outer pin edges face the logic west and east of them
and the two inner pin edges share a 20 um channel. Each SRAM has a 2 um
keep-out, so the rows in that channel are 16 um wide and get taps.

.. code-block:: text

   netlist: cells 4181.0 um2, macros 1123.6 um2
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 154.386 78.300 ) um
   scan: 4713 flops swapped, 6 kept out of the chains
   floorplan: utilization 50.4% (cells 4715 um2, macros 1124 um2, core 11590 um2)
   FLOORPLAN PASS jrx_lane

The six flops kept out are the plain stages of the three reset synchronizers.
The first run left the chains unstitched, with each scan input tied to its own
flop's output. The second stitched them by location after global placement,
4,120 flops on ``core_clk`` from ``scan_in[0]`` to ``scan_out[0]`` and 593 on
``rx_clk`` from ``scan_in[1]`` to ``scan_out[1]``, each port with a buffer of its
own, and the floorplan check traced both chains end to end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Unstitched
     - Stitched
   * - ``core_clk`` setup WNS (ps)
     - +43.2
     - +42.0
   * - ``core_clk`` setup TNS (ps)
     - 0
     - 0
   * - ``rx_clk`` setup WNS (ps)
     - +758.8
     - +758.8
   * - Hold WNS, ideal clocks (ps)
     - +6.9
     - +11.1
   * - Cell and macro area (um2)
     - 5,839
     - 5,842

Global routing of the placed lane on M2 to M5 found no overflow, and the
design checks of global placement passed. The lane meets the setup target on
both clocks at placement, and stitching cost 1.2 ps.

Paths within 60 ps of failing in the stitched run, by unit, for the RTL owners:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Worst path
   * - ``u_sh_search``
     - +42.0
     - ``state[1]`` to ``expected_end[0]``, 24 cells deep
   * - ``u_rs_decoder.u_chien_forney``
     - +48.8
     - ``inverse_power[1][3][5]`` to ``inverse_power[2][3][3]`` (2 endpoints)

The lane's ``scan_en`` reaches its farthest scan enable after 659 ps, through a
string of six buffers that repair laid along the net. It meets the layout mode's
budget inside the lane, but its view then asks the top for 733 ps of setup at
that pin (see :doc:`top_first_placement`).

Not checked
-----------

Hold is read with ideal clocks and means little before the clock tree. The
tap distance rule and the constraints' own limits were not run through the
early sign-off, whose configuration for the lane did not exist yet. Chains were
traced for connection only, not shifted in simulation.
