Clock gating of register banks
==============================

In release 1.1 the lane's 6,054 flops drew 9.4 mW and its clock tree 4.5 mW of
17.9 mW without the SRAMs, mostly in the flops' clock pins, and the only clock
gates were the RTL's SRAM port gates. Synthesis now turns the enables of
register sets into ``ICGx1_ASAP7_75t_R`` gates, and the scan stage of the
layout flow ties each gate's test enable to ``scan_en`` so that every gated
flop shifts.

The runs below used the files as they stand at commit ``0b9902d``:
``make synth-jrx_lane``, ``make synth-gazelle_jrx`` (on release 1.1's views of
the lane), ``make place-jrx_lane PNR_THREADS=4`` and ``make
place-gazelle_jrx PNR_THREADS=4``, the equivalence targets and the scan
and reset simulations. Power was not measured, because that needs a routed
lane with its clock tree.

Bank width
----------

The gate's cost was set against a flop's clock power with OpenSTA on the
typical library (0.7 V) at 1.125 GHz with a 20 ps clock slew.

.. list-table::
   :header-rows: 1

   * - Cell
     - Clock pin load (fF)
     - Internal power (uW)
     - Clock pin charge (uW)
   * - ``SDFHx1`` on an open clock
     - 0.48
     - 0.95 to 1.53
     - 0.26
   * - ``SDFHx1`` behind a closed gate
     - 0.48
     - 0.11
     - 0
   * - ``ICGx1``, closed
     - 2.19
     - 0.89
     - 1.21
   * - ``ICGx1``, open with 16 flops
     - 2.19
     - 1.11
     - 1.21

A closed gate thus saves about 1.1 uW for each flop behind it and costs about
2.1 uW itself. A set of 8 bits pays for its gate while the enable is open in
fewer than about three cycles in four, and a set of 4 only in fewer than one
in two. From 8 bits on, the gate also loads the tree's leaves less than its
flops did (2.19 fF against 3.8 fF). The minimum is therefore 8 bits. In the
lane it leaves out only 7 bits that a minimum of 4 would gate, so a lower
minimum would gain nothing measurable.

The maximum of 16 flops a gate keeps the gated net (7.6 fF of pins and a few
microns of wire) well inside an ``ICGx1``'s reach, so no tree is needed behind a
gate. Without a maximum, synthesis split the sets by the gate's drive into
about 7 flops a gate. Larger gates and sets were tried on the lane with the
same script:

.. list-table::
   :header-rows: 1

   * - Gate, minimum and maximum bits
     - Gates
     - Gated flops
     - Cells
     - Area (um2)
     - Estimate at 888.9 ps
   * - none (release 1.1)
     - 0
     - 0
     - 32,866
     - 5,735.2
     - met, 4 ps spare
   * - ``ICGx1``, 4, none
     - 675
     - 3,845
     - 28,426
     - 5,463.2
     - met, 14 ps spare
   * - ``ICGx1``, 8, none
     - 516
     - 3,838
     - 28,136
     - 5,408.2
     - met, 0 ps spare
   * - ``ICGx1``, 8, 16 (chosen)
     - 276
     - 3,838
     - 27,847
     - 5,341.1
     - met, 0 ps spare
   * - ``ICGx3``, 8, 32
     - 147
     - 3,838
     - 27,702
     - 5,295.1
     - met, 2 ps spare

The chosen setting takes 240 gates, about 0.5 mW, off the 8-bit run. Sets of
32 behind an ``ICGx3`` would save a further 129 gates, but their 15 fF nets
may get a buffer behind each gate from the tree builder, so that choice is
left to the clock tree's own trials. Every ``ICG`` cell of the kit but the
``xp`` and ``x1p`` sizes is allowed by both the synthesis and the layout
dont-use lists.

