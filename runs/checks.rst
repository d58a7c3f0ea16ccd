Project checks
==============

The project's own checks cover the targets that the sign-off command does not
measure: timing flat across both levels, the clock tree across both levels,
utilization, the hold-buffer and SLVT shares, the state of the outputs after
reset, the scan chains and the PHY-to-output latency across resets. Each is a
make target in ``scripts/checks.mk`` that prints a ``PASS`` or ``FAIL`` line
last and exits non-zero on a failure. A missing input, a run that does not
finish or a report line that cannot be read is a failure. Outputs go to
``build/checks/``, and the router and the simulator run on four threads.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Reads
   * - ``check-flat-timing``
     - no negative slack
     - both levels' layouts, SS and FF, ``func`` and ``shift``
   * - ``check-clocks``
     - see below
     - both levels' layouts at SS with the late derate, and
       ``flow/skew_schedule.tcl``
   * - ``check-utilization``
     - lane 52% to 54%
     - each level's layout
   * - ``check-hold-buffers``
     - under 10% of cell area
     - each level's layout
   * - ``check-slvt``
     - at most 32% of cells
     - each level's layout
   * - ``check-reset``
     - no unknown output after reset
     - the RTL and the synthesized netlists
   * - ``check-scan``
     - every chain shifts exactly
     - both levels' layouts
   * - ``check-latency``
     - equal to the workload run's
     - the top bench's runs through ``make bench-NAME``

The layout checks read ``build/LEVEL/6_final.odb`` unless ``CHECK_STAGE``
names another stage, ``CHECK_STAGE_LEVEL`` another stage of one level, or
``CHECK_DB_LEVEL`` a database by path. ``make checks`` runs them all, and
``make signoff`` builds the hand-off views of both levels, runs ``signoff run``
on the lane and then the top, prints each verdict, runs every check and fails
if the command or any check failed. ``make skew-report`` writes the skew
schedule's figures and the worst paths from the same layouts (run record
"Worst paths of the routed levels"). An ``OPEN`` verdict does not fail it, and the rows of
``signoff/pending`` are printed.

How each check works
--------------------

Flat timing
~~~~~~~~~~~

The netlist of each level is written from its layout and its parasitics are
extracted with the kit's rules. The top's netlist is linked with the lane's
netlist as a module, the top's parasitics are read, and the lane's are read
once for each of ``u_lane0`` to ``u_lane3`` (``read_spef -path``). The top's
constraints are read in each mode at SS and at FF, each in its own session,
with clocks propagated once both levels carry a tree. Each lane's elastic FIFO
crossing gets the bound of the lane's own constraints, because the top's
constraints do not reach the registers inside the lanes.

Setup and hold are judged on paths between registers and SRAMs, by clock and
for recovery and removal. Port budgets count from the mean clock arrival at a
level's own registers, and the lanes' registers move that mean in a flat
design, so paths from and to ports are printed beside the verdict but judged by
sign-off at each level.

Clock report
~~~~~~~~~~~~

The clock report reads the same flat design at SS in ``func``, where the late
arrival of the rising edge at every sink is its insertion from the clock's top
pin, with the 5% late derate. Sinks are register clock pins and both clock
pins of every SRAM. Clock gates are not sinks. Each offset in the committed
skew schedule is found at its level, in all four lanes for a lane offset, and
the sinks clocked behind a scheduled gate count as scheduled.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Figure
     - Sinks
     - Limit
   * - ``core_clk`` insertion
     - every ``core_clk`` sink of both levels
     - 595 ps
   * - ``core_clk`` skew
     - ``core_clk`` sinks without an offset
     - 100 ps
   * - ``rx_clkN`` insertion and skew
     - the sinks of each lane's ``rx_clk``
     - 350 ps and 80 ps
   * - ``cfg_clk`` against ``core_clk``
     - registers on paths between the two clocks
     - 100 ps
   * - offset error
     - the scheduled pins against the free sinks of their clock in the same
       level copy
     - 15 ps
   * - offset size
     - every offset in the schedule
     - 120 ps

An early offset is measured as the mean arrival of the free sinks less the
mean arrival of its pins, and a late offset the other way round. The report
also prints the range of the free sinks in each level copy and the skew among
registers alone, without the SRAM clock pins.

