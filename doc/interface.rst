Interface
=========

This manual gives what is seen at the ports of ``gazelle_jrx`` and
``jrx_lane`` and in the registers. Resets are active low and asynchronous at
the pin, and each is synchronized inside on the clock of its domain. Port
budgets and clock periods are given in the specification's timing budgets.

Top ports
---------

==================================  ======  =====  ==============  =====  ==================================================
Port                                Dir     Width  Clock           Edge   Function
==================================  ======  =====  ==============  =====  ==================================================
``core_clk``                        in      1                      north  core clock, 1.125 GHz
``core_rst_n``                      in      1      async           north  reset of the core domain of the top and all lanes
``cfg_clk``                         in      1                      north  register clock, 2:1 with ``core_clk``
``cfg_rst_n``                       in      1      async           north  reset of the AXI slave and mirror
``sysref``                          in      1      ``core_clk``    north  SYSREF, rising edge used
``rx_clk0`` to ``rx_clk3``          in      1                      west   recovered clock of lane N's PHY
``rx_rst_n0`` to ``rx_rst_n3``      in      1      async           west   reset of lane N's ``rx`` domain
``phy_data0`` to ``phy_data3``      in      64     ``rx_clkN``     west   PHY word of lane N, bit 0 first on the line
``out_data``                        out     160    ``core_clk``    east   lane N in bits 40N+39:40N
``out_valid``                       out     1      ``core_clk``    east   paced output beat
``out_frame_start``                 out     1      ``core_clk``    east   beat holds the first payload bit of a codeword
``axi_awaddr``, ``axi_araddr``      in      8      ``cfg_clk``     north  byte address, bits 1:0 ignored
``axi_awvalid``, ``axi_awready``    in/out  1      ``cfg_clk``     north  write address handshake
``axi_wdata``                       in      32     ``cfg_clk``     north  write data
``axi_wstrb``                       in      4      ``cfg_clk``     north  byte strobes
``axi_wvalid``, ``axi_wready``      in/out  1      ``cfg_clk``     north  write data handshake
``axi_bresp``                       out     2      ``cfg_clk``     north  write response, OKAY or SLVERR
``axi_bvalid``, ``axi_bready``      out/in  1      ``cfg_clk``     north  write response handshake
``axi_arvalid``, ``axi_arready``    in/out  1      ``cfg_clk``     north  read address handshake
``axi_rdata``                       out     32     ``cfg_clk``     north  read data
``axi_rresp``                       out     2      ``cfg_clk``     north  read response, OKAY or SLVERR
``axi_rvalid``, ``axi_rready``      out/in  1      ``cfg_clk``     north  read data handshake
``scan_en``, ``test_mode``          in      1      static in func  north  scan shift enable, test mode
``scan_in``, ``scan_out``           in/out  9      shift           north  chains 0 to 8
==================================  ======  =====  ==============  =====  ==================================================

The AXI4-Lite slave has no AxPROT inputs. Lane N is ``u_laneN``, and lane 0 is
the northmost. Each switching top port has a buffer of its own in the top,
which the flow inserts.

Transport output
~~~~~~~~~~~~~~~~

A beat is transferred in each cycle with ``out_valid`` high, and there is no
back-pressure. ``out_data`` and ``out_frame_start`` carry meaning only with
``out_valid``. Each lane's 40 bits continue its payload in line order, bit 0
first, and in a beat with ``out_valid`` the bits of a lane that is not running
are zero. While ``out_valid`` is low, ``out_data`` holds the last beat, so
that the 160 outputs do not toggle between beats. After the last lane stops
it keeps that beat until the next beat or a ``core`` reset. ``out_frame_start``
marks the beat that holds the first payload bit of a codeword, and codewords
start at bit 0 and bit 20 of such beats in turn. ``out_valid`` follows the
pacing, 2,313 beats per 2,725 cycles by default, from the first release until
no lane runs. A beat reaches the port 3 core cycles after its read enable, and
at the default settings the first ``out_valid`` comes 5 cycles after the
release point. After a ``core`` reset ``out_valid``, ``out_frame_start`` and
``out_data`` are 0.

The PHY-to-output latency is the time from the ``phy_data`` word that holds a
codeword's first payload bit to the ``out_frame_start`` beat that holds the
same bit. With the clocks in their exact ratio and SYSREF on its grid, it is
the same number of core cycles before and after any reset, as long as the
registers are programmed alike. The top-level bench measures 481 core cycles
at the default settings.

PHY input
~~~~~~~~~

A word is taken in each ``rx_clk`` cycle. No valid is provided, and words are
not taken while the lane's ``rx`` domain is in reset. ``phy_data`` bit 0 is the
first bit on the line unless bit reversal is set for the lane.

