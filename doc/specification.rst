Specification
=============

Gazelle-JRX is the receive link layer of one four-lane JESD204D link with
RS(544,514) forward error correction. Each lane takes 64-bit words from its PHY
on the recovered clock, finds the codeword boundary, corrects up to 15 symbol
errors in each codeword, descrambles the payload and passes it to the top. The
top holds the four lanes until SYSREF sets a common release point and then
drives a 160-bit output at a latency that SYSREF fixes. The process kit is
ASAP7, and the core clock runs at 1.125 GHz.

Sizes and margins in this document are derived from the plan's estimates.
Synthesis and layout replace them, and results are recorded with their runs.
Figures that rest on the SRAM's typical-only model are estimates.

Levels
------

The lane is hardened once and placed four times in the top.

==============  ===============  ======================================  ==========================
Level           Module           Instances                               Planned cells
==============  ===============  ======================================  ==========================
lane partition  ``jrx_lane``     ``u_lane0`` (north) to ``u_lane3``      27,000 each
top             ``gazelle_jrx``  one                                     10,000 own, 118,000 in all
==============  ===============  ======================================  ==========================

The parameter ``KES_CELLS`` sets the number of processing cells in the
key-equation array. It defaults to 16 and is legal from 12 to 24. The lanes are
instantiated without a parameter override.

Clocks and rates
----------------

==============  ===========  ==========  ================================================
Clock           Frequency    Period      Relation
==============  ===========  ==========  ================================================
``core_clk``    1.125 GHz    0.8889 ns   main clock of both levels
``cfg_clk``     562.5 MHz    1.7778 ns   synchronous 2:1 with ``core_clk``, timed
``rx_clk0-3``   632.8 MHz    1.580 ns    asynchronous in phase, locked to 9/16 of ``core_clk``
==============  ===========  ==========  ================================================

The rising edges of ``cfg_clk`` coincide with alternate rising edges of
``core_clk``. The line rate is 40.5 Gb/s, which is 64 bits per ``rx_clk`` cycle
and 36 bits per ``core_clk`` cycle.

The link is used in a deterministic-latency system, in which each PHY's
recovered clock runs at exactly 9/16 of ``core_clk`` (632.8125 MHz). The
constraints time it at 1.580 ns. In that ratio 18 frames (98,100 bits) take
2,725 core cycles, and the release period and read pacing rest on this.
Phase may wander, and the elastic FIFO absorbs it. A lasting frequency offset is
a system fault. The block detects it at the release points and reports it as
drift (see `Drift check`_).

A frame takes 151.39 core cycles at line rate. The gearbox can deliver at most
40 bits per core cycle and saturates at an ``rx_clk`` of 703.125 MHz, where a
frame takes 136.25 cycles.

Line format
-----------

The PHY word carries 64 line bits, and bit 0 is the first bit received. When
bit reversal is set for a lane, word bit *i* is exchanged with bit 63 - *i*
before any other processing. Bit reversal corrects a PHY that presents its
parallel word most significant bit first (Where in the JESD world is bitstream
alignment?, section Design Guide: Why is my RX not Locking?).

After the gearbox the lane works on 40-bit groups. Group bit 0 is the earliest
on the line, and a group holds four 10-bit slots, slot *k* in bits
10k+9:10k. Symbols are sent least significant bit first, and bit *j* of a
symbol is the *j*-th bit of its slot on the line.

A frame is a 10-bit sync header followed by one codeword of 544 symbols, 5,450
bits or 136.25 groups in all. The frame start therefore moves by one slot
from frame to frame. The header is five ones followed by five zeros in line
order, which is the symbol value 0x01F.

The code is RS(544,514) over GF(2^10) as in IEEE 802.3, clause 91. The field
polynomial is p(x) = x^10 + x^3 + 1 (0x409) in polynomial basis, element bit
*j* is the coefficient of alpha^j, and alpha is 0x002. The generator is
g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^29), and the code is systematic,
c(x) = m(x) x^30 + (m(x) x^30 mod g(x)), with t = 15.

