Routed lane and its sign-off
============================

The lane was taken from detailed placement to a routed GDS with ``make
route-jrx_lane views-jrx_lane`` at 8 threads, and ``signoff run
signoff/jrx_lane.toml`` was run whole on the result. The first whole run was
made at commit ``46c24a7`` and the second, with ``--record``, at ``237a581``,
after the hold repair had been changed to mend only the ends that miss and the
route to retry its knots. Slack and power that pass through the
symbol-buffer SRAMs rest on their typical-only model and are estimates.

Clock tree
----------

The tree is built of LVT ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` with clock
wires estimated on M5. The SRAM clock pins are taken off their gates while the
tree is built and joined again afterwards, so that the SRAMs are not clocked
from a macro tree of their own.

The first tree clocked every SRAM 190 ps after the earliest registers and
cost 1,043 hold buffers, most of them at the SRAM inputs, which need 55 ps of
hold once derated. The wrapper's ``ICGx1`` drove the 25 fF clock pin with a
slew of 162 ps and a delay of 81 ps at FF. The gates are now sized to
``ICGx5_ASAP7_75t_SL`` and scheduled 60 ps early (``symbol_buffer_gates`` in
``flow/skew_schedule.tcl``), which brings the SRAM clock pins about 40 ps
ahead of the registers. The hold buffers fell to 658 in the first run and to
522 in the second.

.. code-block:: text

   skew offset symbol_buffer_gates: 8 registers, planned 60 ps early, measured 61.1 ps (balanced sinks 205.2 ps)
   clock core_clk  5461 sinks  arrival min  190.0 mean  205.2 max  222.3 ps  spread  32.1 ps
   clock rx_clk     597 sinks  arrival min   93.3 mean   94.8 max   96.2 ps  spread   2.9 ps

The flow's figures are late arrivals at SS with the 5% derate. Sign-off reads
a mean ``core_clk`` arrival of 189.6 ps at SS, inside the 210 ps that the
lane's share allows before derate, and 24.7 ps of skew.

Routing
-------

Global routing on M2 to M5 found no overflow. Detailed routing left between 3
and 15 violations at the SRAM pin edges, the number depending on the seed
alone. Each sat at a pin that lies in line with one of the SRAM's own M4
supply stripes, 24 nm from the stripe's end, where the router had either
ended an M4 wire against the stripe or dropped a via inside the macro.

.. code-block:: text

   violation type: Short
     srcs: net:u_rs_decoder.u_symbol_buffer._358_ net:VSS
     bbox = (53.8320, 67.1040) - (53.8680, 67.1280) on Layer M4
     3 at ( 53.83 67.06 ) - ( 53.88 67.17 ): pins or wires hemmed in by obstructions or supply wires

Two floorplan changes were tried and withdrawn. Putting each pin column on an
M5 track made every pin reachable from above, but the vias of neighbouring
pins then crowded one M5 track, and the route did not converge within half an
hour. Half a track off left the pairs 8 nm apart, which broke metal spacing
between their obstructions, and still left knots. The route now runs as a
trial for each seed in ``route_seeds``. The nets at its last knots lose their
wires and are routed again, up to three times, before the trial is kept or
taken back. The first seed then closed with no violation.

A constraint that had the lane repair PHY input hold against the edge at its
own pin was also tried, to relieve the top's hold budget. It added 200 hold
buffers at the west edge and made the SRAM knots worse, so it was withdrawn
and the PHY hold stays at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - First run, flow
     - First run, sign-off
     - Second run, flow
     - Second run, sign-off
   * - Setup WNS at SS (ps)
     - +83.1
     - +93.9
     - +105.1
     - +61.0
     - +71.8
   * - Hold WNS at FF (ps)
     - ideal clocks
     - +13.9
     - +13.1
     - +6.2
     - +3.3
   * - Hold buffers, share of cell area
     - none
     - 658, 1.0%
     - not judged
     - 522, 0.8%
     - not judged
   * - SLVT cells
     - not counted
     - 499, 1.4%
     - not judged
     - 433, 1.2%
     - not judged
   * - Cell area (um2)
     - 5,706 with SRAMs
     - 5,368.8
     - 5,368.8
     - 5,358.9
     - 5,358.9
   * - Utilization
     - 50.4%
     - 52%
     - 51.7%
     - 52%
     - 51.7%
   * - Router violations, DRC markers
     - not routed
     - 0
     - 0
     - 0
     - 0
   * - Static IR drop
     - not run
     - not run
     - 0.66%
     - not run
     - 0.66% (limit 0.75%)

Sign-off
--------

Every layout, timing and deck check passed in both runs: placement, macros,
grid, routing, drc, lvs, parasitics, slack, clocks, electrical, corners,
constrained, exceptions, sdc, power and ir. The verdict of the second run was
``SIGNOFF FAIL``, with these checks failing:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 409 s
           fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR 2674 ps: an AXI channel is ready during a cfg reset
   FAIL  equiv        4 of 6 items passed, 162 s
           fail registers: 6042 of 6062 registers' next states differ from the synthesised netlist
           note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
   FAIL  rtl          4 of 6 items passed, 405 s
   FAIL  structure    5 of 6 items passed
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 39503 crossings with no [[crossing]] entry
   SIGNOFF FAIL jrx_lane (not signed off): 23 passed; failed: gatesim, equiv, rtl, structure, crossings

The first run also failed bench, coverage and mutants on the ``axi`` run and
the ``record`` check, which the bench's later revision and the recorded
figures in ``runs/signoff.csv`` cleared. A third whole run at ``c471af3``,
after a further revision of the bench and with the router's own steps moved
into hooks, rebuilt the same layout to the picosecond and gave ``SIGNOFF
OPEN``: gatesim and record now pass, and equiv, rtl, structure and crossings
are open on their rows in ``signoff/pending``. None of the open checks comes from
the layout. The equivalence and structure items come from the scan chains that
the flow stitches, which the configuration does not yet declare, and the
gate-level failures came from an all-ones start in the bench's reset path.

Not checked
-----------

The flow's own clock report reads arrivals at SS only. The scan shift
simulation was not run on this layout. Flat timing across both levels is in
:doc:`top_routed`.