SYSREF
~~~~~~

``sysref`` is sampled on ``core_clk`` at the pin, and only its rising edges
count. A pulse must be high for at least one ``core_clk`` cycle. The rules for
starting the release counter, the grid and re-arming are in the
specification's section on the release counter.

AXI4-Lite slave
~~~~~~~~~~~~~~~

The slave handles one transaction at a time. Readies are registered. In an
idle cycle in which it sees both ``axi_awvalid`` and ``axi_wvalid``, it raises
``axi_awready`` and ``axi_wready`` together in the next cycle. A write address
without its data raises no ready and does not hold back a read. In an idle
cycle with ``axi_arvalid`` and no complete write, ``axi_arready`` rises in the
next cycle, and ``axi_rvalid`` follows two cycles after the read handshake. A
write is answered after the ``core_clk`` working copy has taken the value, so a
read accepted after the B handshake returns the new value. A read returns a
sample taken by the mirror, which copies the working copies and the status in
each ``cfg_clk`` cycle. The next transaction is accepted only after the
response handshake of the last one.

No ready is high while the logic behind it is in reset. The readies,
``axi_bvalid`` and ``axi_rvalid`` fall in the cycle in which the ``cfg`` logic
enters reset. After a fall of ``core_rst_n`` the slave offers no new ready from core edge 3 or 4, and a ready
already offered completes its handshake by core edge 4 at the latest, the edge
at which the working copies enter reset. The outcome of an access taken in
those last cycles is given under `Where requests meet`_. After either reset
the slave opens again only once the working copies are out of reset and the
mirror holds them. The specification's section on resets gives the edges.

=========================  ========================================================================
Reset                      First handshake for a request held from the pin's release
=========================  ========================================================================
``cfg_rst_n``              ready after the 6th ``cfg_clk`` edge, handshake at the 7th
``core_rst_n``             ready after the 11th ``core_clk`` edge when the 1st is a ``cfg_clk`` edge,
                           or after the 12th when it is not (the 6th ``cfg_clk`` edge either way),
                           handshake at the 7th ``cfg_clk`` edge
=========================  ========================================================================

Edges are counted from the pin's rise, which must fall between clock edges
for the count to be exact. A request first offered after the slave has
opened is taken at the ``cfg_clk`` edge after the one that first sees it. A
transaction in progress when the ``cfg`` logic enters reset is abandoned
without a response.

Registers
---------

Registers are 32 bits wide at byte addresses. Bits not listed read 0 and are
ignored on write. ``axi_wstrb`` applies byte by byte to the writable bits. A
byte whose strobe is low keeps its bits, clears no event and gives no command.

================  ================  ======  ============  ============================================================
Address           Name              Access  Reset         Bits
================  ================  ======  ============  ============================================================
0x00              ID                RO      0x4A52_0201   [31:16] block code 0x4A52, [15:8] base revision, [7:0] metal revision
0x04              LANE_CTRL         RW      0x0000_000F   [3:0] lane enable, [7:4] bit reversal, lane N in bits N and 4+N
0x08              RELEASE_PERIOD    RW      0x0000_0AA5   [15:0] release period in core cycles (2,725)
0x0C              RELEASE_OFFSET    RW      0x0000_0064   [15:0] counter value of the release point (100)
0x10              PACING_BEATS      RW      0x0000_0909   [15:0] output beats per release period (2,313)
0x14              COMMAND           WO      reads 0       [0] clear lane counters, [1] re-arm SYSREF
0x18              LINK_STATUS       RO      0             [3:0] lock, [7:4] running, [11:8] out, [16] counter running
0x1C              EVENTS            RW1C    0             see below
0x20 + 0x10 x N   LANE_CORRECTED    RO      0             [23:0] symbols corrected on lane N
0x24 + 0x10 x N   LANE_FAILED       RO      0             [15:0] uncorrectable codewords on lane N
0x28 + 0x10 x N   LANE_SLIPS        RO      0             [7:0] FIFO slips, [15:8] lock losses on lane N
0x2C + 0x10 x N   LANE_DESKEW       RO      0             [6:0] start age at the last release point, [15:8] fill
================  ================  ======  ============  ============================================================

A read of 0x60 to 0xFC returns 0 with SLVERR, and a write there is ignored
with SLVERR. A write to a read-only register within 0x00 to 0x5C is ignored
with OKAY. A read of COMMAND returns 0 with OKAY.

ID
~~

The high half of ID, 0x4A52, identifies the block and is the same in every
release. The low half identifies the layout and is set by this rule:

* The base revision (bits 15:8) counts the revisions of the block that are
  built again through every mask layer. A full-layer revision adds one to it
  and sets the metal revision to 1.
