Integration notes
=================

``gazelle_jrx`` is integrated as a hard block with four ``jrx_lane`` partitions
inside. The converter-interface die carries four such blocks, one per link.
These notes give what the chip must provide at the block's pins, how the
block is brought up and what latency it keeps. Ports and registers are
specified in the interface manual, and the port budgets in the specification's
section on timing budgets.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff``: the
GDS, the LEF, the Liberty views at SS, TT and FF, the netlist, the SPEF of the
routed extraction for each of those corners and the SDC of each mode
(``func`` and ``shift``), the table of spare cells, with the skew schedule and
a manifest of every file.
Each view is read back before the manifest is written. The chip places
``gazelle_jrx`` from its LEF and times it from its Liberty views, whose arcs
count from the clock pins, or from its netlist and SPEF with the lane's views
below it.

Each level's spare-cell table (``jrx_lane_spares.csv``,
``gazelle_jrx_spares.csv``) lists every spare cell with its cell, its location
in um and the unit nearest to it, written from the routed layout. Every input
of a spare is on its cluster's tie-low net and every output is open, so a
metal-only change connects a spare by rerouting these nets alone. A spare
that such a change has connected is marked in the table's ``used_by_patch``
column with its connections.

Release 1.6 changes the register slave of release 1.5 (interface manual,
section "AXI4-Lite slave"). The top is built again through every mask layer,
so its views change and none of its masks of release 1.5 stands. The lane's
RTL is unchanged, and its layout equals release 1.5's byte for byte. The
outlines, the pin places and the scan chains are those of release 1.5.
Software tells the releases apart by the ID register, whose low half gives
the base and metal revisions (interface manual, section ID).

Outline and pins
----------------

The outlines follow from rules in the floorplan scripts, and their sizes change
with each layout. The lane's core holds its routed cells, taps and SRAMs at 53%
utilization in a 2:1 rectangle with the long side east-west. The top's core is
the four lanes stacked north to south with 8 um channels, a 16 um column west
of them for the PHY port buffers and a 35 um strip east of them for the deskew
SRAMs and the output logic. Sign-off holds the lane's die to at most
12,450 um2 and the top's die to at most 72,400 um2. The dies of the last
recorded layout are listed under `Layout figures`_.

Lane 0 is the northmost, and lane N's band is the height of ``u_laneN``. Pins
on the west and east edges are on M4 and pins on the north edge on M5. The
south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 8 76 8 8

   * - Edge
     - Pins
     - Layer
     - Count
   * - west
     - ``rx_clkN``, ``rx_rst_nN`` and ``phy_dataN`` within lane N's band
     - M4
     - 264
   * - east
     - ``out_data[40N+39:40N]`` within lane N's band, south of its deskew
       SRAM, and ``out_valid`` and ``out_frame_start`` beside the channel
       between lanes 1 and 2
     - M4
     - 162
   * - north
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``, ``sysref``,
       the AXI4-Lite ports, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out``, all above the east strip
     - M5
     - 123

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Clock
     - Source and pin
     - Requirement
   * - ``core_clk``
     - chip PLL, north pin
     - 1.125 GHz
   * - ``cfg_clk``
     - chip divider from ``core_clk``, north pin
     - 562.5 MHz, rising edges aligned with alternate ``core_clk`` edges
   * - ``rx_clkN``
     - lane N's PHY, west pin
     - 9/16 of ``core_clk`` in frequency, any phase

Each port budget counts from the mean arrival of its clock at the block's own
port registers, not from the clock pin. Seen from the pin, every input window
and every output's valid time therefore lie later by the insertion of the
block's clock tree, and the chip must allow for it. An ``out_data`` bit, for
example, reaches its pin at most 888.9 - 400 = 488.9 ps after ``core_clk``
reaches the port registers, and so that insertion later than 488.9 ps after the
edge at the pin. With the insertion at SS under `Layout figures`_, a transport
register clocked at the block pin's edge would keep only a few tens of
picoseconds, so the chip clocks its transport registers with a similar
insertion or times the path from the block's views. In the same way each PHY
word must stay at its pin until the ``rx_clk`` insertion after the ``rx_clkN``
edge that captures it, and the next word must be valid at the pin at most 630
ps after the clock has reached the capture registers. The insertion figures are
at SS with the late derate, and hold is found from the FF views.

``cfg_clk`` and ``core_clk`` are timed together as one synchronous pair. The
block delays ``cfg_clk`` inside until its mean arrival meets that of
``core_clk``, on the assumption that the two pins rise together. Skew between
the pins adds directly to the paths between the two clocks, so the chip must
deliver the divider's output aligned with ``core_clk`` at the pins and time
the pair from their common source.

