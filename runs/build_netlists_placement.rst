Placement of the build netlists
===============================

Both levels were placed from the netlists that synthesis wrote into the build
tree, with the constraints as revised after :doc:`top_first_placement`. The
lane netlist has 29,153 cells (4,047 um2 of standard cells) and the top 5,198
cells (755 um2) beside its four lanes and four deskew SRAMs. The run was made
with ``make views-jrx_lane timing-jrx_lane timing-gazelle_jrx
check-floorplan-jrx_lane check-floorplan-gazelle_jrx``, the top with
``LAYOUT_CHECKS=report``.

Floorplan
---------

The lane's core is 150.23 x 75.33 um and its die 152.39 x 77.49 um. After
detailed placement cells, taps and SRAMs fill 50.4% of the core. The top's
core, built around the four lane abstracts, is 203.42 x 334.26 um and its die
205.58 x 336.42 um. Both floorplan checks passed, with every chain traced from
``scan_in`` to ``scan_out`` (4,120 and 593 flops in the lane, and 255, 255, 255,
252 and 465 top flops ahead of the lanes' chains at the top).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, trial netlist and first constraints
     - Top, build netlist and revised constraints
     - Lane, build netlist
   * - ``core_clk`` setup WNS (ps)
     - -47.9
     - +44.2
     - +83.1
   * - ``core_clk`` setup TNS (ps)
     - -79.3
     - 0
     - 0
   * - ``cfg_clk`` setup WNS (ps)
     - +354.5
     - +306.2
     - no clock
   * - ``rx_clk`` setup WNS (ps)
     - -414.8 to -548.5
     - +788.0 to +788.2
     - +756.0
   * - Hold WNS, ideal clocks (ps)
     - +14.4
     - +14.4
     - +18.3
   * - Unconstrained endpoints
     - 16
     - 8
     - 0
   * - Cell and macro area (um2)
     - 50,581
     - 49,454
     - 5,706

The revised layout mode bounds ``scan_en`` by the shift period and gives the
scan outputs a budget, which removed every failing path and the eight
unconstrained scan outputs. Both levels now meet setup on every clock at
placement, with no global route overflow.

Paths within 100 ps of failing, by unit, for the RTL owners:

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - To
     - Paths
     - Slack (ps)
     - Worst path
   * - top
     - ``u_release_ctrl``
     - ``u_release_ctrl``
     - 2
     - +44.2
     - ``pacing_step[0]`` to ``accumulator[15]``
   * - top
     - ``u_core_logic_reset``
     - ``u_output_pipe``
     - 27
     - +64.2
     - ``hold_stage[1]`` to ``out_data[145]``
   * - top
     - ``u_release_ctrl``
     - ``u_deskew2``
     - 3
     - +67.7
     - ``read_enable`` to ``read_pointer[6]``
   * - top
     - ``u_cfg_bridge``
     - ``u_sysref_align``
     - 2
     - +75.0
     - ``release_offset[2]`` to ``offset_before[15]``
   * - top
     - ``u_release_ctrl``
     - ``u_deskew1``
     - 2
     - +86.8
     - ``read_enable`` to ``fill[7]``
   * - top
     - ``u_core_logic_reset``
     - ``u_deskew0``
     - 2
     - +97.5
     - ``hold_stage[1]`` to ``read_pointer[4]``
   * - lane
     - ``u_rs_decoder.u_chien_forney``
     - ``u_rs_decoder.u_chien_forney``
     - 4
     - +83.1
     - ``inverse_power[1][2][6]`` to ``inverse_power[2][2][0]``

The synchronized core reset of the top reaches the 160 output registers and
the deskew pointers with 64 ps to spare, so its fanout is the second path to
watch at the top.

Open
----

The design checks of the top still stop on eight unconstrained endpoints, the
``core_rst_n`` and ``rx_rst_n`` pins of each lane. The lane bounds those ports by
``set_max_delay`` alone, which its timing view does not carry, so the top sees
no check at them. The lane's constraints need an input budget on its reset
ports that the view can carry. The lane passes its own design checks.

The early sign-off of the lane passed its tap rule on the globally placed DEF
(``PASS placement``) and failed on ``sdc`` and ``exceptions`` items of the
constraints and their limits, which this flow does not set. Hold is read with
ideal clocks and is indicative only.