The first symbol after the header is c_543 and the last is c_0. The 514 message
symbols c_543 to c_30 come first and the 30 parity symbols c_29 to c_0 last.
Without its header a codeword is 136 groups, and codeword group *n* carries
c_(543-4n) in bits 9:0 up to c_(540-4n) in bits 39:30. Group 128 carries the
last two message symbols in bits 19:0 and the first two parity symbols in bits
39:20.

The payload is the 5,140 message bits of each codeword, in line order. Message
symbol *m* (*m* = 0 is c_543) holds payload bits 10m to 10m+9, with symbol bit
*j* as payload bit 10m+j. The payload is scrambled by the self-synchronous
polynomial 1 + x^39 + x^58, running without restart across codewords, so
s[n] = d[n] ^ s[n-39] ^ s[n-58] and d[n] = s[n] ^ s[n-39] ^ s[n-58]. Header and
parity are not scrambled, and the parity is computed over the scrambled message.

Sync header search
------------------

The search runs on each valid group and tests all 40 bit positions, each with
the nine bits before it. While hunting, the lowest matching position becomes
the candidate. The candidate is checked at the position 5,450 bits later. A
mismatch returns the search to hunting, which resumes in the same group after
the position just checked. The hunt thus moves on through the frame phase.

=======================  =====================================================
Condition                Rule
=======================  =====================================================
lock                     six headers in a row match exactly (the candidate and five checks)
loss                     four header positions in a row without an exact match
restart                  FIFO slip, lane disabled, ``rx`` reset, ``core`` reset
=======================  =====================================================

A restart drops lock at once and returns to hunting. Only exact matches count.

Scrambled data matches the 10-bit header at a given position with probability
2^-10, which is 5,450 x 2^-10 = 5.3 random matches per frame. A random
candidate passes the five checks with probability 2^-50 = 8.9 x 10^-16. Counting
each random match as a candidate, a lane that hunts without pause at 7.43
million frames per second locks falsely at most 3.5 x 10^-8 times per second,
once in 0.90 years of hunting. The true rate is lower, because a candidate holds
the search for the frame in which it is checked. A false lock is dropped after
four missed headers. From a random phase the search locks after 8.2 frames on
average (about 1,240 core cycles), including the six headers. These figures are
printed by the reference model (``PYTHONPATH=model python3 -m jrx_model``),
which also simulates the hunt.

Lane datapath
-------------

Data flows from west to east. The capture register and the FIFO write side run
on ``rx_clk`` and the later units on ``core_clk``.

======================  ===================================================================  ==============
Unit                    Function                                                             Planned cells
======================  ===================================================================  ==============
``rx_capture``          port register for ``phy_data`` on ``rx_clk``                         1,200 with FIFO
``elastic_fifo``        8 x 64 asynchronous FIFO with Gray pointers
``gearbox``             bit reversal, 64 to 40 bits with a valid (about 90% at line rate)    1,500
``sh_search``           sync header search, lock and loss                                    1,500
``boundary_shifter``    40 of 80 bits at the frame offset, header slot removed               1,000
``rs_syndrome``         30 syndromes, four symbols per cycle                                 5,000
``symbol_buffer``       four SRAMs as one 512 x 40 circular buffer                           500
``rs_key_equation``     reformulated inversionless Berlekamp-Massey on ``KES_CELLS`` cells   6,000
``rs_chien_forney``     Chien search and Forney, four positions per cycle                    7,500
``rs_corrector``        error values added, parity dropped                                   1,500 with descrambler
``descrambler``         descrambling and packing of 40-bit beats
``lane_status``         lock and saturating counters                                         1,300
======================  ===================================================================  ==============

