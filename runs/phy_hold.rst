PHY input hold at the capture clock
====================================

Release 1.4's top held 756 hold buffers, 5.44% of its cell area, and 512 of
them were two delay cells on each PHY data bit. In the unchanged flow the
lane's own repair adds two more buffers on each bit (128 a lane). Both sets
make up for the ``rx_clk`` insertion to the lane's capture registers, because
the PHY data window opens at the clock edge (earliest input delay 0) and the
top has no ``rx_clk`` register of its own, so its PHY budget counts from the
``rx_clk`` pin itself.

Every build below was made at ``PNR_THREADS=4``. The "before" levels are the
unchanged flow of commit ``64bb9bf`` (routed lane, its views and the top on
them). That commit's rerouting of knots came into this branch during the work.
The first two builds with the change still used the routing script of
``ec51852``, which left 3 violations at the symbol-buffer SRAM's write-data
pins in the unchanged lane at 4 and 8 threads.

Cause
-----

In the unchanged lane the capture registers hang on the same three-level
``rx_clk`` tree as the 512 FIFO word registers that they feed, and reach their
clock at the lane's mean arrival (57.4 ps at FF on the routed lane). At the
lane the budget counts from that mean, yet the early reference and the late
capture lie 10 ps apart, and uncertainty and hold time add 17.7 ps, so repair
puts two ``BUFx4`` on each bit (global routes of the unchanged lane)::

   rx_clk (in) 2.5   clkbuf_0_rx_clk 18.5   clkbuf_2_2__f 32.6   clkbuf_leaf_14 49.4   reference pin 50.1
   phy_data[51] 50.6   input51 62.5   hold2552 78.5   hold2553 95.0   cap_data[51]/D 95.0
   capture clock 60.2   uncertainty 70.2   hold time 77.8   slack 17.2 ps (FF)

The top pays for the whole insertion. In the unchanged top the lane's view
asks 19.9 ps of hold at the pin, and the tree builder's ``BUFx24`` root brings
the edge to the lane pin 20.3 ps after the port, so each bit takes an ``HB3``
and an ``HB2``::

   phy_data0[31] 1.2   input68 13.7   hold1521 (HB3xp67) 42.8   hold1522 (HB2xp67) 67.0
   rx_clk0 (in) 2.6   clkbuf_0_rx_clk0 (BUFx24_L) 18.9   u_lane0/rx_clk 20.3
   uncertainty 30.3   hold time 19.9   slack 16.8 ps (FF)

An early branch alone does not change this. On the first build with one (two
``BUFx6f`` leaves of 32 registers), the lane dropped its own PHY buffers, its
view still asked 18.0 ps at the pin, and the top kept an ``HB3`` and an ``HB2``
on every bit.

Capturing earlier moves the hold problem to the capture-to-FIFO paths. In the
unchanged lane those had 44.0 ps of hold at FF at the least: 2 ends lay under
45 ps, 25 under 50 ps and 181 under 55 ps. An offset of 40 ps at FF therefore
leaves most of them above the 15 ps repair margin, and the rest need a buffer
on the capture register's output, which serves all eight FIFO words of its bit.
Moving the FIFO's write side with the capture registers would move the lane's
mean arrival too and bring the lane's own PHY hold back.

Fix
---

The lane's clock tree stage (``flow/clock_tree.tcl``, ``capture_branch`` in
``flow/jrx_lane.tcl``) takes the 64 capture registers off the tree's leaves
after the tree is built and drives them from eight ``BUFx6f`` leaves of eight
registers, fed straight from the ``rx_clk`` pin. A sharp edge also lowers the
registers' hold time. The FIFO stays on the tree. With the capture registers
early, the lane's PHY inputs need no hold buffers, and repair puts 77 on the
capture-to-FIFO paths and 21 on the scan paths out of the capture registers.

The top's clock tree stage then gives each ``rx_clkN`` root buffer, whose only
sink is the lane pin, the cell of ``fast_clock_drivers`` that leaves the PHY
inputs the most hold slack before repair (``flow/gazelle_jrx.tcl``). Every lane
took ``BUFx12f_ASAP7_75t_SL``::

   clock rx_clk0 root BUFx12f_ASAP7_75t_SL: hold slack of phy_data0* -28.6 ps before, -23.5 ps after

Four ``BUFx12f`` leaves of 16 registers were built first. On placement, with
a ``BUFx24`` driving the pin as at the top, the capture clock and hold time
added up to 22.9 ps for them, 22.1 ps for the eight ``BUFx6f`` and 32.8 ps for
the two leaves of the first build. That lane stopped in detailed routing at
the same SRAM pins, with the routing script of ``ec51852``, and was not built
again. The budget, the earliest input delay
of 0 and its reference are unchanged, and no RTL changed.

