Integration notes
=================

``gazelle_jrx`` is integrated as a hard block with four ``jrx_lane`` partitions
inside. The converter-interface die carries four such blocks, one per link.
These notes give what the chip must provide at the block's pins and how the
block is brought up. Port timing is given in the specification, and ports and
registers in the interface manual.

Clocks
------

==============  ==============================  ===========================================================
Clock           Source                          Requirement
==============  ==============================  ===========================================================
``core_clk``    chip PLL, north pin             1.125 GHz
``cfg_clk``     chip divider from ``core_clk``  562.5 MHz, rising edges aligned with alternate ``core_clk`` edges
``rx_clkN``     lane N's PHY, west pin          9/16 of ``core_clk`` in frequency, any phase
==============  ==============================  ===========================================================

``cfg_clk`` and ``core_clk`` are timed together as one synchronous pair, and
the block balances ``cfg_clk`` to ``core_clk`` at the registers that cross.
The divider must therefore deliver ``cfg_clk`` at its pin with the phase the
block's constraints assume, and the chip-level timing must include both clocks
from their common source.

Each ``rx_clk`` is asynchronous in phase, but the system must lock its
frequency to 632.8125 MHz, exactly 16:9 against ``core_clk``, for example by
deriving the PHY reference and the core PLL from one source. Phase wander is
absorbed by the elastic FIFO. The release period and read pacing assume the
exact ratio, under which 18 frames take 2,725 core cycles. A clock that drifts
against ``core_clk`` moves the sync header and breaks lock (Where in the JESD
world is bitstream alignment?, section Design Guide: Why is my RX not Locking?).

A lasting frequency offset is a system fault. The block does not correct it. It
detects it and reports it as drift, takes the lane out and releases it again.
An offset of *f* ppm moves a running lane's start age by 2,313 x *f* x 10^-6
beats per release period. As an example, periods of 0.8889 ns and 1.580 ns
instead of the exact ratio give 169 ppm and 0.39 beats per period. A lane
released with its age at 32 is then flagged after about 82 periods (0.2 ms).
Offsets large enough to run ``rx_clk`` above 703 MHz also slip the FIFO.