Each ``rx_clk`` is asynchronous in phase, but the system must lock its
frequency to 632.8125 MHz, exactly 16:9 against ``core_clk``, for example by
deriving the PHY reference and the core PLL from one source. Phase wander is
absorbed by the elastic FIFO. The release period and read pacing assume the
exact ratio, under which 18 frames take 2,725 core cycles. A clock that drifts
against ``core_clk`` moves the sync header and breaks lock (Where in the JESD
world is bitstream alignment?, section Design Guide: Why is my RX not Locking?).

A lasting frequency offset is a system fault. The block does not correct it. It
detects it and reports it as drift, takes the lane out and releases it again.
An offset of *f* ppm moves a running lane's start age by 2,452.5 x *f* x 10^-6
beats per release period. As an example, periods of 0.8889 ns and 1.580 ns
instead of the exact ratio give 169 ppm and 0.41 beats per period. A lane
released with its age at 32 is then flagged after about 77 periods (0.19 ms),
as the reference model prints.
Offsets large enough to run ``rx_clk`` above 703 MHz also slip the FIFO.

In scan shift all clock pins run at 100 MHz.

Power
-----

The top's grid has rails on M1 and M2 and straps on M5 to M9. M8 and M9 carry
the chip's feed. Their straps are 2.0 um wide, M8 running east-west and M9
north-south, with one VDD and one VSS strap in every 10 um, 1.2 um apart, out
to the die edge. The M9 straps are the block's supply pins. Each lane is fed
through its own M5 straps, which the top's M6 straps cross, and each deskew
SRAM has M5 straps of its own over its east part, with M7 straps of its own
over them.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The lane has 0.75% and the top 2.25%. Sign-off feeds the top
from bumps on M9, 50 um apart for each rail, with the ground bumps half a pitch
east of the supply bumps and each 16 um pad joined to every strap of its rail
beneath it. The chip's bump map must place a bump of each rail at least that
densely over the block. The lane is fed over its M5 straps. Each SRAM counts
at least the 3 mW that the plan assumes: a symbol-buffer SRAM draws about
1.6 mW in its typical-only view at the workload and is given 1.4 mW more, and
a deskew SRAM draws about 4.3 mW in that view. These SRAM figures, and every
drop that includes them, are estimates.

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
after the eighth or ninth. In ``test_mode`` the resets have no effect, and in
operation ``test_mode`` and ``scan_en`` are held low.

A ``core`` reset returns the registers to their defaults and stops the release
counter. After it the registers are programmed and SYSREF is given again. A
``cfg`` reset needs no action and leaves the link running. After an ``rx``
reset the lane comes back by itself at its former latency.

Bring-up
~~~~~~~~

1. Start all clocks, hold ``test_mode`` and ``scan_en`` low, and release all
   resets.
2. Write LANE_CTRL, RELEASE_PERIOD, RELEASE_OFFSET and PACING_BEATS, and clear
   EVENTS.
3. Wait until LINK_STATUS shows lock on the enabled lanes.
4. Give SYSREF. LINK_STATUS shows the counter running.
5. After one release period, clear EVENTS. After one more period, check that
   the enabled lanes are running, that their out bits and EVENTS are clear,
   and that their LANE_DESKEW ages lie in the window.

The first codeword after each lock is not output, so a lane's first codeword
start reaches its deskew buffer about a frame and a lane latency after lock.
A SYSREF given soon after lock puts the first release point before that
start. Every lane is then missing there, sets its missing event and is
released at the next release point, and step 5 clears those events.

SYSREF
------