The routed top's path of the same kind now reads::

   phy_data0[49] 1.3   input87 13.2   hold1477 (HB4xp67) 48.2
   rx_clk0 (in) 2.7   clkbuf_0_rx_clk0 (BUFx12f_SL) 14.7   u_lane0/rx_clk 19.7
   uncertainty 29.7   hold time -2.6   slack 21.2 ps (FF)

Results
-------

Cells and shares are ``make check-hold-buffers`` on the final layouts, clock
figures ``make check-clocks`` (flat, SS) and the final report of each level.
Arrivals to the capture registers are late and measured from the lane pin on
the lane's own extraction, with the SDC's ``BUFx4`` driving the pin. The
capture-to-FIFO hold includes the scan paths out of the capture registers.
Release 1.4's top had 756 hold buffers (5.44%) and its lane 1,603 (2.52%).

==============================================  ======================  ===================  ======================
Figure                                          Before (``64bb9bf``)    Early branch alone   Branch and root cell
==============================================  ======================  ===================  ======================
hold cells on the PHY bits, top                 512, 41.1 um2           512, 41.1 um2        256 ``HB4``, 26.1 um2
hold cells on the PHY bits, each lane           128, 13.0 um2           0                    0
hold cells after the capture registers, lane    0                       not counted          77 to FIFO, 21 scan
top hold buffers, share of cell area            654, 4.82%              805, 5.80%           460, 3.88%
lane hold buffers, share of cell area           1,453, 2.26%            1,310, 1.99%         1,347, 2.06%
lane pin to capture registers, FF (ps)          57.4                    31.1, global route   31.3
lane pin to FIFO word registers, FF (ps)        57.0                    65.7, global route   72.5
lane pin to capture registers, SS (ps)          97.7                    59.4, global route   61.8
capture-to-FIFO hold at FF, least (ps)          14.6                    14.3, global route   12.7
PHY input hold at FF, lane alone (ps)           +13.3 with 2 buffers    +14.8, global route  +26.3
``rx_clk`` insertion and skew, flat (ps)        124.5, 2.1              not run              125.8, 69.6
``core_clk`` skew without offset, flat (ps)     36.8                    not run              35.8
setup SS, hold FF, lane final report (ps)       +44.1, +2.7             +44.1, +7.0          +44.2, +4.6
setup SS, hold FF, top final report (ps)        +90.1, +2.1             +90.3, +4.6          +91.7, +7.7
==============================================  ======================  ===================  ======================

The scheduled offsets read -3.3 ps (deskew gates) and -2.9 ps (symbol buffer
gates) from plan, and the lane is at 53% utilization in its final report.

Sign-off was run on the final layouts with ``--only slack,clocks,electrical,power
-j 4``. Slack and clocks passed at both levels (42 and 16 items in the lane, 45
and 16 at the top), with the capture registers inside the port-register window
(``port_skew_ns=0.057968`` in the lane)::

   lane  setup_slack_ns=0.044241 hold_slack_ns=0.004324 power_mw=24.121 macro_power_mw=12.176
   top   setup_slack_ns=0.091965 hold_slack_ns=0.007722

The lane draws 11.945 mW with its SRAMs aside, against release 1.4's 12.07 mW.
The top's own power check (``power_mw=21.328``, 17.201 mW of it in the deskew
SRAMs) counts the lanes at nothing, so with its four lanes the top draws
4.127 + 4 x 11.945 = 51.91 mW with the SRAMs aside, derived, against 52.41 mW.
The top's electrical check passed its 13 items. The lane's failed one item,
``port_buffers``, because ``core_rst_n`` reaches its reset synchronizer with no
port buffer. The unchanged flow's global-route database of this commit has the
same net, so this comes from the commit and not from the change.

Not run or still open
---------------------

- The capture branch spends most of the ``rx_clk`` skew: 69.6 ps of the
  specification's 80 ps, flat at SS. The capture registers sit at a port and
  the FIFO registers do not, so only the skew limit binds them.
- The lane's worst hold at FF is +4.6 ps at ``ctl_bit_reverse``, a
  ``core_clk`` input (+4.3 ps at sign-off), against +5.5 ps in release 1.4 and
  +2.7 ps in the unchanged flow of ``64bb9bf``. It was +9.4 ps on global
  routes, and no ``rx_clk`` path is involved.
- The first build with the early branch alone read -1.8 ps of hold at SS at
  the top, on a ``core_clk`` to ``cfg_clk`` path into ``u_cfg_bridge``. The
  final build reads +14.0 ps there. This was not traced further.
- The unchanged flow of ``64bb9bf`` was built once, in a separate checkout,
  and judged only by the figures in the table. The first two builds with the
  change used the routing script of ``ec51852``.
- Only the sign-off checks above were run. No whole sign-off, flat timing
  check, bench, equivalence or hand-off was run. No RTL changed, so the
  benches were not run again.
