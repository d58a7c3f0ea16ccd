Balanced scan chains
====================

Release 1.4's nine chains held 5,704 flops (chains 0 to 2), 5,701 (chain 3),
593 (chains 4 to 7) and 465 (chain 8), as the run record "Checks" gives them.
Every pattern therefore took 5,704 shift cycles, although the 25,650 chain
flops average 2,850 a chain. The cause was the chain table of each level. A
chain held the flops of one clock only, so each lane's 5,449 ``core_clk``
flops formed one chain, which the top lengthened with a segment of its own
``core_clk`` flops, while the 593 ``rx_clk`` flops of a lane and the top's 465
``cfg_clk`` flops formed short chains of their own.

Fix
---

A chain now lists its clocks in chain order, and the flops of a clock that
several chains share are dealt to the shortest of them, so the lane's two
chains come out at 3,021 flops each. Lane chain 1 holds the 593 ``rx_clk``
flops, a lock-up latch and the other 2,428 ``core_clk`` flops. The top's chains
0 to 7 are the lanes' own, wired from port to port in the RTL, and chain 8
holds the top's 465 ``cfg_clk`` flops, a lock-up latch and its 1,017
``core_clk`` flops. Each latch is a ``DLLx1_ASAP7_75t_R`` on the clock of the
flop before it, placed beside that flop and open while that clock is low, so
the flop after it takes the bit half a shift period after launch and the chain
gains no cycle. Each clock's segment is split in bands from north to south and
walked along rows from the end nearest the segment before it, with the first
synchronizer stages at its front.

In ``shift`` the lane's elastic FIFO exceptions covered every path from
``rx_clk`` to ``core_clk`` and so would have covered the latch. Without them the
timer still checks the flops' D pins in ``shift``, and the FIFO's synchronizer
first stages failed hold at FF by up to 150 ps between the two trees
(``u_lane3/u_elastic_fifo.u_slip_sync.first_stage$_DFF_P_/D``, -150.0 ps in
flat timing). The bound therefore stays in ``shift``, but only from the
``rx_clk`` flip-flops, so the step from the latch is timed with no exception.
The lane's ``scan_out[1]`` and the top's ``scan_out[4]`` to ``scan_out[8]`` now
end on ``core_clk`` flops and take their budgets on that clock.

At 4 threads the design check after global placement stopped the lane on 15
clock gates whose test enable timing-driven placement had rebuffered through
a ``CKINVDCx16`` pair. It now accepts the kit's clock inverters in pairs, as
the floorplan check does.

The lane's electrical check fails on ``core_rst_n``, which drives the two
reset pins of its synchronizer with no buffer. The port buffering gives the
port its buffer, and timing-driven global placement takes it off again (the
netlist after global placement at the branch's start shows the same). A step
after global placement that put a buffer back on every switching input
fixed the port, but the lane's detailed route then left 3 violations on one
net at all five seeds, the failure that the base build of the branch's start
also met. That step was dropped, and the miss stands in the pending list.

Runs
----

Both levels were built from commit ``811897b`` with ``make views-jrx_lane``
and ``make route-gazelle_jrx`` at ``PNR_THREADS=4``, followed by ``make
check-scan``, ``make check-flat-timing``, ``make check-clocks``, ``make
check-utilization``, ``signoff run signoff/jrx_lane.toml --only timing,logic``
and ``signoff run signoff/gazelle_jrx.toml --only
timing,structure,crossings,equiv``. Release 1.4's figures are those of its
release run.

=====================================  ==============================  ==============================
Figure                                 Release 1.4                     This run
=====================================  ==============================  ==============================
top chains (flops)                     5,704 (three), 5,701,           3,021 (eight), 1,482
                                       593 (four), 465
longest chain against the mean         5,704, 100.1% above 2,850       3,021, 6.0% above 2,850
shift cycles per pattern               5,704                           3,021
lock-up latches                        none                            5
lane setup at SS, ``func``             +44.6 ps                        +45.1 ps
lane hold at FF                        +5.5 ps                         +8.5 ps
top setup at SS, ``func``              +91.2 ps                        +91.7 ps
top hold at FF                         +6.3 ps                         +5.8 ps
``core_clk`` skew without offset       46.3 ps                         41.5 ps
lane utilization                       53%                             53.0%
=====================================  ==============================  ==============================

The latches' paths in ``shift``, from flat timing of both levels (lane 0
shown, the other lanes within 5 ps):

==============================================================  ===============  ============
Path                                                            Setup at SS      Hold at FF
==============================================================  ===============  ============
last ``rx_clk`` flop to ``u_lane0/scan_lockup_1_1``             +4,836.1 ps      +36.3 ps
``u_lane0/scan_lockup_1_1`` to the first ``core_clk`` flop      +5,058.2 ps      +4,827.8 ps
last ``cfg_clk`` flop to ``scan_lockup_8_1``                    +4,859.7 ps      +28.5 ps
``scan_lockup_8_1`` to the first ``core_clk`` flop              +4,607.2 ps      +5,028.7 ps
==============================================================  ===============  ============

From the reports::

   gazelle_jrx: longest chain 3021 flops, 6.0% above the mean of 2850.0, bound 3135.0 (10% above the mean), 3021 shift cycles per pattern
   chain 4: 3021 flops, 1 lock-up latches, 1994 behind clock gates, 64 bits after exactly 3021 edges, inverted
   chain 8: 1482 flops, 1 lock-up latches, 88 behind clock gates, 64 bits after exactly 1482 edges
   PASS: scan shift, 9 chains
   PASS: flat timing shift FF
   PASS  structure    7 of 7 items passed, 26 s
           note: latches that are listed: 1
   FAIL  electrical   12 of 13 items passed, 222 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The chain check was seen to fail on bad inputs: the top with the lane's chain
table of release 1.4 (``the longest chain holds 5449 flops, above the bound of
3135.0``), the lane with its latch clocked by ``core_clk`` (``lock-up latch
scan_lockup_1_1 is not clocked by the flop before it``) and the lane with the
latch taken out (``steps from ... to ... on another clock without a lock-up
latch``). Before the FIFO's bound was kept in ``shift``, flat timing failed
with ``negative slack in hold core_clk`` at SS and FF.

Unchecked
---------

The top's whole sign-off was not run, nor the lane's layout, decks, bench,
power and drop checks. The shift simulation runs without cell delays, so the
latches' half-period hold margin is shown by timing only. Capture cycles and
pattern counts are unchanged and were not measured.