The FIFO is written in each ``rx_clk`` cycle and read by the gearbox whenever
it holds a word and the gearbox has room. A write to a full FIFO drops the word
and counts one slip. At line rate the FIFO cannot fill, and a slip means that
``rx_clk`` has run above 703 MHz or that the ratio to ``core_clk`` is broken.

The boundary shifter passes only whole codewords whose header was seen while
locked. The first one is the codeword after the sixth matching header. Each
codeword is 136 groups, marked at group 0 as a start and, for the first
codeword after each lock, as first. A codeword cut short by loss of lock is
abandoned, and the next start restarts the decoder.

Decoder and its latency
~~~~~~~~~~~~~~~~~~~~~~~

The syndrome unit computes S_i = r(alpha^i) for i = 0 to 29, four symbols per
cycle by Horner's rule. The key-equation array holds the 3t + 1 = 46 cell
positions of the reformulated algorithm on ``KES_CELLS`` cells. Each of the
30 iterations takes ceil(46 / ``KES_CELLS``) passes. The discrepancy step
(broadcast to all cells, a GF(2^10) multiply, an add and a select) takes one
cycle and adds no pipeline stage.

=============  ======  =========================================
``KES_CELLS``  Passes  Key-equation time (30 x passes + 4 setup)
=============  ======  =========================================
11             5       154 cycles, too slow
12 to 15       4       124 cycles
16 to 22       3       94 cycles
23, 24         2       64 cycles
=============  ======  =========================================

The array must take a new syndrome set for each frame, and frames come at
most once per 136.25 cycles, when the gearbox saturates. Twelve cells are
therefore the least that keeps the rate, and 16 is the least that gives three
passes.

Each group, valid or not, is written into the symbol buffer with its valid,
start and first marks, and it is read L = 320 core cycles later. The read side
thus repeats the valid pattern of the input. L must cover, for one codeword:

* the span of its 136 groups at line rate, at most 152 cycles (136 / 0.9 = 151.1)
* the key-equation time, 124 cycles at 12 cells
* the syndrome unit's drain and the Chien and Forney pipeline with its GF(2^10)
  inversion, which together get the remaining 44 cycles of 320

Then 320 of the 512 entries are in flight. The Chien search of a codeword runs
while its groups are read, that is up to L + 152 = 472 cycles after its first
group was written, while the next codeword's locator is ready after about
151 + 152 + 124 = 427 cycles. The Chien and Forney unit therefore keeps a second
copy of the locator and evaluator. The delay from a group on the decoder's
input to the same group at the corrector's output is fixed and the same for
all codewords.

A codeword whose locator degree differs from the number of roots found, or
exceeds 15, is passed on uncorrected and counted as failed.

Descrambling and packing
~~~~~~~~~~~~~~~~~~~~~~~~

The corrector drops parity, and each codeword gives 128.5 groups of message
bits. The descrambler works on the message bit stream without a break between
codewords and packs it into 40-bit beats. Two codewords make 257 beats. The
first starts at bit 0 of a beat, and the second starts at bit 20 of beat 128.
``lane_frame_start`` marks the beat that holds the first payload bit of a
codeword, and ``lane_frame_half`` is set with it when that bit is bit 20.

The first codeword after each lock is descrambled only to fill the 58-bit
history and is not output, because up to 58 of its bits would be descrambled
with a wrong history. Output starts with the next codeword at bit 0 of a beat.
On loss of lock the output stops after the last complete beat, and after a
relock packing starts again at bit 0 with the second codeword after the lock.

Lane status
~~~~~~~~~~~

``sts_lock`` follows the search's lock. The counters saturate and are cleared
by ``ctl_clear`` and by a ``core`` reset. A clear takes precedence over a count
in the same cycle.

====================  =====  =====================================================
Counter               Bits   Counts
====================  =====  =====================================================
``sts_corrected``     24     symbols corrected
``sts_failed``        16     uncorrectable codewords
``sts_slips``         8      FIFO slips (writes to a full FIFO)
``sts_lock_losses``   8      drops of lock after the lane was locked
====================  =====  =====================================================

