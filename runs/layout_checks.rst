Layout checks seen to fail
==========================

Global placement ends with the design checks, which stop the flow when an
endpoint is unconstrained, a constraint matches nothing, a macro is placed
illegally or a supply pin is unconnected. The floorplan check
(``scripts/check_floorplan.tcl``) then holds the placed design to its targets.
Each check was run once on a bad input made from the first lane placement and
once on the good one, in a scratch copy of the build.

Design checks
-------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result on the bad input
     - Result on the good input
   * - A false path to ``u_no_such_unit/q_reg/D`` added to the constraints
     - ``STA-0363`` pin not found and ``STA-0473`` false path does nothing,
       2 checks failed
     - passed
   * - The output budget of ``sts_*`` removed
     - 57 unconstrained endpoints, 1 check failed
     - passed
   * - One SRAM moved onto its neighbour and another turned to R90
     - 3 overlaps and 1 orientation, 4 checks failed
     - passed
   * - ``VDD`` disconnected from three cells of ``u_descrambler``
     - 3 unconnected supply pins, 3 checks failed
     - passed

.. code-block:: text

   CHECK FAILED constraint: [WARNING STA-0363] pin 'u_no_such_unit/q_reg/D' not found.
   CHECK FAILED timing: Warning: There are 57 unconstrained endpoints.
   CHECK FAILED macro: u_rs_decoder.u_symbol_buffer.g_bank\[2\].u_sram.u_macro is turned to R90
   CHECK FAILED supply: u_descrambler._0647_/VDD is unconnected

Floorplan check
---------------

The check was run on four bad inputs and on the placed DEF of the first lane
placement, on which it passed.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The DEF with the first SRAM turned to R180, its pins against its pair
       partner
     - orientation and pin edge failed
   * - The DEF of the floorplan, before the scan flops were swapped
     - 4,713 flops not swapped
   * - The settings with signal routing up to M6
     - routing layer above the specification's M5
   * - The stitched DEF with the scan input of
       ``u_rs_decoder.u_syndrome.syndrome[112]`` taken off its net
     - chain 0 ends after 1,718 flops, 2,402 flops in no chain

.. code-block:: text

   FLOORPLAN FAIL u_rs_decoder.u_symbol_buffer.g_bank\[0\].u_sram.u_macro is placed R180, not one of R0 MY
   FLOORPLAN FAIL pin edge of u_rs_decoder.u_symbol_buffer.g_bank\[0\].u_sram.u_macro faces 0.00 um, under 14.0 um
   FLOORPLAN FAIL 4713 flops were not swapped to scan flops
   FLOORPLAN FAIL signal routing reaches M6, above M5
   FLOORPLAN FAIL scan chain 0 from scan_in[0] ends at an open scan input after 1718 flops
   FLOORPLAN FAIL 2402 scan flops are in no chain

The pin side, keep-out and utilization rules were not given a bad input of
their own.

Scan enable through clock inverters
-----------------------------------

At the lane outline of commit ``fdf8d91`` the placement's repair drove part of
the ``scan_en`` tree with the kit's clock inverters (``CKINVDCx16``), and the
floorplan check, which followed only ``BUF`` and ``INV`` cells, failed in the
CI run of commit ``b0c5b1e``::

   FLOORPLAN FAIL 95 scan flops are not enabled by scan_en

Each of the 95 flops sits behind a pair of clock inverters, so its enable is
``scan_en`` itself. The check now follows clock inverters as inverters and
passes on that placement. Given a copy of the placed lane in which one scan
flop's enable comes from ``scan_en`` through a single clock inverter, it fails::

   FLOORPLAN FAIL 1 scan flops are not enabled by scan_en
