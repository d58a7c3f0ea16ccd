First top placement
===================

The top was placed from a netlist of the current RTL made by the project's
synthesis script (``tools/synth.tcl``) in a scratch folder, because the build
tree did not yet hold one. It has 5,164 cells, 1,494 of them registers, and
takes the lanes as blocks timed by the slow view of the first lane placement.
The constraints were ``constraints/gazelle_jrx.sdc`` in its layout mode. The
design checks were set to report instead of stop (``LAYOUT_CHECKS=report``),
for the reasons below.

Floorplan
---------

The outline follows from the lane's abstract (154.39 x 78.30 um). The lanes
are stacked with ``u_lane0`` at the north edge and channels of 8.02 um, which
hold no rows. West of them a column of rows 14.2 um wide is left after the
keep-out, and east of them a strip 34.8 um wide holds each lane's deskew SRAM
against the east edge, its pins facing west into the strip. The core is
205.42 x 337.50 um and the die 207.58 x 339.66 um, against the first estimate
of 200 x 320 um. The floorplan check passed, with 1,482 flops swapped to scan
flops and the six of the two reset synchronizers kept out.

The second run stitched the chains after global placement. Each ``core_clk``
chain of the top takes the flops of the strip beside its lane, north to south,
and runs on into that lane's ``core_clk`` chain, so chains 0 to 3 hold 255, 255,
255 and 252 top flops before the lane's 4,120. Chain 8 holds the 465 flops on
``cfg_clk``. The check traced all five from ``scan_in`` to ``scan_out``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Unstitched
     - Stitched
   * - ``core_clk`` setup WNS (ps)
     - -38.2
     - -47.9
   * - ``core_clk`` setup TNS (ps)
     - -48.8
     - -79.3
   * - ``core_clk`` WNS of paths not from ``scan_en`` (ps)
     - not read
     - +182.8
   * - ``cfg_clk`` setup WNS (ps)
     - +351.0
     - +354.5
   * - ``rx_clk0`` to ``rx_clk3`` setup WNS (ps)
     - -427.3 to -550.1
     - -414.8 to -548.5
   * - Hold WNS, ideal clocks (ps)
     - +26.6
     - +14.4
   * - Cell and macro area (um2)
     - 50,571
     - 50,581

Every failing path starts at ``scan_en`` and ends at a lane's ``scan_en`` pin.
No other path of the top comes within 60 ps of failing. The worst functional
``core_clk`` path runs from ``u_lane3/sts_lock`` to ``u_deskew3.fill[7]`` with
182.8 ps to spare, and the worst on ``cfg_clk`` from
``u_cfg_bridge.request_seen`` to ``u_axi_regs.state[2]``. The stitched run misses
the target of -44 ps on ``core_clk`` by 3.9 ps, on the ``scan_en`` path alone.

.. code-block:: text

   core_clk   port   u_lane3   1   -47.9  scan_en -> u_lane3/scan_en
   rx_clk3    port   u_lane3   1  -548.5  scan_en -> u_lane3/scan_en
   CHECK FAILED timing: Warning: There are 16 unconstrained endpoints.

Causes
------

In the layout mode ``scan_en`` has an input delay of 0 on ``core_clk``, and the
lane's view asks for about 733 ps of setup at its ``scan_en`` pin, because that
pin reaches 4,713 scan enables through a string of buffers inside the lane.
The buffered wire of some 260 um from the north pin to ``u_lane3`` then misses. The same
pin is also checked against each ``rx_clk``, with which the top has no crossing
constraint, which gives the large rx misses. Both come from timing
``scan_en`` at the functional period, which only the layout mode does.

The 16 unconstrained endpoints are ``scan_out[0]`` to ``scan_out[7]``, which the
layout mode removes by a false path, and the reset pins ``core_rst_n`` and
``rx_rst_n`` of each lane. The lane bounds its reset ports only by
``set_max_delay``, which its timing view does not carry, so the top sees no
check at those pins.

Fixes needed
------------

These belong to the constraints. The layout mode needs an output budget on the
scan outputs in place of the false path, so that they stay constrained once
the chains are stitched, and a bound on ``scan_en`` that does not ask for the
functional period across clocks. The lane's reset ports need an input delay
that its view can carry. The first two were made, and
:doc:`build_netlists_placement` shows the result.

Not checked
-----------

The top was not run from the build tree's own netlist. Chains were traced for
connection only. Hold before the clock tree is indicative only.