Deskew and release
------------------

===================================  ===========================================================  ==============
Unit                                 Function                                                     Planned cells
===================================  ===========================================================  ==============
``axi_regs``                         AXI4-Lite slave and register mirror on ``cfg_clk``           3,000
``cfg_bridge``                       timed transfer of controls to ``core_clk``, status back      1,500
``sysref_align``                     SYSREF port register and release counter                     800
``deskew_buffer`` x 4                one SRAM per lane, 128 beats with start and half flag        2,400
``release_ctrl``, ``output_pipe``    release, pacing, half-beat realignment, output registers     2,300
===================================  ===========================================================  ==============

Release counter
~~~~~~~~~~~~~~~

SYSREF is sampled by a port register on ``core_clk``. The release counter
counts from 0 to RELEASE_PERIOD - 1 and wraps. It stands still after a ``core``
reset, and the first rising SYSREF edge starts it. The counter is 0 in the
cycle after the registered edge. The port register samples SYSREF during a
reset too, and an edge seen while ``core`` logic is in reset is ignored. A
SYSREF that is already high when the reset ends is therefore not taken, while
one that rises in the first cycle after the reset is. A later edge that does
not fall on counter value 0 sets the off-grid event and changes nothing. A re-
arm command makes the next rising edge restart the counter at 0 whatever its
value, and the counter keeps running until that edge. SYSREF must come at a
multiple of the release period, and it is needed again only after a ``core``
reset or a re-arm.

A release point is the cycle in which the counter equals RELEASE_OFFSET. A
period below 256 behaves as 256, and an offset at or above the period gives no
release point. A pacing value above the period behaves as the period.

Deskew buffer and the young-start rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only valid lane beats are written into a lane's deskew buffer, 128 entries of
40 data bits with the frame start and half flags. The buffer keeps the address
of its newest codeword start and the age of that start, in beats written since.
A start arrives once per 128.5 beats, so a 128-beat buffer almost always holds
one, and its presence alone does not tell which codeword it begins. A start
therefore counts at a release point only while it is younger than 64 beats
(age 0 to 63). The age saturates at 127, which it also shows before the first
start after the lane became active.

At a release point, a lane that is enabled, locked and not running is
released when its newest start is younger than 64 beats. Its read pointer is
set to that start. Otherwise the lane is missing, and the missing event and
its out bit are set. LANE_DESKEW reports each lane's age at the last release
point.

At line rate the buffer is written at 2,313 / 2,725 = 0.849 beats per cycle,
and the 64-beat window is 75.4 core cycles wide (68.0 at the full-rate
settings), as the reference model prints. Each lane's codeword start must reach
its buffer within that window before the release point, and RELEASE_OFFSET
places the window. The supported lane-to-lane skew is the window less the
spread of a start's arrival caused by the valid pattern, and a lane released
with an age near 0 has no room for that spread. The integration notes give the
programming.

Pacing
~~~~~~

All lanes are read together under one accumulator, cleared at each release
point. In each cycle PACING_BEATS is added to it, and when the sum reaches
RELEASE_PERIOD the cycle reads one beat from each running lane and
RELEASE_PERIOD is subtracted. Reading starts at the first release point at
which a lane is released and goes on while any lane runs. The defaults, 2,313
beats in 2,725 cycles, are 18 codewords per period at line rate. Over one
period PACING_BEATS beats are read with no remainder. The reference model gives
at most two cycles between reads, at line rate and at the full-rate settings.

Drift check
~~~~~~~~~~~

At each release point a running lane must have its read pointer on its newest
codeword start, and that start must be younger than 64 beats. Otherwise the
drift event is set and the lane is taken out. With clocks in the exact ratio
the age of a running lane is the same at each release point. A lasting offset
of *f* ppm moves it by 2,313 x *f* x 10^-6 beats per period. The drift is
flagged when the age leaves 0 to 63, or earlier by a buffer fault.