Gates and gated flops
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Gated flops
     - Gates
     - Cells, release 1.1
     - Cells, gated
   * - ``rs_corrector``
     - 1,582
     - 1,500
     - 122
     - 5,695
     - 2,783
   * - ``rs_key_equation``
     - 1,342
     - 1,204
     - 78
     - 8,827
     - 7,931
   * - ``rs_chien_forney``
     - 1,025
     - 341
     - 22
     - 8,664
     - 8,402
   * - ``rs_syndrome``
     - 630
     - 309
     - 20
     - 3,285
     - 2,972
   * - ``descrambler``
     - 168
     - 161
     - 11
     - 669
     - 483
   * - ``boundary_shifter``
     - 153
     - 130
     - 10
     - 753
     - 595
   * - ``sh_search``
     - 158
     - 126
     - 8
     - 943
     - 745
   * - ``gearbox``
     - 153
     - 40
     - 3
     - 1,062
     - 1,021
   * - ``lane_status``
     - 85
     - 27
     - 2
     - 423
     - 371
   * - ``rx_capture``, ``elastic_fifo``
     - 599
     - 0
     - 0
     - 2,093
     - 2,093
   * - other lane units
     - 159
     - 0
     - 0
     - 452
     - 451
   * - lane
     - 6,054
     - 3,838
     - 276
     - 32,866
     - 27,847
   * - top, ``output_pipe``
     - 428
     - 88
     - 8
     - 1,138
     - 1,054
   * - top
     - 1,494
     - 88
     - 8
     - 5,194
     - 5,122

The counts come from ``python3 scripts/clock_gates.py --netlist
build/LEVEL/1_synth.v --top LEVEL``, which counts a flop as gated when its
clock comes from a gate through buffers or inverters. That listing also shows the
RTL's SRAM gates, eight at each level, under their own instances. The
inferred gates drive sets of 9 to 16 flops, most of 12 or 16.

Three kinds of registers with an enable stay on their multiplexers:

- The elastic FIFO's 512 word bits, whose enable synthesis reports as late or
  untimed. Their words are read across the crossing to
  ``core_clk``, which the constraints bound with ``set_max_delay``, and an
  enable on an excepted path is not gated.
- Registers whose synchronous reset comes from a reset synchronizer (322 bits
  in the lane, and all 250 such bits in the top, among them the AXI
  registers). Synthesis takes no enable from behind the synchronizer's
  asynchronous clear, and its gating summary does not count them. A test
  module with 16 bits reset by ``reset_sync`` and 16 without a reset showed
  the same: only the latter were gated, and both were once the reset came
  from two plain flops.
- Seven bits in sets under 8 bits.

Equivalence
-----------

The equivalence job reads each inferred gate as the enable of its flops and
takes the hints that synthesis writes. Each proof below ended with a pass and
an accepted certificate.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - lane, ``1_synth.v``
     - equivalent
     - 34 s with synthesis
   * - lane, ``3_2_place_detail.v`` (as in CI)
     - equivalent
     - 21 s
   * - top, ``1_synth.v``
     - equivalent
     - 13 s

The top's placed netlist is not equivalent, at ``u_lane0.scan_in[0]``. The
stitched chain drives that input of the lane box, which the RTL ties low.
Release 1.1's placed top fails in the same place with its own hints, so this
is not caused by the gates. CI proves only the lane's placed netlist.

Scan
----

The scan stage moved 276 test enables of the lane and 8 of the top from tie
cells onto ``scan_en``. The SRAM gates were on ``scan_en`` already. The design
check after global placement now fails a gate whose test enable does not
reach ``scan_en`` through buffers or inverter pairs. Its first version
accepted buffers only and failed 245 gates, whose enables the timing-driven
placement had rebuffered through inverter pairs. On the placed lane with one
gate's test enable moved to a new tie cell, the check failed with ``test enable
of clock gate u_rs_decoder.u_corrector.clockgate$_1 comes from bad_tie
(TIELOx1_ASAP7_75t_R), not scan_en``. On a floorplan with that pin on the
gate's own enable net, the scan stage stopped with ``test enable of clock gate
u_rs_decoder.u_corrector.clockgate$_1 is driven by
u_rs_decoder.u_corrector._2745_``.

