Closure at the 53% lane outline
===============================

The specification holds the lane to 53% utilization and the locked limits now
bound both dies: ``jrx_lane`` at 12,900 um2 and ``gazelle_jrx`` at 74,600 um2.
The clean rebuild of ``a14c5ab`` had a lane die of 13,174 um2 at 51.6% and a top
die of 75,769 um2, and missed the deskew gate offset by 27.6 ps. This record
covers the new outline, the offsets, the stage rules, the hold paths and every
fault that the new outline brought, in the order in which they were found. The
builds named below were made in the working checkout at 8 threads, each from
the commit named with it plus the change that the row describes. Figures that
pass through the SRAMs rest on their typical-only model and are estimates.

Outline
-------

The lane's core was sized from the synthesized cell area with a 20% growth
guess. It is now sized from what the routed lane of the frozen RTL holds, as
the utilization check counts it: 5,350.6 um2 of cells, 54.9 um2 of taps and
1,123.6 um2 of SRAMs, 6,529.1 um2 in all, in the clean rebuild of ``a14c5ab``.
At 53% and 2:1 this gives a core of 156.98 x 78.57 um and, with the 1.08 um
margin, a die of 159.14 x 80.73 um (12,847 um2). The top follows the lane's
LEF with its channels, west column and east strip unchanged: its core is
210.17 x 347.22 um and its die 212.33 x 349.38 um (74,183 um2).

The utilization check accepted 42% to 53%, so the old outline passed it. It
now accepts 52% to 54% on the routed layout, and the floorplan check keeps the
wider range for the placed design, which lies below the routed figure before
the tree and repair. On the routed lane of the old outline the check fails::

   jrx_lane: cells 5350.6 um2, taps 54.9 um2, macros 1123.6 um2, core 12653.8 um2
   FAIL: jrx_lane utilization: 51.6% is outside 52% to 54%

On the new outline the routed lane holds 5,354.6 um2 of cells and 50.3 um2 of
taps in a core of 12,333.8 um2, 52.9%.

Scheduled offsets
-----------------

The deskew gates were hung on the tree with placement estimates, and their
routed arrival was only measured afterwards. Each build moved them: 114.8 ps
in the working build of ``8e77c8f``, 137.6 ps in the clean one, against 110 ps
planned. The flow's own measure on the routed layout agreed with the clock
check to 0.2 ps (114.3 against 114.5 ps in the first build of the new outline),
so the fault lay in the estimates and not in the check.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Deskew gate offset, flow at global route / routed
     - Clock check
     - Lane hold at FF, sign-off
   * - ``fdf8d91``
     - new outline, gates hung at the tree only
     - 119.3 / 114.3 ps
     - 114.5 ps
     - not run
   * - ``fdf8d91``
     - trim of each gate at global route
     - 111.1 / 105.5 ps
     - not run
     - +1.6 ps
   * - ``162f3de``
     - trim of the offset's mean at global route
     - 114.6 / 108.9 ps
     - 109.1 ps
     - +9.5 ps
   * - ``fec1f04``
     - power straps 10 um apart
     - 105.0 / 94.2 ps
     - not run
     - not run
   * - ``d8f4076``
     - second trim round, and threshold-voltage swaps on the routed layout
     - 105.0 / 106.2 ps
     - 106.4 ps
     - +9.5 ps

Trimming each gate on its own brought the early gates nearer the plan, but two
lane gates then clocked their SRAMs later, and the SRAM write-data hold at FF
fell from +9.1 ps to +1.6 ps in sign-off (``group_data[8]`` into bank 0's
``wdata_in[8]``). The clock check judges the mean arrival of an offset's gates,
so the trim now acts only while that mean misses the plan by more than a third
of the tolerance. The lane's gates, 3.8 ps off, are then left alone and the
hold is back at +9.5 ps. This is the hold path fixed at its cause.

With the denser power straps the tree came out differently and the trim at
global route added seven delay cells. Their wires were not yet routed when it
measured them, and the routed offset came out 15.8 ps short. A second trim
round now measures the first round's cells once they have global routes, and a
stage after detailed routing extracts the layout and swaps the threshold
voltage of the offset's delay cells, which changes no wire, one swap at a time
while the mean misses by more than 5 ps. Four swaps brought the offset from
94.2 to 106.2 ps::

   skew offset deskew_gates tuned: 4 swaps among 8 delay cells, mean miss 15.8 ps before, 3.8 ps after

Every offset of both levels, as the clock check measures it flat across both
levels at SS, before and after:

.. list-table::
   :header-rows: 1

   * - Offset
     - Level
     - Planned
     - Routed, clean rebuild of ``a14c5ab``
     - Routed, release run of ``0e5d598``
   * - ``deskew_gates``
     - ``gazelle_jrx``
     - 110 ps early
     - 137.6 ps (+27.6 ps)
     - 106.4 ps (-3.6 ps)
   * - ``symbol_buffer_gates``
     - ``jrx_lane``, each copy
     - 60 ps early
     - 67.3 ps (+7.3 ps)
     - 63.2 ps (+3.2 ps)

Rebuild by content
------------------

Every layout stage, view and synthesis now depends on a stamp that holds a
digest of each file it reads (netlist, constraints, scripts, settings, hooks,
the lane's views) and of its settings (tool versions, threads, corners). The
stamp is rewritten only when one of them changes, and the stage reruns only
then. A changed file date alone reruns nothing, and a stage built from other
inputs is never reused.

The working checkout was built incrementally through every change of this
record, each ``make`` rerunning only the stages whose inputs had changed. A
clean clone of commit ``edc82b1`` was then built from an empty folder with
``make handoff``. Both builds give the same files, compared by SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - ``jrx_lane``
     - ``gazelle_jrx``
   * - synthesized netlist
     - same
     - same
   * - routed DEF, netlist and SPEF
     - same
     - same
   * - SS timing view
     - same
     - not built in the working checkout
   * - GDS
     - differs
     - differs

The GDS files differ only in the time stamp that the merge writes into them.
The final reports of both levels, with cell counts, worst slacks and clock
arrivals, are identical, and so are the offsets that the clock check measures
(-3.6 ps at the top and +3.2 ps in each lane). The clone was then moved to
commit ``0e5d598``, which changed only ``runs/signoff.csv`` and the mutant
proof rules, and ``make signoff`` reran no stage::

   build/handoff/manifest.csv: 23 files from 0e5d598c47da

Hold
----

The top's worst hold paths at FF are the AXI inputs (``axi_wdata[8]``, +3.5 ps
in sign-off of the build with 5 ps of margin on global routes). The input
budget counts from the early arrival at the register at the mean ``cfg_clk``
arrival, and the capturing register is clocked 26 ps later on the derated
insertion, so the input path must carry that delay itself. Detailed routing
took 4.4 ps of the 5 ps that repair on global routes had left, and the top now
keeps 10 ps there. This is a buffering fix, and the record of the worst paths
gives the cause of each of the five worst paths per level.

Faults that the new outline brought
-----------------------------------

Scan enable
   At the new outline repair drove part of the lane's ``scan_en`` tree through
   clock inverters, which the floorplan check did not follow, and CI failed
   with ``FLOORPLAN FAIL 95 scan flops are not enabled by scan_en``. The check
   now follows clock inverters, passes on that placement and still fails a flop
   behind a single clock inverter (run record "Layout checks").

Static drop
   The sign-off configuration had fed the top over its whole M9 straps and
   taken each SRAM's power from its typical-only view, so neither the bumps nor
   the 3 mW per SRAM of the plan were in its figure. With bumps 50 um apart for
   each rail and 3 mW added to each SRAM's view, the top failed::

      fail drop/VDD: 3.4143 % (at most 2.25), 23.9 mV at u_deskew0.u_sram.u_macro (206.812, 307.872)
      fail drop/VSS: 2.8887 % (at most 2.25), 20.2 mV at u_deskew0.u_sram.u_macro (206.812, 307.488)

   The drop sat at the deskew SRAMs in the east strip, where the top's own
   logic and SRAMs draw most of its power. Three changes were made and judged
   in turn:

   .. list-table::
      :header-rows: 1

      * - Change
        - VDD
        - VSS
      * - bumps, SRAMs at 7.3 mW (view and 3 mW), M8 and M9 25 um apart
        - 3.41%
        - 2.89%
      * - M5 straps of its own over each deskew SRAM
        - 3.11%
        - 2.63%
      * - M8 and M9 10 um apart, each pad on every strap of its rail beneath
          it, each SRAM at no less than 3 mW
        - 1.32%
        - 0.87%
      * - the same with each lane's 30.1 mW
        - 1.52%
        - 1.13%

   The deskew SRAMs draw 4.3 mW each in their view at the workload, more than
   the plan's 3 mW, and are left at that. The symbol-buffer SRAMs draw about
   1.6 mW and are given 1.4 mW more, which keeps the lane at 0.38% and 0.65%
   or less of its 0.75%.