A running lane is also taken out on loss of lock, on overflow (a write while
128 beats are held, whether or not the same cycle reads) and on underflow (a
paced read while the buffer is empty, whether or not the same cycle writes). A
lane that is taken out reads as zero and its out bit is set, while the other
lanes keep flowing. It is released again at a later release point under the
same rule, with the same latency as before.

Output
~~~~~~

A lane whose released codeword starts at bit 20 is shifted by 20 bits, which
puts the released codeword of each lane at bit 0 of an output beat. Lane N
occupies ``out_data`` bits 40N+39:40N, and a lane that is not running gives
zero. ``out_valid`` is set for each paced beat while any lane runs, and
``out_frame_start`` marks the beat that holds the first payload bit of each
codeword. After realignment codewords start at bit 0 and bit 20 in turn. From
the deskew read enable to the east port takes at most four core cycles.

The PHY-to-output latency is fixed by SYSREF, RELEASE_OFFSET and the lane skew.
It is the same after any reset, as long as SYSREF keeps its grid and the
registers are programmed alike.

Resets
------

Each clock domain of each level has an active-low reset port and a synchronizer
of its own: ``core_rst_n``, ``cfg_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n3`` at
the top, ``core_rst_n`` and ``rx_rst_n`` at the lane. The synchronizer has two
flops that assert asynchronously and release on the clock, followed by two
flops without reset on the same clock. Only the last flop drives the
synchronous resets of the domain. An asynchronous assertion that reached
synchronous-reset logic directly would put part of a running domain into reset
in mid-cycle (for example an AXI write caught half-reset in ``cfg_bridge``), so
both assertion and release are timed paths.

The logic enters reset at the second clock edge after the pin asserts and
leaves it after the fourth edge after the pin releases, one edge later when the
first flop resolves late. The clock must run during the reset. In
``test_mode`` the output is forced inactive. These are the only flops with an
asynchronous reset (``DFFASRHQNx1_ASAP7_75t_R``), and they are kept out of the
scan chains. All other logic uses synchronous active-low reset.

The working copies of the controls that the datapath uses (lane enable, bit
reversal, release period and offset, pacing) are ``core_clk`` registers. They
change only on a write strobe carried by ``cfg_bridge`` and reset only with
``core_rst_n``. The EVENTS bits are ``core_clk`` registers too. The register
mirror on ``cfg_clk`` samples the working copies and the status in each
``cfg_clk`` cycle.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domains running.

=========================  ===============================================================================
Reset                      Outcome
=========================  ===============================================================================
lane ``rx_rst_n``          Capture and FIFO write side reset. The core side sees the reset through its
                           synchronizer, empties the FIFO with the read pointer following the write
                           pointer, and restarts the search. The lane drops lock and counts a lock
                           loss if it was locked. No slip is counted.
lane ``core_rst_n``        All core-side logic resets and the counters clear. The FIFO read pointer
                           restarts from the synchronized write pointer, never from zero. Words dropped
                           while the core side is in reset are not counted as slips. The lane hunts again.
top ``rx_rst_nN``          Lane N as above. The top takes lane N out (zero bits, out bit, lock-lost
                           event) while the other lanes keep flowing. After relock lane N is released at
                           the first release point with a young start, at its former latency, and no
                           SYSREF is needed.
top ``core_rst_n``         The core sides of all lanes and the top's core logic reset. Working copies return
                           to their defaults, EVENTS and counters clear, the release counter stops until
                           a SYSREF, the deskew buffers empty and the output is idle (``out_valid``,
                           ``out_frame_start`` and ``out_data`` at 0). The ``rx`` sides keep running.
top ``cfg_rst_n``          The AXI slave and the mirror reset. The working copies, EVENTS, counters and
                           the link are unchanged, and the mirror reads the working copies back.
=========================  ===============================================================================