In scan shift all clock pins run at 100 MHz.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` are active
low and asynchronous at the pin. They can be asserted and released in any
order and at any time, and each can be used alone in operation. The outcome of
each reset alone is given in the specification. The clock of a domain must run
while its reset is asserted, because the domain enters reset only at the
second clock edge after assertion. A domain leaves reset four or five clock
edges after release. The top's ``core`` logic sits behind a second
synchronizer and enters reset at the fourth ``core_clk`` edge and leaves it
after the eighth or ninth. In ``test_mode`` the resets have no effect.

A ``core`` reset returns the registers to their defaults and stops the release
counter. After it the registers are programmed and SYSREF is given again. A
``cfg`` reset needs no action and leaves the link running. After an ``rx``
reset the lane comes back by itself at its former latency.

Bring-up
~~~~~~~~

1. Start all clocks and release all resets.
2. Write LANE_CTRL, RELEASE_PERIOD, RELEASE_OFFSET and PACING_BEATS, and clear
   EVENTS.
3. Wait until LINK_STATUS shows lock on the enabled lanes.
4. Give SYSREF. LINK_STATUS shows the counter running.
5. After two release periods, check that the enabled lanes are running, that
   their out bits and EVENTS are clear, and that their LANE_DESKEW ages lie in
   the window.

SYSREF
------

``sysref`` is sampled on ``core_clk`` at the north pin with the input delay of
the specification's port budget, and it must be high for at least one
``core_clk`` cycle. Its rising edges must come at a multiple of RELEASE_PERIOD,
2,725 core cycles (2.422 us) by default. One edge after each ``core`` reset is
enough, and a periodic SYSREF is accepted. That edge must rise after the top's
``core`` logic has left reset, because a SYSREF that is already high then is
not taken. An edge off the grid sets EVENTS bit 20 and is otherwise ignored.

The grid can be moved only by COMMAND bit 1 (re-arm), after which the next
rising edge restarts the counter. Re-arming while lanes run moves their release
points, and they are released again under the young-start rule with a new
latency. The PHY-to-output latency stays the same across resets only when each
SYSREF after a ``core`` reset keeps the system's grid.

Release offset and lane skew
----------------------------

At each release point a lane is released only if its newest codeword start is
younger than 64 beats. This window is 75.4 core cycles (67 ns) at line rate,
and RELEASE_OFFSET places it. The lane-to-lane skew that the block supports is
therefore the window less a margin for each start's arrival, which varies with
the valid pattern. A lane released with an age near 0 or 63 has no margin, and
the offset is chosen to put the lanes' ages near the middle of the window.

A lane whose start arrives up to about 64.5 beats after the release point is
reported missing with its age. A lane later than that is released one codeword
behind the others without any flag, because its previous start then lies in
the window. The offset must therefore be found as below, and the skew between
lanes must stay well below 64 beats.

RELEASE_OFFSET is found once per board from the ages that LANE_DESKEW reports,
which do not change while the clocks stay in their ratio:

1. Bring the link up with the default offset of 100 and read the age *A* of
   each enabled lane, whether it is running or missing.
2. Codeword starts repeat once per 128.5 beats. Place the ages on a circle of
   128.5 beats and take the smallest arc that holds them all. Its length is the
   skew in beats, and it must be well below 64 beats to leave room at both ends.
3. With *C* the middle of that arc, add (32 - *C*) x 2,725 / 2,313 core cycles
   to RELEASE_OFFSET, modulo the period. One core cycle of offset moves every
   age by 0.849 beats.
4. Write the offset with the counter stopped (after a ``core`` reset, before
   SYSREF), give SYSREF, and check that the ages lie near 32 with no lane out.

A change of the offset while the counter runs also works, but the running lanes
report drift once and return one period later.

Scan
----

The block has nine chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` held at 1. Clock gates are enabled by ``scan_en`` during shift.
The reset synchronizers are not in the chains, and their outputs are held
inactive by ``test_mode``.

=======  ==============  ==============================================
Chain    Clock           Contents
=======  ==============  ==============================================
0 to 3   ``core_clk``    a segment of top flops, then lane N's chain 0
4 to 7   ``rx_clkN``     lane N's chain 1
8        ``cfg_clk``     the top's ``cfg_clk`` flops
=======  ==============  ==============================================

``scan_in[N]`` and ``scan_out[N]`` belong to chain N. Chain lengths are given
by the flow with the netlist.

AXI4-Lite
---------

The slave uses ``cfg_clk`` as its clock and ``cfg_rst_n`` as its reset, with
an 8-bit byte address. It has no AWPROT or ARPROT input and treats all accesses
alike. The master's AxPROT outputs are left unconnected at this slave, and
where accesses must be restricted by protection type the interconnect must do
it. The slave also holds its readies low during a ``core`` reset and for
about 12 ``core_clk`` cycles after the pin rises. A master that times out on a
missing ready must allow for the length of that reset.

Transport output
----------------

``out_valid`` has no back-pressure, and the transport layer must take each
beat in the cycle it is valid. At the default settings it is high in 2,313 of
each 2,725 cycles with at most two cycles between beats, and the first beat
comes 5 cycles after the first release point. The PHY-to-output latency is
481 core cycles in the top-level bench at the default settings. A lane that
loses lock is taken out at once, reads as zero and returns by itself after it
relocks.

SRAM figures
------------

All 20 SRAMs are ``fakeregfile_128x64``, whose kit views have a typical corner
only. Their paths are timed with a 10% derate on the typical figures, and every
timing, power or IR figure that depends on them is an estimate until views for
the signing corners exist. The simulation model was written for the project,
because the kit's model has other ports. The IR limit assumes 3 mW per macro,
while the Liberty view counts about 3 mW for each clock pin at 1.125 GHz. The
IR figures are therefore conservative.

Power
-----

The static IR drop limit of 3% per rail is split between the levels, with
0.75% inside each lane and 2.25% in the top. The top's grid on M8 and M9 is designed for bumps on M9 about
50 um apart for each rail, and the chip must feed it at that spacing or closer.
