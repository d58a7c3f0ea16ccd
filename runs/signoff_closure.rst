Closing the open sign-off items
===============================

The last whole runs at ``c471af3`` gave ``SIGNOFF OPEN`` at both levels. Two of
the open items were faults of the layout flow, and the rest were scan, crossings
and unread inputs that the configuration did not yet declare. The lane was
rebuilt from detailed placement and its views written again, the top was
rebuilt on them from its floorplan, and both levels were then run whole with
``--record``, first the lane and then the top. The sign-off configuration of
both runs is that of ``d7b41de``. Figures that pass through the SRAMs rest on
their typical-only model and are estimates.

Scan output drivers
-------------------

Synthesis ties the RTL's constant scan outputs low through a tie cell and a
buffer. When the scan stitch moved the port to the chain's own net, the old
net kept the port's name together with its buffer, so every written netlist had
two drivers on the port.

.. code-block:: text

   BUFx2_ASAP7_75t_L _1279_ (.A(net1702),
      .Y(net_scan_out_0_));
   TIELOx1_ASAP7_75t_R _1279__1702 (.L(net1702));
   assign scan_out[0] = scan_tail_0;

The stitch only removed tie cells that sat on the port's own net, and here a
buffer stood between them. It now sweeps back from the old net, removing each
tie or buffer and its net while nothing else reads them, and stops with an
error on any other cell. The lane lost ``_1279_`` and ``_1280_`` and the top
lost ``_1259_``. The shared tie that also holds the SRAM write data stays.

Output register offset
----------------------

The skew schedule clocked the top's 162 output registers 120 ps early. That
offset was sized for output delays counted from ``core_clk`` at the block pin,
but the port budgets count from the mean clock arrival at the registers, so it
only broke the port-skew rule of 5% of the period and made the output ports
need delay cells for hold. The offset was removed from the schedule, and the
deskew and symbol-buffer offsets were kept. The table gives the 162 output
paths timed on sign-off's extracted parasitics in the functional mode, with the
sign-off's own constraints, before and after.

.. list-table::
   :header-rows: 1

   * - Output paths
     - With the 120 ps offset (``c471af3``)
     - Without it
   * - Worst setup slack at SS (ps)
     - +153.5
     - +266.0
   * - Mean setup slack at SS (ps)
     - +242.5
     - +286.5
   * - Worst hold slack at FF (ps)
     - +45.3
     - +55.4
   * - Port skew of ``core_clk`` at SS (ps, limit 44.4)
     - 97.6
     - 4.2

With the offset, the worst output path carried three delay cells (``HB3xp67``)
ahead of its port buffer. Without it, the worst path is the register's
clock-to-output (103 ps), an inverter and the port buffer, and it launches
about 3 ps before the reference register. The worst slack is therefore about
266 ps and not over 300 ps.

Configuration
-------------

Both levels declare the chains under ``[[inserted]]`` with ``scan_en`` held at
0 and the scan ports left uncompared. At the top, the lanes' first scan inputs
are now driven by the top's ``core_clk`` chains while the RTL takes them from
``scan_in``. The check accepts no instance pin in ``ports``, which failed with
``u_lane*/scan_in[0] matches no port of the final netlist``, so those pins are
held at 0 instead, because the lane ignores them while ``scan_en`` is low.

The lane lists the elastic FIFO's Gray pointers and slip toggle as
synchronisers, its reset ports as resets in functional mode, and the FIFO
words into the gearbox as qualified. At the top, ``core_rst_n`` and
``cfg_rst_n`` are resets into their synchronizers. The reset scheme was tried
on the lanes' reset pins first, and it failed with ``core_rst_n reaches
u_lane0.core_rst_n, which is no flip-flop``, so those pins are listed as
``other``, because the lane's own run checks what they reach. ``scan_in``
into the lanes' ``rx_clk`` chains is listed as ``static`` in functional mode.
The top also allows the 16 AXI inputs that no register reads: address
bits 1:0, write data bits 31:21 and the strobe of byte 3.

Results
-------

Every check passed at both levels, and ``signoff/pending`` is empty. The lane's
run took 8 minutes and the top's 19, most of it in the top's DRC deck.

.. code-block:: text

   SIGNOFF PASS jrx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gazelle_jrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, ``c471af3``
     - Lane, now
     - Top, ``c471af3``
     - Top, now
   * - Verdict
     - OPEN
     - PASS
     - OPEN
     - PASS
   * - Setup slack at SS (ps)
     - +71.8
     - +68.4
     - +91.6
     - +99.7
   * - Hold slack at FF (ps)
     - +3.3
     - +12.2
     - +0.1
     - +4.2
   * - Hold cells after routing, share of cell area
     - 522
     - 415, 0.6%
     - 785, 6.2%
     - 668, 4.9%
   * - Cell area (um2)
     - 5,358.9
     - 5,350.6
     - 1,056.1
     - 1,033.8

The lane's placement changed because it was rebuilt from detailed placement.
Both levels routed to zero violations at their first seed.
``make check-floorplan-jrx_lane`` passed on the new placement at 50.7%
utilization with both chains complete.

Not checked
-----------

The scan shift simulation, the latency check and the flat timing across both
levels were not run on these layouts.