No port accepts a transfer while the logic behind it is in reset. All AXI
readies are low while either ``cfg`` or ``core`` logic is in reset and until
the mirror has been refilled, which takes the first ``cfg_clk`` cycle after
both resets have ended. This holds after a ``core`` reset alone too, because
the registers would otherwise read back settings that the datapath has lost,
and a write could be accepted and then lost. PHY words are not taken while the
lane's ``rx`` logic is in reset, the ``ctl_*`` inputs are ignored while the
lane's core logic is in reset, and SYSREF is ignored while ``core`` logic is in
reset.

Scan
----

There are two modes, ``func`` and ``shift``. In ``shift`` all clock pins run
at 100 MHz, ``scan_en`` and ``test_mode`` are held at 1, and only chain paths
are timed. Clock gates take ``scan_en`` on their test enable. Chains are
stitched in the flow, and in the RTL the lane's ``scan_out`` is tied low.

======  =========  ==============  ============================================
Level   Chain      Clock           Contents
======  =========  ==============  ============================================
lane    0          ``core_clk``    the lane's core flops
lane    1          ``rx_clk``      the lane's ``rx`` flops
top     0 to 3     ``core_clk``    a segment of top flops, then lane N chain 0
top     4 to 7     ``rx_clkN``     lane N chain 1
top     8          ``cfg_clk``     the top's ``cfg`` flops
======  =========  ==============  ============================================

Memories
--------

All 20 SRAMs are ``fakeregfile_128x64``, two-port, 8.36 x 33.6 um, with every
signal pin on M4 along the west edge. One wrapper, ``sram_2p_128x64``, serves
the symbol buffer and the deskew buffer. A read of the address being written
in the same cycle returns the old word. The macro has a typical view only, so
its paths carry a 10% derate and the figures that depend on it are
estimates. Its inputs need 50 ps of hold. The clocks of SRAMs that are not
accessed in a cycle are gated.

Floorplan
---------

Lane
~~~~

Utilization counts standard cells, taps and macros over the core area of the
routed design, and the lane's target is 53%. At about 0.13 um^2 a cell and 15%
more for scan, clock tree and repair, the lane's area is:

=====================================  =============
Item                                   Area (um^2)
=====================================  =============
27,000 cells x 0.13 x 1.15             4,037
four SRAMs, 4 x 8.36 x 33.6            1,124
sum                                    5,160
core area at 53%                       9,736
=====================================  =============

A 2:1 rectangle of 9,736 um^2 is 139.5 x 69.8 um, and the lane is 140 x 70 um
(52.7%), long side east-west, and routes on M1 to M5 with M5 supply straps.

The four SRAMs stand unrotated in two back-to-back pairs along the north edge
near the middle, pin edges facing out into logic. Rows under 14 um beside a
macro get no taps, and each pin edge faces a channel of at least 14 um. A pair
is 16.72 um wide, and the group spans 14 + 16.72 + 14 + 16.72 + 14 = 75.4 um
of the 140 um with its outer channels, and 33.6 um of the 70 um height. The
write path and syndrome unit lie west of the SRAMs, the key-equation array in
the 36.4 um south of them, and the Chien and Forney unit, corrector and
descrambler east of them, with the output registers on the east edge.

The west edge carries 66 pins (``rx_clk``, ``rx_rst_n``, ``phy_data``) and the
east edge 111 pins, about 0.63 um each, far above the M4 and M5 pitch.

Top
~~~

The lanes are stacked north to south with 8 um channels that hold no standard
cells, within the limit of 12 um between partitions. West of them a column of
rows at least 14 um wide holds the buffers of the PHY, ``rx_clk`` and
``rx_rst_n`` ports and the hold buffers of the PHY inputs. East of each lane a
strip about 35 um wide holds its deskew SRAM with a 14 um row channel on the
pin side, the output registers and the port buffers. Lane N's output bits
leave the east edge beside lane N. The AXI, SYSREF, clock and scan pins are on
the north edge, with ``axi_regs``, ``cfg_bridge`` and ``sysref_align`` below
them.