``sysref`` is sampled on ``core_clk`` at the north pin with the input delay of
the specification's port budget, and it must be high for at least one
``core_clk`` cycle. Its rising edges must come at a multiple of RELEASE_PERIOD,
2,725 core cycles (2.422 us) by default. One edge after each ``core`` reset is
enough, and a periodic SYSREF is accepted. That edge must rise after the top's
``core`` logic has left reset, because an earlier one can be ignored (the
specification's section on the release counter gives the edges). An edge off
the grid sets EVENTS bit 20 and is otherwise ignored.

The grid can be moved only by COMMAND bit 1 (re-arm), after which the next
rising edge restarts the counter. Re-arming while lanes run moves their release
points, and they are released again under the young-start rule with a new
latency. The PHY-to-output latency stays the same across resets only when each
SYSREF after a ``core`` reset keeps the system's grid.

PHY-to-output latency
---------------------

The latency of lane N runs from the first payload bit of a codeword on lane
N's line to the rising ``core_clk`` edge at the block pin on which the
``out_data`` beat that carries the same bit leaves with ``out_frame_start``
set. The first payload bit is the bit after the 10-bit sync header, bit 0 of
symbol c_543. It arrives in the ``phy_dataN`` word that the rising
``rx_clkN`` edge at the pin captures, as line bit *b* of that word, which is
``phy_dataN`` bit *b*, or bit 63 - *b* when bit reversal is set. Its time is
taken as (63 - *b*) / 64 of an ``rx_clk`` period before that edge, as if the 64 bits of each word arrived evenly over the
period that ends at its capture edge. The transport layer takes the beat on
the next ``core_clk`` edge, one cycle later.

Counted this way, every codeword of a release period has the same latency in
every period. Counted from the capture edge itself, the latency is smaller by
(63 - *b*) / 64 x 16/9 core cycles (0 to 1.75 cycles). That part changes from
period to period, because a release period of 98,100 line bits is not a whole
number of 64-bit words. The codeword's first bit moves by 52 bit positions in
its word each period, and the pattern repeats every 16 periods.

The release point fixes the output edge. Take edge 0 as the ``core_clk``
edge that first samples SYSREF high. The counter is 0 in the cycle after edge
1, the release point is the cycle that follows edge RELEASE_OFFSET + 1, the
first paced read is two cycles later and the beat reaches the port 3 cycles
after that. The ``out_frame_start`` beat of the codeword released at a release
point therefore leaves on edge RELEASE_OFFSET + 6, plus a whole number of
release periods. This holds while PACING_BEATS is at least half of
RELEASE_PERIOD and below it, as at the line-rate setting of 2,313 beats in
2,725 cycles. The time of the codeword at the PHY is set by the system, so
the latency is RELEASE_OFFSET + 6 core cycles plus the time from that
codeword's first bit at the PHY to edge 0. Each core cycle added to
RELEASE_OFFSET adds one core cycle to the latency of every lane and 0.9
beats to each lane's start age, as long as every age stays within 0 to 63
beats. The window thus lets the latency be placed within 71.1 core cycles
(63.2 ns). RELEASE_PERIOD only sets how often the release points recur. The
latency repeats from period to period only when RELEASE_PERIOD is a multiple
of 2,725 cycles, which is 18 frames, with PACING_BEATS the same multiple of
2,313 and SYSREF on that grid.

All lanes leave in the same beat, so the lanes' latencies differ by their
skew at the PHY pins. The 18 codewords of a period also differ slightly from
one another, because the beats are read at an even pace while codeword starts
reach the deskew buffers on the gearbox's valid pattern.

The top-level testbench measures the latency at this point. Its PHY source
drives each word at a falling ``rx_clk`` edge and records the rising edge that
captures it with the start bit's position in the word. The output checker
samples the port at the falling edge of ``core_clk`` and credits the beat to
the rising edge before it. In the RTL both ends lie at the pins. Every run
that prints a figure reports lane 0's latest release (the codeword released
at the release point) and the largest latency of any lane and codeword. The
checker compares each codeword's latency with that of the same codeword of an
earlier period and fails the run on any difference. Each reset run and the
``drift`` run also print the latency of every lane that the event touches at
the first release point after it, beside that lane's figure before it, and
fail when the two differ by more than 0.01 core cycles. That is the resolution
of the printed figures, while a changed release moves the latency by whole
cycles. SYSREF is placed by the bench, and RELEASE_OFFSET stays at its default
of 100. The lanes' ages at the first release point are 26 to 31 beats in the
simulator and 24 to 31 beats in sign-off's simulation at commit ``c4d8cf5``,
which draws other lane phases from the same seed. In the simulator
RELEASE_OFFSET could therefore move the latency of these lanes by about 29
cycles down or 35 cycles up.