* The metal revision (bits 7:0) counts the layouts made on one base. The base
  layout itself reads 1, and each revision that changes only metal and via
  layers on an earlier layout adds one, while the base revision stays.

A release that changes neither the RTL nor any mask keeps the ID of the layout
that it ships. Releases 1.0 to 1.3 predate the rule and read 0x0001, which the
rule reads as base 0, metal 1, although each of releases 1.1 to 1.3 rebuilt at
least one level through every layer. The ID therefore does not tell those four
apart, while every layout from release 1.4 on reads an ID of its own.

=======  ===============================================  ============  ====  =====
Release  Layout                                           ID            Base  Metal
=======  ===============================================  ============  ====  =====
1.0      first layout of both levels                      0x4A52_0001   0     1
1.1      top rebuilt through every layer, lane as 1.0     0x4A52_0001   0     1
1.2      both levels rebuilt through every layer          0x4A52_0001   0     1
1.3      both levels rebuilt through every layer          0x4A52_0001   0     1
1.4      metal-only revision of release 1.3's layouts     0x4A52_0002   0     2
1.5      both levels rebuilt through every layer          0x4A52_0101   1     1
1.6      top rebuilt through every layer, lane as 1.5     0x4A52_0201   2     1
=======  ===============================================  ============  ====  =====

Controls
~~~~~~~~

LANE_CTRL, RELEASE_PERIOD, RELEASE_OFFSET and PACING_BEATS are working copies
on ``core_clk``. They reset only with ``core_rst_n``, and a ``cfg`` reset leaves
them as they are. A LANE_CTRL write takes effect only with ``axi_wstrb[0]``
high.

=================  ===================================================================================
Field              Effect
=================  ===================================================================================
lane enable        A cleared bit holds the lane's search in restart. The lane drops lock, and a
                   running lane is taken out. Its out bit stays clear.
bit reversal       Exchanges ``phy_data`` bits *i* and 63 - *i* of the lane before the gearbox. A
                   change while the lane is locked breaks the headers, and the lane relocks.
RELEASE_PERIOD     A value below 256 behaves as 256 and reads back as written.
RELEASE_OFFSET     Must be below the period, or no release point occurs.
PACING_BEATS       Must not exceed the period. A larger value behaves as the period.
=================  ===================================================================================

RELEASE_PERIOD, RELEASE_OFFSET and PACING_BEATS are set while the release
counter is stopped, which is after a ``core`` reset or before a re-arm edge.
A change of RELEASE_OFFSET while the counter runs moves the release point.
Running lanes then fail the check at the new point, set their drift events and
are released again one period later, with a latency changed by the move.

COMMAND
~~~~~~~

Each bit acts once per write in which it is 1. Bit 0 clears the four lanes'
status counters in one ``core_clk`` cycle. Bit 1 re-arms SYSREF capture, and
the next rising SYSREF edge restarts the release counter at 0 whatever its
value. Until that edge the counter keeps running.

LINK_STATUS
~~~~~~~~~~~

=======  ================  ==============================================================================
Bits     Field             Set when
=======  ================  ==============================================================================
[3:0]    lock              lane N is locked to the sync header
[7:4]    running           lane N is released and read
[11:8]   out               lane N is enabled, not running, and was missing at a release point or taken out
[16]     counter running   the release counter runs
=======  ================  ==============================================================================

EVENTS
~~~~~~

Each bit is set by a ``core_clk`` event and stays set until a write with a 1 in
that bit clears it. When an event and a clear meet in one cycle, the event
wins and the bit stays set. EVENTS clears on a ``core`` reset and keeps its
bits through a ``cfg`` reset.

=========  ==================  ==============================================================================
Bits       Event               Set when
=========  ==================  ==============================================================================
[3:0]      drift               running lane N fails the check at a release point while enabled and locked
[7:4]      deskew overflow     running lane N's buffer is written while it holds 128 beats
[11:8]     deskew underflow    running lane N is read by the pacing while its buffer is empty
[15:12]    lock lost           enabled lane N drops lock
[19:16]    missing             enabled lane N is not running and is not released at a release point
[20]       SYSREF off grid     a rising edge is seen while the counter runs, is not at RELEASE_PERIOD - 1,
                               and no re-arm is pending
=========  ==================  ==============================================================================

Lane counters
~~~~~~~~~~~~~

LANE_CORRECTED, LANE_FAILED and LANE_SLIPS show the lane's saturating
counters. They clear on a ``core`` reset and on COMMAND bit 0. LANE_DESKEW
bits [6:0] give the age, in beats, of the lane's newest codeword start at the
last release point, for every lane whether or not it was released. The age
saturates at 127, and 127 also means that no start was seen since the lane
was last enabled and locked. Bits [15:8] give the current fill of the lane's
deskew buffer, 0 to 128 beats, and read 0 while the lane is not running. Each
register is one sample, but different registers are sampled in different
``cfg_clk`` cycles.