==========  =======================================  ========
Direction   Items                                    Size
==========  =======================================  ========
width       14 west column + 140 lane + 35 strip     189 um
height      4 x 70 lanes + 3 x 8 channels            304 um
outline     with the north band and edge margins     200 x 320 um
==========  =======================================  ========

The top's logic is about 10,000 x 0.13 x 1.15 = 1,495 um^2 of cells and
1,124 um^2 of SRAM. The top routes on M1 to M7, and M8 and M9 carry power. The
north edge carries 123 pins, the west edge 264 and the east edge 162. Both
outlines are recomputed from the routed cell area at RTL freeze.

Clocking
--------

``core_clk`` enters the top at its north pin and runs down the strip as a
balanced trunk. The trunk taps each lane's east-edge clock pin at mid-height
and the clusters of the strip. ``cfg_clk`` is balanced to ``core_clk`` at the
registers that cross between them. Each ``rx_clk`` has a tree inside its lane,
fed from the west column.

=======================================  ======================================
Budget                                   Value
=======================================  ======================================
``core_clk`` insertion, all sinks         595 ps, top pin to sink, SS, late derate
``core_clk`` sinks without offset        440 ps before derate (230 top, 210 lane)
``core_clk`` skew without offset         100 ps across both levels
``rx_clk`` insertion and skew            350 ps and 80 ps per lane
scheduled offset                         120 ps at most
routed arrival of an offset              within 15 ps of plan
=======================================  ======================================

The 595 ps limit covers scheduled sinks too. It allows 595 / 1.05 = 566.7 ps
before derate. A sink without offset at 440 ps with a late offset of 120 ps
reaches (440 + 120) x 1.05 = 588 ps. A late offset then leaves only 6.7 ps of
the 15 ps arrival tolerance. A late offset plus the insertion of its branch
must therefore be planned at 551 ps or less before derate. The top's sinks are
balanced to the lanes' insertion from their timing views.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Offsets are placed after the tree at named registers. A late offset is a delay
in the branch of its sinks. An early offset hangs its sinks on a net higher up
the tree and never delays other sinks. Each borrowed picosecond is hold margin
taken from the neighbouring stage at FF, and that stage is checked there.

==================================  =========  ==============================================  ================================
Sinks                               Direction  Paths served                                    Paths that pay
==================================  =========  ==============================================  ================================
top output registers (``out_*``)    early      clock to east port against 400 ps               logic into the output registers
key-equation discrepancy registers  early      discrepancy broadcast, multiply, add, select    discrepancy computation
symbol buffer SRAM clocks           early      SRAM read to first register                     writes into the SRAM
deskew SRAM clocks                  early      SRAM read to first register                     writes into the SRAM
boundary shifter capture registers  late       80-bit window select                            paths out of the shifter
==================================  =========  ==============================================  ================================

The output registers need their offset. The east port leaves
888.9 - 30 - 400 = 458.9 ps from the edge at the ``core_clk`` pin to data at
the port, while a sink without offset has 440 x 1.05 = 462 ps of insertion
alone. The output registers are therefore scheduled early by up to 120 ps, to
about 320 ps of insertion (336 ps with derate), which leaves about 123 ps for
clock to output, the port buffer and the wire. The logic before them loses the
same offset and is budgeted at about 680 ps. The other offsets are set from
the first routed timing. Each offset is recorded with its paths and its
routed arrival in the skew schedule.

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, both with 5% OCV.
Setup uncertainty is 30 ps on ``core_clk`` and 50 ps on ``rx_clk`` and
``cfg_clk``, and hold uncertainty is 10 ps.

A ``core_clk`` stage has 888.9 - 30 = 858.9 ps. The 5% late derate leaves 858.9
/ 1.05 = 818 ps of delay before derate, and OCV on the clock branches that
launch and capture do not share takes a little more. About 800 ps is the budget
for clock to output, logic, wire and setup. An SRAM read takes 218 ps, 240 ps
with its 10% derate, which leaves about 550 ps from the SRAM to its first
register. The key-equation step fits one such stage with its broadcast.

