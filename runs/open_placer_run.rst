Lane in the open placer
=======================

The lane's stage scripts were run in OpenROAD itself, from the same build
netlist and constraints, to show that they keep to its commands
(``make PNR="openroad -threads 4 -no_splash -exit" timing-jrx_lane
check-floorplan-jrx_lane`` in a scratch copy of the build). The first attempt
stopped at the end of global placement on the design checks, and the timing
report then stopped twice.

Causes and fixes
----------------

OpenROAD leaves the supply pins of the port buffers and repair buffers
unconnected, so the supply check listed every one of them.

.. code-block:: text

   CHECK FAILED supply: input19/VDD is unconnected
   CHECK FAILED supply: input19/VSS is unconnected

Global placement and detailed placement now run ``global_connect`` after the
cells are added. The timing report read the hold path of a clock before the
setup paths of the same clock had been read, and OpenSTA frees the paths of
one search at the next, which crashed it (signal 11 in
``sta::Properties::getProperty``). Hold is now searched after setup is read.
The area report was redirected to a file, which OpenROAD's
``report_design_area`` does not allow, and is now captured instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - The router
     - OpenROAD
   * - ``core_clk`` setup WNS (ps)
     - +83.1
     - +8.3
   * - ``rx_clk`` setup WNS (ps)
     - +756.0
     - +743.5
   * - Hold WNS, ideal clocks (ps)
     - +18.3
     - +19.0
   * - Cell and macro area (um2)
     - 5,706
     - 5,725
   * - Floorplan check
     - pass
     - pass
   * - Run time, floorplan to timing report
     - under 1 minute at 8 threads
     - about 5 minutes at 4 threads

Both meet the target on ``core_clk``. The OpenROAD run keeps 8.3 ps on the path
from ``u_rs_decoder.u_key_equation.lambda[52]`` to
``u_rs_decoder.u_chien_forney.codeword_early_fail``, and 68 paths from
``u_elastic_fifo`` into ``u_gearbox`` come within 20 ps. The other records
use the router, and the top was not run in OpenROAD.