Lane ports
----------

=======================  =====  =====  ==============  =====  ==============================================
Port                     Dir    Width  Clock           Edge   Function
=======================  =====  =====  ==============  =====  ==============================================
``rx_clk``               in     1                      west   recovered PHY clock
``rx_rst_n``             in     1      async           west   reset of the ``rx`` domain
``phy_data``             in     64     ``rx_clk``      west   PHY word
``core_clk``             in     1                      east   core clock
``core_rst_n``           in     1      async           east   reset of the core domain
``ctl_enable``           in     1      ``core_clk``    east   lane enable
``ctl_bit_reverse``      in     1      ``core_clk``    east   bit reversal of the PHY word
``ctl_clear``            in     1      ``core_clk``    east   one-cycle pulse that clears the counters
``lane_data``            out    40     ``core_clk``    east   payload beat, bit 0 first
``lane_valid``           out    1      ``core_clk``    east   beat valid
``lane_frame_start``     out    1      ``core_clk``    east   beat holds the first payload bit of a codeword
``lane_frame_half``      out    1      ``core_clk``    east   with the start, that bit is bit 20
``sts_lock``             out    1      ``core_clk``    east   locked to the sync header
``sts_corrected``        out    24     ``core_clk``    east   symbols corrected
``sts_failed``           out    16     ``core_clk``    east   uncorrectable codewords
``sts_slips``            out    8      ``core_clk``    east   FIFO slips
``sts_lock_losses``      out    8      ``core_clk``    east   lock losses
``scan_en``              in     1      static in func  east   scan shift enable
``test_mode``            in     1      static          east   test mode
``scan_in``              in     2      shift           east   chain 0 on ``core_clk``, chain 1 on ``rx_clk``
``scan_out``             out    2      shift           east   chain outputs
=======================  =====  =====  ==============  =====  ==============================================

The ``ctl_*`` inputs are captured by registers at the pins, and the lane's
outputs come straight from registers at the east edge. ``ctl_*`` inputs are
ignored while the lane's core domain is in reset.

A beat is transferred in each cycle with ``lane_valid`` high. The two beats of
each 257-beat pair that carry codeword starts are the first beat (start at bit
0) and beat 128 (start at bit 20, ``lane_frame_half`` set). The first codeword
after each lock is not output, and output begins at bit 0 with the codeword
after it. ``sts_lock`` falls at once on loss of lock, while the codewords
already in the decoder go on leaving the lane for up to about 440 cycles, the
last possibly cut short and uncorrected. A user of the lane must ignore its
beats from the fall of ``sts_lock``, as the top does. The counters saturate at
their maximum, and a ``ctl_clear`` and a count in the same cycle leave the
counter at 0. ``sts_lock_losses`` counts every fall of lock, one caused by
clearing ``ctl_enable`` included.

Where requests meet
-------------------

==========================================================  ==============================================================
Case                                                        Outcome
==========================================================  ==============================================================
AXI write and read both pending in an idle cycle            the write is taken first
AXI write address without write data, or the reverse        no write ready rises until both are valid, and a read
                                                            can be taken meanwhile
new AXI request during a transaction                        waits until the last response handshake is done
AXI read of a register just written                         returns the new value once the B handshake is done
AXI write waiting for the core side at a ``core`` reset     the write is lost and answered with SLVERR
AXI write answered before a ``core`` reset                  lost to the reset, the register reads its default
AXI read taken by core edge 4 after ``core_rst_n`` falls    returns the value held before the reset
AXI transaction in progress at ``cfg_rst_n``                abandoned without response, a value already taken by the
                                                            working copy is kept
EVENTS bit set by an event and cleared in the same cycle    stays set
EVENTS write with 0 in a bit                                no effect on that bit
COMMAND clear and a counter increment in the same cycle     the counter is 0
COMMAND re-arm and a SYSREF edge                            an edge after the B response of the re-arm write restarts
                                                            the counter. An edge seen in the cycle the re-arm
                                                            arrives is judged without it, and the re-arm waits for
                                                            the next edge
SYSREF edge while ``core`` logic is in reset                ignored, and a SYSREF still high when the reset ends
                                                            is not taken
deskew buffer write while 128 beats are held                overflow, even when the same cycle reads
paced read of an empty deskew buffer                        underflow, even when the same cycle writes
SRAM read and write of one address in one cycle             the read returns the old word
lane drops lock in the cycle of a release point             the lane is not released, and it is missing
release point and a lane fault in one cycle                 the lane is taken out and flagged
running lane disabled                                       taken out, no event, out bit clear
==========================================================  ==============================================================
