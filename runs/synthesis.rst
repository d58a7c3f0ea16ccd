Synthesis of the lane and choice of KES_CELLS
=============================================

The lane was synthesized from commit ``b89c7ab`` with ``make synth-jrx_lane
KES_CELLS=N`` for N = 12, 16, 20 and 24, each run on 8 threads, two at a time,
in a clean export of that commit. Synthesis maps to the SS corner (0.63 V,
100 C) with the functional clocks, keeps every register of the RTL and keeps
the lane's units as modules, so the counts below are per unit. Cell counts
include the four symbol-buffer SRAMs, and areas include their 1,124 um2.

Array size
----------

.. list-table::
   :header-rows: 1

   * - ``KES_CELLS``
     - Lane cells
     - Key-equation cells
     - Registers
     - Area (um2)
     - SLVT share
     - Layout estimate at 888.9 ps
   * - 12
     - 32,732
     - 8,995
     - 5,972
     - 5,702.7
     - 2.3%
     - met, 3 ps spare
   * - 16
     - 33,951
     - 10,217
     - 5,972
     - 5,861.6
     - 1.8%
     - met, 1 ps spare
   * - 20
     - 36,348
     - 12,645
     - 6,212
     - 6,165.0
     - 2.1%
     - met, 3 ps spare
   * - 24
     - 36,897
     - 13,155
     - 5,971
     - 6,226.8
     - 2.3%
     - met, 4 ps spare

Twelve cells come nearest the planned 27,000 cells a lane, so ``KES_CELLS``
is set to 12. With ceil(46/12) = 4 passes an iteration, 30 iterations take
120 cycles, inside the 137 cycles that a codeword allows. The lane is still
5,700 cells (21%) above the plan at 12 cells, so no legal size reaches it. The
RTL default is still 16 at this commit, and the top instantiates the lane
without an override, so the default must be changed in the RTL for the choice
to take effect.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - At 16 cells
     - At 12 cells
   * - ``rx_capture``, ``elastic_fifo``
     - 1,200
     - 2,093
     - 2,097
   * - ``gearbox``
     - 1,500
     - 1,056
     - 1,081
   * - ``sh_search``
     - 1,500
     - 918
     - 910
   * - ``boundary_shifter``
     - 1,000
     - 602
     - 603
   * - ``rs_syndrome``
     - 5,000
     - 3,266
     - 3,262
   * - ``symbol_buffer`` (with 4 SRAMs)
     - 500
     - 322
     - 322
   * - ``rs_key_equation``
     - 6,000
     - 10,217
     - 8,995
   * - ``rs_chien_forney``
     - 7,500
     - 8,691
     - 8,666
   * - ``rs_corrector``, ``descrambler``
     - 1,500
     - 6,348
     - 6,349
   * - ``lane_status``
     - 1,300
     - 306
     - 316
   * - lane and decoder glue, reset synchronizers
     - 0
     - 132
     - 131
   * - Total
     - 27,000
     - 33,951
     - 32,732

The excess lies in the corrector and in the key-equation array. The
corrector keeps its queue of 30 errors (group index, 40-bit error value and a
flag) in flip-flops, 1,576 of them in the unit. The FIFO is larger than planned because its eight
words of 64 bits are flip-flops. The syndrome, search and shifter units come
in under their estimates.

Timing after synthesis
----------------------

The layout estimate of synthesis meets 888.9 ps at every size. The worst path
into each unit at 12 cells, timed with ideal clocks and wires estimated by
fan-out alone, is listed below. The misses come from nets of 40 to 120 loads
that synthesis leaves unbuffered for placement to repair. The lane placed from
the 16-cell netlist, where these nets were buffered, met ``core_clk`` with
83 ps to spare (:doc:`build_netlists_placement`), so no path is sent back to
the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Start
     - End
     - Slack (ps)
   * - ``rs_syndrome``
     - ``u_rs_decoder.group_data[10]``
     - ``u_syndrome/contribution[23][8]``
     - -83.7
   * - ``boundary_shifter``
     - ``u_sh_search/frame_valid``
     - ``u_boundary_shifter/active``
     - -68.9
   * - ``gearbox``
     - ``u_gearbox/fill[4]``
     - ``u_gearbox/buffer[80]``
     - -63.9
   * - ``lane_status``
     - ``u_lane_status/sts_corrected[0]``
     - ``u_lane_status/sts_corrected[12]``
     - -61.1
   * - ``rs_corrector``
     - ``u_corrector/entry_read[1]``
     - ``u_corrector/entry_count[5]``
     - -28.8
   * - ``rs_chien_forney``
     - ``u_symbol_buffer/write_address[0]``
     - ``u_chien_forney/omega_term[6][3]``
     - -21.1
   * - ``sh_search``
     - ``u_sh_search/state[1]``
     - ``u_sh_search/expected_end[4]``
     - -13.9
   * - ``elastic_fifo``
     - ``u_gearbox/fill[1]``
     - ``u_elastic_fifo/read_gray[0]``
     - +67.3
   * - ``rs_key_equation``
     - ``u_key_equation/gamma[1]``
     - ``u_key_equation/delta_bank[4][3][5]``
     - +84.1
   * - ``descrambler``
     - ``u_descrambler/valid``
     - ``u_descrambler/lane_valid``
     - +110.0

The same netlist timed with the sign-off constraints and no wire load gives
+58 ps at ``rs_syndrome``, +61 ps at ``lane_status`` and more elsewhere.

Equivalence and constraints
---------------------------

``make equiv-jrx_lane`` proved the netlists at 12 and 16 cells equal to the
RTL, and ``make equiv-gazelle_jrx`` proved the top with the lane as a box. The
lane at 16 cells was also taken through global placement by the layout flow,
with its flops swapped for scan flops, its chains stitched, port buffers and
taps, and that netlist (written from ``3_1_place_global.odb``) was proved with
``EQUIV_NETLIST_jrx_lane`` pointing at it.
A copy of the lane netlist with one AND gate of the descrambler changed to an
OR gate was reported not equivalent (exit 1). The proofs hold ``scan_en`` at
0, start from reset and let an unknown value of the RTL match either value,
which the reads past the end of ``match`` in ``sh_search`` and of ``window``
in ``boundary_shifter`` require.

The early sign-off run on the lane netlist failed ``sdc``, because the lane's
configuration gives no port budgets, driver or load yet, and ``exceptions``,
because the false paths on the scan ports match no path before the chains are
stitched. On the placed lane with its chains stitched, ``exceptions``,
``constrained`` and the tap rule passed, and only the missing port budgets
remained. The top's early run stopped before its timing checks, because the
lane's macro entry names no typical view. With the slow view named as typical
in a scratch copy of the configuration, ``exceptions`` and ``constrained``
passed at the top, and ``sdc`` failed only on the 5% derate of the lanes, which
that copy made typical-only.

Not checked here: the decoder's rate at 12 cells in the top-level bench.