Utilization, hold buffers and SLVT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is standard cells, taps and macros over the core area. The lane is
held to the range of its floorplan settings, whose top is the specification's
53%. The top has no target and its figure counts the four lanes as macros.

Hold repair names every buffer that it inserts ``holdN``. In the routed lane
all 658 such cells are ``BUF`` cells, and the check fails if a cell of that
name is anything else. Their area is divided by the area of all standard cells
without taps and fill. The SLVT share counts cells whose names end in ``_SL``
among the same cells.

Reset to known outputs
~~~~~~~~~~~~~~~~~~~~~~

``scripts/reset_state_tb.sv`` starts each level from unknown states in four
states, with the kit's cell models (copied at run time for the LVT and SLVT
names) and the project's SRAM model, holds every reset for 32 core cycles,
releases them, waits 8 cycles and then samples the outputs below at every
``core_clk`` cycle for 200 cycles. It runs on the RTL and on the synthesized
netlist of each level, the top with the lane's netlist inside.

=========  =====================================================================
Level      Outputs that must be 0 or 1
=========  =====================================================================
lane       ``lane_valid``, ``lane_frame_start``, ``lane_frame_half``,
           ``sts_lock``, ``sts_corrected``, ``sts_failed``, ``sts_slips``,
           ``sts_lock_losses``
top        ``out_valid``, ``out_frame_start``, ``out_data``, ``axi_awready``,
           ``axi_wready``, ``axi_bvalid``, ``axi_bresp``, ``axi_arready``,
           ``axi_rvalid``, ``axi_rresp``, then the read data and response of
           LINK_STATUS, EVENTS and the four registers of every lane
=========  =====================================================================