The runs below were made with ``make bench-NAME`` at commit ``160aee7``, on
RTL unchanged since commit ``d55e2b7``. The latency check of ``make
check-latency`` (``scripts/check_latency.py``) runs the first four and
``drift`` (and ``errors`` since release 1.5), and passed there with lane 0 at 481.37 core cycles in every run and
every figure after an event equal to the one before it (run record "Latency
across resets and relock"). Lanes 0 to 3 measure 481.37, 476.82, 476.49 and
476.52 core cycles, before and after every event. ``make bench`` and ``make
check-latency`` gave the same figures at commit ``c4d8cf5``, and the latency
check gave them again in the release run of commit ``303cb6c`` (run record
"Release 1.1"). In the release run of commit ``31c2044`` it gave lane 0's
481.37 core cycles in every run and every figure after an event unchanged
again (run record "Release 1.2"), and in that of commit ``90d0e9f`` as well
(run record "Release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Event in mid-traffic
     - Latency compared after it
   * - ``workload``
     - none, four lanes at line rate with errors
     - lane 0 only, 481.37 cycles
   * - ``reset_core``
     - ``core_rst_n`` for 20 ``cfg_clk`` cycles and SYSREF again on the grid,
       then three ``core_rst_n`` pulses of 300 ps near the end of a
       codeword's search
     - every lane, on codeword 45 and again on codeword 117
   * - ``reset_cfg``
     - ``cfg_rst_n`` for 10 ``cfg_clk`` cycles while the output runs
     - every lane, on codeword 27
   * - ``reset_rx``
     - ``rx_rst_n0`` to ``rx_rst_n3``, each alone for 20 ``rx_clk`` cycles,
       after which the lane relocks and returns
     - lanes 0 and 1 on codeword 27, lanes 2 and 3 on codeword 63
   * - ``drift``
     - Lane 1 drifts out of its window and then slips the FIFO above 703 MHz,
       relocks and returns.
     - lane 1 on codeword 45
   * - ``errors``
     - Eight bad headers in a row drop the lock of every lane, which relocks
       and returns.
     - every lane, on codeword 387 (commit ``8372495``)
   * - ``skew``
     - Lane 1 is reset, relocks, is missing at the next release point and
       returns one period later on codeword 63.
     - not printed

The figure is 481.37 core cycles, which is 427.9 ns at 1.125 GHz (428.9 ns at
the bench's 891 ps clock). The largest latency of any lane and codeword is
481.48 cycles in the workload run. In ``reset_cfg`` no lane is released again,
and the figure after the reset is that of codeword 27, which the running lanes
carry at the next release point. A returning lane comes back on a codeword at
the same place in the release period as that of its first release, codeword 9
(27, 45, 63 and 117 are 9 plus whole periods of 18), so its release point and
its codeword are both whole periods later and its latency is unchanged.

The figure depends on the bench's random lane phases and skew, which differ
between simulators for the same seed. Sign-off runs the bench in its own
simulation and records ``bench_latency_cycles``, the largest latency of any
lane rounded up to whole cycles. Its bench check at commit ``c4d8cf5`` gives
482, with lanes 0 to 3 at 478.65, 481.74, 474.70 and 474.56 core cycles, again
the same after every event (run record "Latency across resets and relock").
The release run of commit ``303cb6c`` gives the same 482 and the same four
lane figures (run record "Release 1.1"), and that of commit ``31c2044`` gives
482 again (run record "Release 1.2"), as does that of commit ``90d0e9f`` (run
record "Release 1.3"). On the same lane phases both
simulations print the same figures. The release run of commit ``0e5d598``
recorded 481 (run record "Release 1.0"), because its bench drove SYSREF at a
``core_clk`` edge, which sign-off's simulation took one edge earlier than the
simulator, so that every lane there measured one cycle less.

Release offset and lane skew
----------------------------

At each release point a lane is released only if its newest codeword start is
younger than 64 beats. This window is 71.1 core cycles (63.2 ns) at line rate,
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
which change by at most one beat between release points while the clocks stay
in their ratio:

1. Bring the link up with the default offset of 100 and read the age *A* of
   each enabled lane, whether it is running or missing.
2. Codeword starts repeat once per 128.5 beats. Place the ages on a circle of
   128.5 beats and take the smallest arc that holds them all. Its length is the
   skew in beats, and it must be well below 64 beats to leave room at both ends.
3. With *C* the middle of that arc, add (32 - *C*) / 0.9 core cycles to
   RELEASE_OFFSET, modulo the period. One core cycle of offset moves every age
   by 0.9 beats.
4. Write the offset with the counter stopped (after a ``core`` reset, before
   SYSREF), give SYSREF, and check that the ages lie near 32 with no lane out.

A change of the offset while the counter runs also works, but the running lanes
report drift once and return one period later. A move of one cycle later is
the exception while PACING_BEATS is below the period, and the running lanes
follow it at once without an event.

Scan
----

The block has nine chains, shifted at 100 MHz with ``scan_en`` and
``test_mode`` held at 1. ``test_mode`` stays at 1 through shift and capture,
because it holds the reset synchronizers' outputs inactive. The synchronizers
are not in the chains. Clock gates are enabled by ``scan_en`` during shift.

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 10 18

   * - Chain
     - Clocks in chain order
     - Contents
     - Flops
     - Lock-up latch
   * - 0 to 3
     - ``core_clk``
     - lane N's chain 0
     - 3,021
     - none
   * - 4 to 7
     - ``rx_clkN``, ``core_clk``
     - lane N's chain 1
     - 3,021
     - ``u_laneN/scan_lockup_1_1``
   * - 8
     - ``cfg_clk``, ``core_clk``
     - the top's 465 ``cfg_clk`` flops, then its 1,017 ``core_clk`` flops
     - 1,482
     - ``scan_lockup_8_1``

``scan_in[N]`` and ``scan_out[N]`` belong to chain N. A pattern takes 3,021
shift cycles, against 5,704 in release 1.4, whose chains 0 to 3 held 5,704,
5,704, 5,704 and 5,701 flops, chains 4 to 7 held 593 and chain 8 held 465. A
lock-up latch is transparent while its clock is low and adds no shift cycle,
so each bit appears at ``scan_out[N]`` exactly as many edges after it enters
as the chain has flops. The lengths, latches and polarities were counted by
``scripts/scan_chains.py`` on the netlists of the run in run record "Balanced
scan chains", where a scan shift through every chain passed, and no spare
flop sits in a chain. The same script gives the length and polarity of each
chain of the delivered netlist for the test program.

In ``shift`` the scan ports have 4 ns of the 10 ns period as their budget,
counted from the mean arrival of the clock of the first flop behind a
``scan_in`` port or of the last flop before a ``scan_out`` port, like the
functional ports, so every ``scan_out`` port is timed on ``core_clk``.
``scan_en`` is held at 1 there and at 0 in ``func``, so
neither mode times its change. The layout bounds the path from the
``scan_en`` pin to every flop and clock gate at 6 ns, the shift period less
the 4 ns port budget. The chip must therefore change ``scan_en`` at the pin at
most 4 ns after the test clock edge that precedes the first edge that must see
the change.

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
comes 5 cycles after the first release point. A lane that loses lock is taken
out at once, reads as zero and returns by itself after it relocks.

Layout figures
--------------

Figures come from the release run of commit ``fce7674`` (run record
"Release 1.6"), in which a clean checkout built both levels from the RTL with
``make signoff``. Clock figures are measured flat across both levels at SS
with the late derate.

All 20 SRAMs are ``fakeregfile_128x64``, whose kit views have a typical corner
only. Their paths are timed with derates on the typical figures that stand
for the kit's own spread from TT to FF and SS (the specification, section "SRAM
margin"), so every figure marked as an estimate below rests on that model until
views for the signing corners exist.

.. list-table::
   :header-rows: 1
   :widths: 32 20 20 18 8

   * - Figure
     - Lane
     - Top
     - Limit
     - Estimate
   * - die
     - 155.20 x 78.84 um, 12,236 um2
     - 208.39 x 341.55 um, 71,174 um2
     - 12,450 and 72,400 um2
     - no
   * - ``core_clk`` insertion, pin to any sink
     - 448.6 ps, both levels
     - 
     - 595 ps
     - yes
   * - ``core_clk`` arrival at sinks without an offset
     - 411.2 to 448.6 ps, both levels
     - 
     - 100 ps spread
     - yes
   * - ``core_clk`` port registers from their mean
     - 
     - 3.6 ps
     - 44.4 ps
     - yes
   * - ``rx_clkN`` insertion and skew
     - 129.9 to 130.3 ps and 65.7 to 65.8 ps in each lane, the PHY
       capture registers on their own early branch
     - 
     - 350 ps and 80 ps
     - no
   * - ``cfg_clk`` against ``core_clk`` at the crossing registers
     - 35.4 ps
     - 
     - 100 ps
     - yes
   * - deskew SRAM gate offset, planned 110 ps early
     - 
     - 108.0 ps
     - within 15 ps of plan, at most 120 ps
     - yes
   * - symbol-buffer SRAM gate offset, planned 60 ps early
     - 56.5 ps in each lane
     - 
     - within 15 ps of plan, at most 120 ps
     - yes
   * - setup slack at SS
     - +43.7 ps
     - +91.5 ps
     - 0
     - yes
   * - hold slack at FF
     - +1.4 ps
     - +4.6 ps
     - 0
     - yes
   * - output paths, setup at SS and hold at FF
     - 
     - +251.0 ps and +53.7 ps
     - 0
     - no
   * - worst hold on ``cfg_clk`` paths, flat, SS
     - 2.0 ps, both levels
     - 
     - 0
     - no
   * - static IR drop per rail, VDD and VSS
     - 0.37% and 0.44%
     - 1.19% and 1.00%
     - 0.75% and 2.25%
     - yes
   * - power at the workload, the top with its lanes
     - 24.31 mW
     - 118.7 mW
     - none
     - yes