The chains kept their lengths (5,449 and 593 flops in the lane, 255, 255, 255,
252 and 465 top flops in the top's core and ``cfg_clk`` chains). The shift
simulation of the placed netlists passed with 64 bits through every chain:

.. code-block:: text

   jrx_lane: 284 clock gates, each with its test enable on scan_en, 3838 of its own chain flops behind 276 of them
   chain 0: 5449 flops, 3838 behind clock gates, 64 bits after exactly 5449 edges, inverted
   chain 1: 593 flops, 0 behind clock gates, 64 bits after exactly 593 edges, inverted
   PASS: scan shift, 2 chains

   gazelle_jrx: 16 clock gates, each with its test enable on scan_en, 88 of its own chain flops behind 8 of them
   chain 0: 5704 flops, 3860 behind clock gates, 64 bits after exactly 5704 edges
   PASS: scan shift, 9 chains

A copy of the lane's netlist with the test enable of
``u_rs_decoder.u_corrector.clockgate$_1`` tied low failed both the trace
(``clock gate ... has no test enable``) and the simulation (``chain 0: 5449
flops, 3838 behind clock gates, 64 of 64 bits wrong``). With that pin on a tie
cell's net, the trace named the tie cell.

The kit's simulation model of ``ICGx1`` gates the clock correctly without its
specify block. A short bench showed no edges with ``ENA`` and ``SE`` low and
every edge with either high, so no model of our own was needed.

Reset and sign-off checks
-------------------------

``make check-reset`` passed on both synthesized netlists and the RTL (8 lane
and 46 top control outputs known after reset).

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Result
   * - lane ``--only lock,design``
     - PASS, 2 of 2
   * - lane ``--only size``
     - PASS, 27,843 cells
   * - lane ``--early build/jrx_lane/3_2_place_detail.def`` (as in CI)
     - PARTIAL, placement, exceptions, constrained and sdc passed
   * - lane ``--only gatesim -j 4``
     - every bench run passed on ``1_synth.v`` from three random starts and
       from all ones; the final netlist's item failed, for want of a final
       layout
   * - lane ``--early build/jrx_lane/1_synth.v``
     - FAIL, exceptions: the false paths from ``scan_in*`` and to
       ``scan_out*`` match no path; lock, constrained and sdc passed
   * - top ``--early build/gazelle_jrx/1_synth.v`` (as in CI)
     - PARTIAL, lock, exceptions, constrained and sdc passed

The lane's early run on its synthesized netlist fails in the same way on
release 1.1's ``1_synth.v``, because the scan ports are tied until the chains
are stitched. CI runs the lane's early checks on the placed layout, where they
pass.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Detailed placement, SS, ideal clocks
     - Lane, release 1.1
     - Lane, gated
     - Top, release 1.1
     - Top, gated
   * - Worst setup slack (ps)
     - +61.7
     - +81.5
     - +47.1
     - +98.3
   * - Worst hold slack (ps)
     - +18.4
     - +14.0
     - +14.2
     - +14.1
   * - Area (um2)
     - 6,414
     - 5,982
     - 53,616
     - 53,609
   * - Utilization
     - 52%
     - 48%
     - 73%
     - 73%

All 284 gate enables of the placed lane are timed as clock-gating checks, the
worst with 314 ps to spare under ideal clocks. Each inferred gate lies a median
6.7 um (Manhattan) from the centre of its flops, and 90% lie within 14 um,
where a bank spans a median 15.9 um (half perimeter). The top was placed on
release 1.1's views of the lane.

Not run
-------

The clock tree, routing and sign-off's slack, power, gate-level bench and
equivalence of a final netlist were not run, so the power gained and the
enables' slack after the gates' insertion delay are not yet known. The
duties of the gated sets were not measured. The 15 fF nets of 32-bit sets
behind an ``ICGx3`` were not tried in layout.