==================  ==========  ============  ===================================================
Port                Clock       Delay         Time left in the period
==================  ==========  ============  ===================================================
PHY input           ``rx_clk``  630 ps        1,580 - 50 - 630 = 900 ps to the capture register
SYSREF input        core        470 ps        888.9 - 30 - 470 = 389 ps to the port register
AXI input           cfg         890 ps        1,777.8 - 50 - 890 = 838 ps to the first register
AXI output          cfg         890 ps        838 ps from the ``cfg_clk`` pin, insertion included
transport output    core        400 ps        459 ps from the ``core_clk`` pin, insertion included
scan ports          all         4 ns          10 ns period in ``shift``
==================  ==========  ============  ===================================================

The input budgets exclude the capture clock's insertion, which adds to them.
Each top input is driven by ``BUFx4_ASAP7_75t_R`` and each output drives
10 fF. The PHY capture registers and the output registers stand at their pins.
Inputs have a minimum delay of 0, and each input path needs about its capture
clock's insertion at FF in hold delay. The hold buffers of the PHY inputs stand
in the west column. Hold buffers stay under 10% of cell area at each level, and
SLVT cells under 32% of cells.

Paths between ``cfg_clk`` and ``core_clk`` are timed over one ``core_clk``
period, the closest pair of edges. The lane's port budgets are derived from
the top's flat timing.

Power
-----

The static IR drop limit is 3% per rail, and the drops of the two levels add
because the lane is fed through its M5 straps from the top's grid. The limit is
split into 0.75% inside the lane and 2.25% in the top. The top's estimate of
85 to 100 mW over 0.059 mm^2 (1.4 to 1.7 W/mm^2) needs the larger share, while
the lane's drop is small. The top's grid is fed at bumps on M9, taken 50 um
apart for each rail, and each bump is modelled as several feed points across
its pad on the M9 straps. The limit assumes 3 mW per SRAM. The macro's Liberty
counts about 3 mW for each clock pin at 1.125 GHz, which makes the analysis
conservative. Power density is checked at the first placement.

Verification
------------

The testbench transmits from this specification (random payload, scrambler,
RS encoder, header, error injection, PHY word serializer) and checks the output
against the payload. Its clocks come from one base in the exact ratio: core
891 ps, ``cfg`` 1,782 ps and ``rx`` 1,584 ps.

==============  ==============================================================================
Bench run       Shows
==============  ==============================================================================
workload        line rate on all four lanes, correct payload, throughput and activity for power
fullrate        ``rx`` 1,428 ps (a frame every 136.48 cycles), period 2,457, pacing 2,313, all
                codewords correct, no buffer fault, ``FIGURE decode_cycles`` over at least 16
                codewords, at most 137
reset_core      ``core_rst_n`` in mid-traffic, idle output, defaults, same latency after SYSREF,
                AXI access in the first cycle after the reset
reset_cfg       ``cfg_rst_n`` in mid-traffic, output and latency unchanged, registers read back
                the working copies, AXI access in the first cycle after the reset
reset_rx        each ``rx_rst_nN`` alone in mid-traffic with one SYSREF pulse, the lane returns
                at the same latency and the others are undisturbed
drift           a lasting frequency offset on one lane raises drift, the lane is taken out, and
                the first codeword after relock is not output
errors          up to 15 symbol errors corrected, more counted as failed, counters
bitrev          reversed PHY words received with bit reversal set
missing         a lane absent at the release point is missing, the others flow, it is released later
axi             reset values, strobes, error responses, ordering and the EVENTS set-and-clear rule
skew            lanes skewed within the window released together, a late lane reported missing
                with its age, and output after relock
==============  ==============================================================================

A four-state simulation checks that no control output is unknown after reset,
and a scan shift simulation runs through each chain.