``lane_data`` is not watched, because it carries data only while
``lane_valid`` is high.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` traces every chain in the netlist written from each
layout, from ``scan_in[N]`` through buffers, inverters and scan inputs to
``scan_out[N]``, and counts its flops and inversions. Every ``SDFH`` flop
inverts, because it has only ``QN``. The top's chains 0 to 7 run through the
lanes and take the lane's chain lengths. ``scripts/scan_shift_tb.sv`` then
holds ``scan_en`` and ``test_mode`` at 1, clocks every clock pin together at
100 MHz and shifts 64 random bits into every chain. Each chain must show the
first bit, inverted where the chain inverts, after exactly its length in
edges, still unknown one edge earlier, and then the other 63 bits.

Latency across resets
~~~~~~~~~~~~~~~~~~~~~

``scripts/check_latency.py`` runs ``make bench-workload``, ``bench-reset_core``,
``bench-reset_cfg``, ``bench-reset_rx``, ``bench-drift`` and ``bench-errors``,
requires ``BENCH PASS`` in each, reads lane 0's line ``PHY-to-output latency:
N core cycles at the release point`` from each, and requires every other run to
print the workload's figure. It also reads the figure that each of these runs
prints for a lane after a reset or relock, and requires one for every lane and
event of its list (every lane after the ``core`` reset, after the short
``core`` pulses and after the ``cfg`` reset, each lane after its own ``rx``
reset and after the header offset relocks, lane 1 after the drift relock, and
every lane after the loss of lock at eight bad headers), each equal to the
figure before the event and, for lane 0, to the workload's. The errors run
joined the list in release 1.5. Its results on commit ``160aee7`` and its runs on
bad inputs are in the run record "Latency across resets and relock".

Results on the final layouts
----------------------------

``make checks`` ran at commit ``8e77c8f`` on the routed layouts of both levels
that pass the whole sign-off runs, and every check passed.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Check
     - Figures
     - Result
   * - flat timing
     - worst setup 52.6 ps (``func``, SS, ``u_lane2`` Chien and Forney
       unit), worst hold 11.4 ps (FF, ``u_deskew2`` SRAM ``wdata_in[33]``),
       ``cfg_clk`` hold 12.1 ps at SS and 15.1 ps at FF, every ``rx_clk``
       hold 16.1 ps or more
     - pass
   * - clock report
     - ``core_clk`` insertion 383.5 ps, skew without offset 35.7 ps,
       ``rx_clk`` insertion 121.1 to 121.3 ps and skew 2.6 ps in each lane,
       ``cfg_clk`` against ``core_clk`` 21.2 ps, deskew gates +4.8 ps and
       symbol-buffer gates +7.3 ps from plan
     - pass
   * - utilization
     - lane 51.6%, top 73.8% with the lanes as macros
     - pass
   * - hold buffers
     - lane 415 buffers, 0.60% of cell area; top 668 buffers, 4.94%
     - pass
   * - SLVT share
     - lane 441 of 35,264 cells (1.3%); top 274 of 7,218 (3.8%)
     - pass
   * - reset
     - 8 lane outputs and 46 top outputs and status fields known, in the
       RTL and in both synthesized netlists
     - pass
   * - scan shift
     - lane chains of 5,449 and 593 flops; top chains 0 to 3 of 5,704,
       5,704, 5,704 and 5,701 flops through the lanes, 4 to 7 of 593 and 8
       of 465, each exactly its length
     - pass
   * - latency across resets
     - 481.37 core cycles in ``workload``, ``reset_core``, ``reset_cfg`` and
       ``reset_rx``
     - pass

Flat timing by clock, in ps, on paths between registers and SRAMs:

=========  ======  ======  ======  ======  ======  ======  ======  ======
Clock      func                            shift
---------  ------------------------------  ------------------------------
\          SS      SS      FF      FF      SS      SS      FF      FF
\          setup   hold    setup   hold    setup   hold    setup   hold
=========  ======  ======  ======  ======  ======  ======  ======  ======
core_clk   52.6    37.4    449.7   11.4    9143.7  37.4    9540.9  11.4
cfg_clk    306.5   12.1    550.7   15.1    8971.3  12.1    9468.8  15.1
rx_clk0    762.3   53.1    1136.4  16.1    9182.4  53.1    9556.5  16.1
=========  ======  ======  ======  ======  ======  ======  ======  ======

The other lanes' ``rx_clk`` read the same as ``rx_clk0``. The worst path of
all in ``shift`` is the elastic FIFO crossing into ``u_gearbox.buffer`` under
its 888.9 ps bound (234.3 ps at SS). Port paths, judged by sign-off at each
level, read 3.4 ps of hold at FF from the AXI write data and 233.2 ps of setup
at SS to ``out_data``.

.. code-block:: text

   func FF hold worst: 11.4 ps at u_deskew2.u_sram.u_macro/wdata_in[33]
   core_clk skew without offset: 35.7 ps, limit 100 ps, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 114.8 ps, +4.8 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 67.3 ps, +7.3 ps from plan, ok
   PASS: latency across resets, 481.37 core cycles in every run

Results on the first routed layouts
-----------------------------------

The checks first ran at commit ``237a581`` on copies of ``6_final.odb`` of
both levels from one flow run, in which the top was built on that lane's
views. The copies were taken because the flow was rewriting the build while
the checks ran, and each check was run alone. Those layouts still carried the
top's 120 ps early offset at the output registers, which was removed later
because the port budgets count from the mean clock arrival at the port
registers (run record "Closing the open sign-off items"). Every check passed
there except the latency check, because the reset runs printed no latency.
The bench now prints the latency of each run's latest release (commit
``e0d39b0``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``237a581``
     - ``8e77c8f``
   * - worst flat setup, ``func`` SS (ps)
     - 61.0
     - 52.6
   * - worst flat hold, FF (ps)
     - 6.2
     - 11.4
   * - setup to ``out_data`` at SS (ps)
     - 107.0
     - 233.2
   * - ``core_clk`` insertion (ps)
     - 388.2
     - 383.5
   * - ``core_clk`` skew without offset (ps)
     - 29.8
     - 35.7
   * - ``cfg_clk`` against ``core_clk`` (ps)
     - 18.0
     - 21.2
   * - offsets from plan (ps)
     - +0.5 to +11.9, output registers included
     - +4.8 and +7.3
   * - lane utilization
     - 51.7%
     - 51.6%
   * - hold buffers, lane and top
     - 522 (0.76%), 785 (6.24%)
     - 415 (0.60%), 668 (4.94%)
   * - SLVT share, lane and top
     - 1.2%, 3.1%
     - 1.3%, 3.8%
   * - latency across resets
     - workload 481.48, reset runs print none, fail
     - 481.37 in every run, pass

Findings on earlier layouts
---------------------------

On the top's clock-tree database, before it was routed and while the deskew
SRAM clocks carried no offset, the clock report failed on ``core_clk`` skew.
The deskew SRAMs' clock pins, which hang on their gates after the tree is
built, were clocked about 100 ps before the registers, while the registers
alone spread by 34.9 ps. The committed schedule now holds an early offset for
the deskew gates, and those SRAMs count as scheduled sinks.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Figure
     - Top at clock tree, before
     - Routed at ``237a581``
   * - ``core_clk`` skew without offset
     - 128.9 ps
     - 29.8 ps
   * - earliest free sink
     - 286.7 ps (deskew ``wclk``)
     - 358.4 ps
   * - ``core_clk`` insertion
     - 415.6 ps
     - 388.2 ps

Two routed lane databases of the flow were refused by extraction, with three
and then one net touching another net's metal
(``Net u_rs_decoder.u_symbol_buffer._358_ touches metal of another net``), so
the timing checks failed on them. The flow's own extraction stopped on the
same faults, and the next routes were clean.

Seen to fail
------------

Every check was run once on a bad input, made in a scratch folder from the
routed lane or from the placed databases, and failed. The commands name the
bad input through the variables above.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Bad input
     - Result
   * - flat timing
     - the routed lane in the placed top, whose clocks are still ideal
       (``CHECK_STAGE_gazelle_jrx=3_2_place_detail``)
     - hold at FF -13.0 ps at ``u_deskew3.u_sram.u_macro/wdata_in[1]`` in
       both modes
   * - flat timing
     - the lane's database with three nets that touch another net's metal
     - extraction refused the layout, no export, failed
   * - clock report
     - the skew schedule of ``237a581`` with the output registers' offset,
       since removed, planned at 90 ps instead of 120 ps (``CHECK_SCHEDULE``)
     - ``output_registers`` +32.7 ps from plan, failed
   * - utilization
     - the placed lane after hold repair with a 150 ps margin, 14,577 buffers
       added (``CHECK_DB_jrx_lane``)
     - 60.4%, outside 42% to 53%
   * - hold buffers
     - the same database
     - 14,577 hold buffers, 18.97% of cell area
   * - SLVT share
     - the placed lane with every RVT cell swapped to its SLVT twin
     - 96.3% SLVT
   * - the three above
     - a database path that does not exist
     - ``FAIL: jrx_lane: no database``
   * - reset
     - the lane's synthesized netlist with the D input of
       ``u_lane_status.sts_lock`` taken from its own output, so that its reset
       never reaches it (``CHECK_SYNTH_jrx_lane``)
     - lane: ``sts_lock`` and ``sts_lock_losses`` unknown. Top: 6 of 46
       unknown, which are LINK_STATUS, EVENTS and the lock-loss fields of the
       four LANE_SLIPS registers
   * - reset
     - a top netlist path that does not exist
     - no verdict line in the run, failed
   * - scan
     - the routed lane with the scan enable of ``u_lane_status.sts_lock``
       disconnected
     - lane chain 0 and top chains 0 to 3 read unknown in all 64 bits
   * - scan
     - the routed lane with the scan input of the same flop disconnected
     - ``chain 0 breaks after 31 flops``
   * - latency
     - the bench before commit ``e0d39b0``
     - no latency line in the reset runs, failed

.. code-block:: text

   func FF hold worst: -13.0 ps at u_deskew3.u_sram.u_macro/wdata_in[1]
   FAIL: flat timing func FF: negative slack in hold core_clk
   offset output_registers in top: 162 pins, planned 90 ps early, measured 122.7 ps, +32.7 ps from plan, off
   FAIL: jrx_lane utilization: 60.4% is outside 42% to 53%
   FAIL: jrx_lane hold buffer area: hold buffers take 18.97% of cell area, not under 10%
   FAIL: jrx_lane SLVT share: SLVT is 96.3% of cells, above 32%
   37000 ps: sts_lock is 000000000000000000000000000000000000000X
   FAIL: jrx_lane reset, 200 cycles watched, 2 of 8 unknown
   chain 0: bit 0 reads x after edge 5704
   FAIL: scan chains of jrx_lane: chain 0 breaks after 31 flops: net u_lane_status._076_ leads to 0 chain elements: []
