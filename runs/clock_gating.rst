Clock gating of register banks
==============================

In release 1.1 the lane's 6,054 flops drew 9.4 mW and its clock tree 4.5 mW of
17.9 mW without the SRAMs, mostly in the flops' clock pins, and the only clock
gates were the RTL's SRAM port gates. Synthesis now turns the enables of
register sets of 8 to 16 bits into ``ICGx1_ASAP7_75t_R`` gates, and the scan
stage ties each gate's test enable to ``scan_en`` so that every gated flop
shifts.

The runs used the files of commit ``0b9902d``: ``make synth-jrx_lane``, ``make
synth-gazelle_jrx`` (on release 1.1's views of the lane), ``make place-jrx_lane
PNR_THREADS=4``, ``make place-gazelle_jrx PNR_THREADS=4``, the equivalence
targets and the scan and reset simulations. Power was not measured, because
that needs a routed lane with its clock tree.

Bank width
----------

OpenSTA's ``report_power`` at TT and 1.125 GHz puts an ``SDFHx1`` at 0.95 to
1.53 uW of internal power and 0.26 uW of charge on its 0.48 fF clock pin on an
open clock, and at 0.11 uW behind a closed gate. An ``ICGx1`` takes 0.89 uW
closed and 1.11 uW open with 16 flops, plus 1.21 uW on its 2.19 fF pin. A
closed gate thus saves about 1.1 uW a flop and costs about 2.1 uW itself. The
minimum is 8 bits, because such a set pays for its gate while open in fewer
than about three cycles in four and loads the leaves less than its flops did
(2.19 fF against 3.8 fF). A minimum of 4 would gate only 7 more bits. The maximum of 16 keeps the gated
net (7.6 fF) within an ``ICGx1``'s reach without a tree behind the gate.

===========================  =====  =====  ======  ========  ====================
Gate, minimum, maximum bits  Gates  Gated  Cells   Area um2  Estimate at 888.9 ps
===========================  =====  =====  ======  ========  ====================
none (release 1.1)           0      0      32,866  5,735.2   met, 4 ps spare
``ICGx1``, 4, none           675    3,845  28,426  5,463.2   met, 14 ps spare
``ICGx1``, 8, none           516    3,838  28,136  5,408.2   met, 0 ps spare
``ICGx1``, 8, 16 (chosen)    276    3,838  27,847  5,341.1   met, 0 ps spare
``ICGx3``, 8, 32             147    3,838  27,702  5,295.1   met, 2 ps spare
===========================  =====  =====  ======  ========  ====================

The chosen setting takes 240 gates, about 0.5 mW, off the 8-bit run. Sets of 32
behind an ``ICGx3`` are left to the clock tree's trials, because their 15 fF
nets may get a buffer behind each gate.

Gates and gated flops
---------------------

================================  =====  ===========  =====  ==========  ============
Unit                              Flops  Gated flops  Gates  Cells, 1.1  Cells, gated
================================  =====  ===========  =====  ==========  ============
``rs_corrector``                  1,582  1,500        122    5,695       2,783
``rs_key_equation``               1,342  1,204        78     8,827       7,931
``rs_chien_forney``               1,025  341          22     8,664       8,402
``rs_syndrome``                   630    309          20     3,285       2,972
``descrambler``                   168    161          11     669         483
``boundary_shifter``              153    130          10     753         595
``sh_search``                     158    126          8      943         745
``gearbox``                       153    40           3      1,062       1,021
``lane_status``                   85     27           2      423         371
``rx_capture``, ``elastic_fifo``  599    0            0      2,093       2,093
other lane units                  159    0            0      452         451
lane                              6,054  3,838        276    32,866      27,847
top, ``output_pipe``              428    88           8      1,138       1,054
top                               1,494  88           8      5,194       5,122
================================  =====  ===========  =====  ==========  ============

The counts come from ``python3 scripts/clock_gates.py --netlist
build/LEVEL/1_synth.v --top LEVEL``. The RTL's eight SRAM gates at each level
are listed apart. Three kinds of registers with an enable stay on their
multiplexers: the elastic FIFO's 512 word bits, whose enable lies on the
excepted crossing to ``core_clk``, the registers reset from a reset
synchronizer, which synthesis does not gate behind its asynchronous clear (322
bits in the lane, all 250 in the top, AXI registers included), and seven bits
in sets under 8 bits.

Equivalence, scan and reset
---------------------------

The lane's ``1_synth.v`` (34 s with synthesis), its ``3_2_place_detail.v`` as
in CI (21 s) and the top's ``1_synth.v`` (13 s) were proved equivalent. A lane
netlist with the enable of ``u_rs_decoder.u_corrector.clockgate$_1`` tied high
got no answer within 600 s, which the target counts as a failure. The top's
placed netlist is not equivalent at ``u_lane0.scan_in[0]``, which the stitched
chain drives and the RTL ties low. Release 1.1's placed top fails in the same
place, so the gates are not the cause. CI proves only the lane's placed
netlist.

The scan stage moved 276 test enables of the lane and 8 of the top onto
``scan_en``. The check after global placement fails a gate whose test enable
does not reach ``scan_en`` through buffers or inverter pairs. Its first version
accepted buffers only and failed 245 gates. A test enable moved to a tie cell
was caught by the check, and one on the gate's enable net stopped the scan
stage. The top's chains hold 255, 255, 255, 252 and 465 flops, and the shift
simulation of the placed netlists passed with 64 bits:

.. code-block:: text

   jrx_lane: 284 clock gates, each with its test enable on scan_en, 3838 of its own chain flops behind 276 of them
   chain 0: 5449 flops, 3838 behind clock gates, 64 bits after exactly 5449 edges, inverted
   chain 1: 593 flops, 0 behind clock gates, 64 bits after exactly 593 edges, inverted
   PASS: scan shift, 2 chains
   gazelle_jrx: 16 clock gates, each with its test enable on scan_en, 88 of its own chain flops behind 8 of them
   chain 0: 5704 flops, 3860 behind clock gates, 64 bits after exactly 5704 edges
   PASS: scan shift, 9 chains

With the test enable of ``clockgate$_1`` tied low, the trace and the shift
simulation both failed (``chain 0: 5449 flops, 3838 behind clock gates, 64 of
64 bits wrong``). ``make check-reset`` passed on
both synthesized netlists and the RTL (8 lane and 46 top control outputs known
after reset).

On the lane, sign-off's ``--only lock,design`` (2 of 2) and ``--only size``
(27,843 cells) passed, and ``--only gatesim -j 4`` passed every bench on
``1_synth.v`` but failed the final netlist's item for want of a final layout.
The early runs on the lane's ``3_2_place_detail.def`` (as in CI) and the top's
``1_synth.v`` gave PARTIAL with every check run passing. The lane's early run
on its ``1_synth.v`` fails, because the false paths of the scan ports match no
path until the chains are stitched. It fails the same way on release 1.1.

Placement
---------

===========================  ===========  ======  ===========  ======
Detailed placement, SS       Lane, 1.1    Gated   Top, 1.1     Gated
===========================  ===========  ======  ===========  ======
Worst setup slack (ps)       +61.7        +81.5   +47.1        +98.3
Worst hold slack (ps)        +18.4        +14.0   +14.2        +14.1
Area (um2)                   6,414        5,982   53,616       53,609
Utilization                  52%          48%     73%          73%
===========================  ===========  ======  ===========  ======

Clocks are ideal. All 284 gate enables of the lane are timed as clock-gating
checks, the worst with 314 ps to spare. Each gate lies a median 6.7 um from the
centre of its flops, and 90% within 14 um.

Not run
-------

The clock tree, routing and sign-off's slack, power, gate-level bench and
equivalence of a final netlist were not run, so the power gained and the
enables' slack after the gates' insertion delay are not known. The duties of
the gated sets were not measured, and the 15 fF nets of 32-bit sets behind an
``ICGx3`` were not tried in layout.
