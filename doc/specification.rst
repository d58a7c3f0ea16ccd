Specification
=============

Gazelle-JRX is the receive link layer of one four-lane JESD204D link with
RS(544,514) forward error correction. Each lane takes 64-bit words from its PHY
on the recovered clock, finds the codeword boundary, corrects up to 15 symbol
errors in each codeword, descrambles the payload and passes it to the top. The
top holds the four lanes until SYSREF sets a common release point and then
drives a 160-bit output at a latency that SYSREF fixes. The process kit is
ASAP7, and the core clock runs at 1.125 GHz.

Sizes and margins in this document are derived from the plan's estimates, and
the figures measured since are given beside them with the run that made them.
Figures that rest on the SRAM's typical-only model are estimates.

Levels
------

The lane is hardened once and placed four times in the top.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 20 14 16

   * - Level
     - Module
     - Instances
     - Planned cells
     - Synthesized cells
     - Routed cells
   * - lane partition
     - ``jrx_lane``
     - ``u_lane0`` (north) to ``u_lane3``
     - about 33,000 each at ``KES_CELLS`` = 12
     - 32,732 each
     - 31,426 each
   * - top
     - ``gazelle_jrx``
     - one
     - about 5,200 own, about 137,000 in all
     - 5,198 own
     - 7,373 own, 116,984 in all

The first estimates were 27,000 cells for each lane and 10,000 for the top's
own logic, 118,000 in all. The planned counts were set to what the first
synthesis of the complete RTL gave, and the unit tables below keep the first
estimates beside the synthesized counts. The lane is larger than its estimate
for two reasons. The decoder's error queue, which lets an uncorrectable
codeword pass unchanged, holds 30 error values with their group indices in
flip-flops, and the corrector that keeps it and the descrambler take 6,349
cells against 1,500 estimated. The key-equation array is at its smallest legal
size, 12 cells, and still takes 8,995 cells against 6,000 estimated. The top's
own logic takes about half its estimate.

The lane count is from the synthesis sweep of ``KES_CELLS`` (run record
"Synthesis of the lane and choice of KES_CELLS") and includes the four
symbol-buffer SRAMs. The top count is that of the netlist placed in the run
record "Placement of the build netlists". The routed counts are the placed
cells of the layouts of the release run of commit ``90d0e9f``, spare cells and
their tie cells included (330 in the lane, 60 in the top), and the count of all
levels is that of the top's sign-off run there (run record "Release 1.3").
Release 1.4's metal-only patch keeps every placed cell.

The parameter ``KES_CELLS`` sets the number of processing cells in the
key-equation array. It is legal from 12 to 24 and defaults to 12. The lanes are
instantiated without a parameter override. Synthesis gave 32,732 lane cells at
12, 33,951 at 16, 36,348 at 20 and 36,897 at 24. Every legal size lies above the
first estimate of 27,000 cells, and 12 is the size nearest to it.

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
drift (see `Drift`_).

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
the candidate. The candidate is checked at the position 5,450 bits later, which
lies 136 or 137 valid groups on. When a candidate is rejected, or when lock is
lost, the hunt resumes in the same group at the positions after the one just
checked, and a match there becomes the next candidate at once. The hunt thus
moves on through the frame phase.

=======================  =====================================================
Condition                Rule
=======================  =====================================================
lock                     six headers in a row match exactly (the candidate and five checks)
loss                     eight header positions in a row without an exact match
restart                  FIFO slip, lane disabled, ``rx`` reset seen on ``core_clk``, ``core`` reset
=======================  =====================================================

A restart drops lock at once and returns to hunting from the next group. A
restart other than a ``core`` reset keeps the bits that the gearbox and the
search already hold, so the first candidate after it can span the restart.
After an ``rx`` reset or a slip, which break the line, a candidate that spans
the restart is false and costs the hunt a frame. Only exact matches count.
While locked, a header position that matches clears the miss count. The loss
count of eight is derived under `Loss of lock`_.

Scrambled data matches the 10-bit header at a given position with probability
2^-10, which is 5,450 x 2^-10 = 5.3 random matches per frame. The lane bench
sees 5.9 to 6.7 matches per frame, the true header included. A random
candidate passes the five checks with probability 2^-50 = 8.9 x 10^-16. Counting
each random match as a candidate, a lane that hunts without pause at 7.43
million frames per second locks falsely at most 3.5 x 10^-8 times per second,
once in 0.90 years of hunting. The true rate is lower, because a candidate holds
the search for the frame in which it is checked. A false lock is dropped after
eight missed headers, about 1,210 core cycles at line rate. From a random phase
the search locks after 8.2 frames on average (about 1,240 core cycles),
including the six headers. These figures are printed by the reference model
(``PYTHONPATH=model python3 -m jrx_model``), which also simulates the hunt.

Loss of lock
~~~~~~~~~~~~

A healthy line has bit errors, which the decoder is there to correct, and the
loss count must keep such a lane locked. RS(544,514) is commonly rated at a
line bit error ratio of 2.4 x 10^-4. At that ratio the 10-bit header misses an
exact match with probability q = 1 - (1 - 2.4 x 10^-4)^10 = 2.40 x 10^-3. A lane
sees 7.43 million header positions per second, so *n* misses in a row occur
about 7.43 x 10^6 x q^n times per second in each lane.

=============  ================================  ==================================
Misses         One lane                          16 lanes of the converter die
=============  ================================  ==================================
4              2.45 x 10^-4 per second,          3.93 x 10^-3 per second,
               once in 67.9 minutes              once in 4.2 minutes
8              8.11 x 10^-15 per second,         1.30 x 10^-13 per second,
               once in 3.9 million years         once in 244,000 years
=============  ================================  ==================================

Each loss drops codewords, takes the lane out of the output until a later
release point, counts a lock loss and sets the lane's lock-lost event. A count
of four, the rule up to release 1.3, would do this every few minutes somewhere
on the die, and the count is therefore eight. The reference model prints both
rates (``PYTHONPATH=model python3 -m jrx_model loss-rates``).

The longer count has a cost. A true slip of the line, which moves the header,
is detected four header positions later than with a count of four, about 606
more core cycles at line rate (4 x 151.4). Until then the lane passes the
codewords at the old position, up to seven of them, and the decoder will almost
always count them as failed. A FIFO slip restarts the search at once and does
not wait for the misses.

Lane datapath
-------------

Data flows from west to east. The capture register and the FIFO write side run
on ``rx_clk`` and the later units on ``core_clk``. The synthesized counts are
those at 12 cells from the synthesis run record.

======================  ===================================================================  ===============  ===========
Unit                    Function                                                             First estimate   Synthesized
======================  ===================================================================  ===============  ===========
``rx_capture``          port register for ``phy_data`` on ``rx_clk``                         1,200 with FIFO  2,097
``elastic_fifo``        8 x 64 asynchronous FIFO with Gray pointers
``gearbox``             bit reversal, 64 to 40 bits with a valid (about 90% at line rate)    1,500            1,081
``sh_search``           sync header search, lock and loss                                    1,500            910
``boundary_shifter``    40 of 80 bits at the frame offset, header slot removed               1,000            603
``rs_syndrome``         30 syndromes, four symbols per cycle                                 5,000            3,262
``symbol_buffer``       four SRAMs as one 512 x 40 circular buffer                           500              322
``rs_key_equation``     reformulated inversionless Berlekamp-Massey on ``KES_CELLS`` cells   6,000            8,995
``rs_chien_forney``     Chien search and Forney, four positions per cycle                    7,500            8,666
``rs_corrector``        error queue, error values added, parity dropped                      1,500 with       6,349
``descrambler``         descrambling and packing of 40-bit beats                             descrambler
``lane_status``         lock and saturating counters                                         1,300            316
======================  ===================================================================  ===============  ===========

The FIFO is written in each ``rx_clk`` cycle and read by the gearbox whenever
it holds a word and the gearbox has room. A write to a full FIFO drops the word
and counts one slip. At line rate the FIFO cannot fill, and a slip means that
``rx_clk`` has run above 703 MHz or that the ratio to ``core_clk`` is broken.
Each Gray pointer bit and the slip toggle cross through two flops.

While the lane's ``rx`` reset is seen on ``core_clk``, and for 8 core cycles
after it is seen to end, the read pointer follows the synchronized write
pointer and the FIFO reads as empty. The same holds during a ``core`` reset
and for 8 cycles after it. A short ``rx`` reset can end on the core side
before the cleared write pointer has crossed, and without the extra cycles the
gearbox would read stale words. No slip is reported during the flush.

The boundary shifter passes only whole codewords whose header was seen while
locked. The search marks the header position at the sixth matching header and
at every header position while locked, missed ones included, so a codeword
that follows up to seven bad headers is still passed. The first codeword is the
one after the sixth matching header. Each codeword is 136 groups, marked at
group 0 as a start and, for the first codeword after each lock, as first. A
codeword cut short by loss of lock is abandoned, and the next start restarts
the decoder.

Decoder and its latency
~~~~~~~~~~~~~~~~~~~~~~~

The syndrome unit computes S_i = r(alpha^i) for i = 0 to 29, four symbols per
cycle by Horner's rule. The key-equation array holds the 3t + 1 = 46 cell
positions of the reformulated algorithm on ``KES_CELLS`` cells. Each of the
30 iterations takes ceil(46 / ``KES_CELLS``) passes. The discrepancy step
(broadcast to all cells, a GF(2^10) multiply, an add and a select) takes one
cycle and adds no pipeline stage.

=============  ======  ===========================================
``KES_CELLS``  Passes  Key-equation time (30 x passes + 4 setup)
=============  ======  ===========================================
11             5       154 cycles, too slow
12 to 15       4       124 cycles
16 to 22       3       94 cycles
23, 24         2       64 cycles
=============  ======  ===========================================

The array must take a new syndrome set for each frame, and frames come at
most once per 136.25 cycles, when the gearbox saturates. Twelve cells are
therefore the least that keeps the rate. At 12 cells the key-equation bench
(``make unit-rs_key_equation``) measures 122 cycles from the syndromes to the
result, and the array takes a new syndrome set every 136 cycles.

Each group, valid or not, is written into the symbol buffer with its valid,
start and first marks, and it is read L = 424 core cycles later. The read side
thus repeats the valid pattern of the input. The Chien search and Forney
evaluation of a codeword start a fixed 143 cycles before its first group is
read, which is the 136-group pass and a pipeline of 7 stages. Their error
values wait in a queue of 30 entries, one for each group that holds a root,
with the group index, the 40-bit error value and a pass flag. A store of two
verdicts holds the outcome of each codeword with its tag. The start of the
search does not depend on ``KES_CELLS``.

The pass flag is one bit that the search inverts at the start of each pass.
The corrector keeps a copy of it, which it inverts at each codeword start whose
tag matches the oldest stored verdict. A queue entry is added to the group
being read only when both its group index and its pass flag match. Only a
codeword that is searched changes either copy, so a codeword cut short, which
gets no solution, and a codeword whose solution is dropped leave the copies
aligned. At the full rate the entry of codeword k+1 for group n can be written
in the cycle in which codeword k reads its group n. The entry is visible one
cycle after it is written, so at L = 424 the group index alone would not
mislead, but the flag keeps the match independent of that timing. The
fullrate bench run checks the case with an error-free codeword followed by one
with errors in the same groups.

The least L is the span of the codeword's 136 groups, the key-equation time
and the 143 cycles of the search. The span is 152 cycles at line rate
(136 / 0.9 = 151.1) and 136 at the full rate.

=============  =========================  =========================
``KES_CELLS``  Least L at line rate       Least L at full rate
=============  =========================  =========================
12             152 + 124 + 143 = 419      136 + 124 + 143 = 403
16             389                        373
24             359                        343
=============  =========================  =========================

L = 424 covers the worst case, 419 cycles, with 5 cycles of margin, and 424
of the 512 entries are in flight. A solution that reaches the search after its
start cycle would be dropped and its codeword passed without a verdict. That
cannot happen at a legal size, and the decoder bench checks it. Each solution
is tagged with its codeword's buffer address, so a codeword cut short never
takes the next codeword's solution. A codeword cut short passes uncorrected
and gives no verdict.

A group leaves the corrector 426 cycles after it enters the decoder (an input
register, L and the corrector's register), the same for every codeword.

============================================  ====================================================
Outcome                                       Output
============================================  ====================================================
corrected (locator degree up to 15, one root  error values added, the number of corrected symbols
at a codeword position per degree)            counted, parity symbols included
uncorrectable (degree above 15, or a root     the codeword exactly as received, counted as failed,
count other than the degree)                  no symbol counted as corrected
============================================  ====================================================

Roots are counted at positions 543 to 0 only. A locator with a zero constant
term is judged uncorrectable at once. The verdict of each codeword is given
with its last group, group 135.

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

``sts_lock`` falls in the cycle after the search loses lock, but the codewords
already in the decoder still leave the lane for up to about 440 cycles. The
last of them may be cut short, and it leaves uncorrected. A half beat left at
the end is not output. After a relock, packing starts again at bit 0 with the
second codeword after the lock.

The lane latency, from the ``rx_clk`` edge that captures the PHY word holding a
codeword's first payload bit to the ``core_clk`` edge on which
``lane_frame_start`` leaves, is 437.8 to 441.3 core cycles at line rate. It was
measured by the lane bench (``make unit-jrx_lane SEED=N``, seeds 1 to 50). The
range holds after ``rx`` and ``core`` resets, and a codeword's figure can change
within it from one lock to the next, which the deskew buffer absorbs.

Lane status
~~~~~~~~~~~

``sts_lock`` follows the search's lock. The counters saturate and are cleared
by ``ctl_clear`` and by a ``core`` reset. A clear takes precedence over a count
in the same cycle. The corrected count is added over two cycles, which verdicts
at least 136 cycles apart allow.

====================  =====  =====================================================
Counter               Bits   Counts
====================  =====  =====================================================
``sts_corrected``     24     symbols corrected
``sts_failed``        16     uncorrectable codewords
``sts_slips``         8      FIFO slips (writes to a full FIFO)
``sts_lock_losses``   8      falls of lock, including one caused by disabling the lane
====================  =====  =====================================================

Deskew and release
------------------

===================================  ===========================================================  =============
Unit                                 Function                                                     First estimate
===================================  ===========================================================  =============
``axi_regs``                         AXI4-Lite slave on ``cfg_clk``                               3,000
``cfg_bridge``                       working copies, events, write strobe, register mirror        1,500
``sysref_align``                     SYSREF port register and release counter                     800
``deskew_buffer`` x 4                one SRAM per lane, 128 beats with start and half flag        2,400
``release_ctrl``, ``output_pipe``    release, pacing, half-beat realignment, output registers     2,300
===================================  ===========================================================  =============

In the rules below, *r* is the cycle of a release point.

Release counter
~~~~~~~~~~~~~~~

SYSREF is sampled by a port register on ``core_clk``, and a rising edge is
seen one cycle later. The release counter counts from 0 to RELEASE_PERIOD - 1
and wraps. It stands still after a ``core`` reset, and the first rising edge
seen after the reset starts it, so that the counter is 0 in the cycle after
the one in which the edge is seen. The port register samples SYSREF during the
reset too. Counting ``core_clk`` edges from the rise of ``core_rst_n`` as
under `Resets`_, a rise that the port register first samples at edge 8 or
later is taken, and one that it first samples by edge 7 is not.

A later edge is on the grid when it is seen while the counter is at
RELEASE_PERIOD - 1, so that the counter would be 0 in the next cycle anyway.
An edge off the grid sets EVENTS bit 20 and changes nothing. SYSREF must come
at a multiple of the release period, and it is needed again only after a
``core`` reset or a re-arm.

A re-arm command leaves the counter running. The next edge restarts it at 0,
whatever its value, and is never flagged off the grid. An edge seen in the
cycle in which the re-arm arrives is judged as if no re-arm had come, and the
re-arm then applies to the edge after it.

A release point is the cycle in which the counter equals RELEASE_OFFSET. A
period below 256 behaves as 256, and an offset at or above the period gives no
release point.

Deskew buffer
~~~~~~~~~~~~~

Lane beats are registered once at the deskew buffer, and only valid beats are
then written into it, 128 entries of 40 data bits with the frame start and
half flags. The buffer keeps the address of its newest codeword start and the
age of that start, in beats written since. A start arrives once per 128.5
beats, so a 128-beat buffer almost always holds one, and its presence alone
does not tell which codeword it begins. A start therefore counts at a release
point only while it is younger than 64 beats (age 0 to 63). The age saturates
at 127. It is held at 127 while the lane is disabled or unlocked, so a start
counts only when it arrived while the lane was enabled and locked. While a
lane is not running, its read pointer follows its write pointer and its fill
reads 0.

Release and check
~~~~~~~~~~~~~~~~~

At release point *r* each lane is handled by the first rule that applies:

==========================================  ======================================================
Lane at *r*                                 Action
==========================================  ======================================================
enabled, locked, not running, age below 64  released, runs from *r* + 1
enabled, not running, not released          missing: missing event and out bit set
running, check passes                       keeps running
running, check fails                        taken out from *r* + 1, drift event if it is enabled
                                            and locked
==========================================  ======================================================

A lane released on a start at bit 0 has its read pointer set to that start. A
lane released on a start at bit 20 reads the start beat at *r* to prime its
realignment, and its pointer is set to the beat after it. The check of a
running lane passes when its read pointer, after any read in cycle *r*,
stands on its newest start (the beat after it for a bit-20 lane), that start's
half flag matches the lane's mode, and its age is below 64. LANE_DESKEW reports
each lane's age at the last release point.

A running lane is also taken out in the cycle after any of these:

* its lock falls
* it is disabled
* overflow, a write while 128 beats are held, whether or not the same cycle reads
* underflow, a paced read while the buffer is empty, whether or not the same cycle writes

A lane that is taken out reads as zero while the other lanes keep flowing, and
its out bit is set unless it was disabled. It is released again at a later
release point under the same rule, with the same latency as before.

Skew window
~~~~~~~~~~~

The 64 beats after a start are message beats, one per gearbox group. Near a
start the buffer is therefore written at the group rate, which is 0.9 beats per
core cycle at line rate and about 1.0 at the full-rate settings. The 64-beat
window is 71.1 core cycles wide at line rate and about 64 at the full-rate
settings, as the reference model prints. Every lane's codeword start must
reach its buffer within the 64 beats before the release point, and
RELEASE_OFFSET places the window. A lane whose start arrives up to about 64.5
beats after the release point finds only the previous start, older than 64
beats, and is reported missing with its age. A lane later than that finds the
previous codeword's start inside the window and would be released one codeword
behind the others with clean status. No rule without codeword indices can tell
the two apart, so the offset must put every lane's start inside the window.
The integration notes give the programming.

Pacing
~~~~~~

All lanes are read together under one accumulator. At *r* the sum is
PACING_BEATS, and in every other cycle it is the accumulator plus
PACING_BEATS. When the sum reaches RELEASE_PERIOD, RELEASE_PERIOD is
subtracted and the read enable is set in the next cycle, which reads one beat
from each running lane. Exactly PACING_BEATS reads fall in *r* + 1 to
*r* + RELEASE_PERIOD, and the last lands on the next release point. Reading
starts at the first release point at which a lane is released and goes on
while any lane runs. The defaults, 2,313 beats in 2,725 cycles, are 18
codewords per period at line rate, and the reference model gives at most two
cycles between reads at line rate and at the full-rate settings. A pacing
value above the period behaves as the period.

Drift
~~~~~

With clocks in the exact ratio the age of a running lane changes by at most
one beat between release points. A release period is 1,532.8 ``rx_clk`` words,
so a start's arrival moves by a fraction of a core cycle from period to period,
in a pattern that repeats every 16 periods, while the PHY-to-output latency
stays the same. A lasting offset of *f* ppm moves the age by 2,452.5 x *f* x
10^-6 beats per period, which is 0.9 beats per cycle over 2,725 cycles. The
drift is flagged when the age leaves 0 to 63. A slow
drift usually empties or fills the buffer first, and it then shows as an
underflow or overflow before the check fires.

Output
~~~~~~

A lane whose released codeword starts at bit 20 is shifted by 20 bits, which
puts the released codeword of each lane at bit 0 of an output beat. Each
output beat of such a lane is the low half of the beat just read above the
high half of the beat read before it. Lane N occupies ``out_data`` bits
40N+39:40N, and a lane that is not running gives zero. ``out_valid`` is set for
each paced read while any lane runs, and ``out_frame_start`` is the OR of the
running lanes' realigned start flags. It marks the beat that holds the first
payload bit of each codeword, and codewords start at bit 0 and bit 20 in turn.

The read enable is registered. From the cycle in which it is high to the east
port takes 3 core cycles: the SRAM latches the word at the end of that cycle,
the realigned beat is registered at the end of the next, and the port
registers at the end of the third. At the default settings the first read
follows the release point by two cycles, so the first ``out_valid`` comes
exactly 5 cycles after the release point.

The PHY-to-output latency is fixed by SYSREF, RELEASE_OFFSET and the lane skew.
It is the same after any reset, as long as SYSREF keeps its grid and the
registers are programmed alike. The integration notes define it from the PHY
pin to the output edge and derive it from SYSREF and RELEASE_OFFSET. The
top-level bench measures 481.37 core cycles for lane 0 (see
`Measured results`_).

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

The top's ``core`` logic takes its reset from a second synchronizer
(``u_core_logic_reset``) behind the first (``u_core_reset``). The register
slave closes on the first and opens again only after the second has released
the working copies. The lane's ``core`` side also watches the lane's ``rx``
reset through a synchronizer on ``core_clk``.

=========================================  ==============  ============================  ===============================
Synchronizer                               Clock           Logic enters reset at edge    Logic leaves reset after edge
=========================================  ==============  ============================  ===============================
lane ``rx``                                ``rx_clk``      2                             4
lane ``core``                              ``core_clk``    2                             4
lane ``rx`` seen on ``core_clk``           ``core_clk``    2                             4, then 8 cycles of FIFO flush
top ``u_core_reset``                       ``core_clk``    2                             4
top ``u_core_logic_reset``                 ``core_clk``    4                             8
register slave after a ``core`` reset      ``core_clk``    3 or 4 (no new ready)         11 or 12 (first ready)
top ``cfg``                                ``cfg_clk``     2                             4
=========================================  ==============  ============================  ===============================

Edges are counted from the pin's fall and from its rise. Release is one edge
later when the first flop resolves late. The clock must run during the reset.

The slave samples ``u_core_reset`` at each ``cfg_clk`` edge, with no register
stage between the synchronizer and the ready logic. From the first
``cfg_clk`` edge at which it sees the reset asserted it offers no new ready,
which is core edge 3 when edge 1 is a ``cfg_clk`` edge and core edge 4 when it
is not. A ready already offered completes its handshake by core edge 3 or 4
respectively. Core edge 4 is the edge at which ``u_core_logic_reset`` asserts,
and the interface manual gives the outcome of an access taken there. A
register stage added in this path would let a handshake fall after the working
copies enter reset. To open again, the slave must have seen ``u_core_reset``
released at two consecutive ``cfg_clk`` edges. Its access enable is registered
at the next edge and the first ready at the edge after that, which is after
core edge 11 or 12. That is three or four cycles after ``u_core_logic_reset``
has released the working copies, so the mirror then holds them.
In ``test_mode`` the outputs are forced inactive. These are the only flops
with an asynchronous reset (``DFFASRHQNx1_ASAP7_75t_R``), and all three top
synchronizers, plain stages included, are kept out of the scan chains. All
other logic uses synchronous active-low reset.

The working copies of the controls that the datapath uses (lane enable, bit
reversal, release period and offset, pacing) are ``core_clk`` registers. They
change only on a write strobe carried by ``cfg_bridge`` and reset only with
``core_rst_n``. The EVENTS bits are ``core_clk`` registers too, so they clear on
a ``core`` reset and survive a ``cfg`` reset. The register mirror on
``cfg_clk`` has no reset and samples the working copies and the status in each
``cfg_clk`` cycle.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domains running.

=========================  ===============================================================================
Reset                      Outcome
=========================  ===============================================================================
lane ``rx_rst_n``          Capture and FIFO write side reset. The core side flushes the FIFO as described
                           above and restarts the search. The lane drops lock and counts a lock loss if
                           it was locked. No slip is counted.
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
top ``cfg_rst_n``          The AXI slave resets. The working copies, EVENTS, counters and the link are
                           unchanged, and the mirror keeps sampling them.
=========================  ===============================================================================

No port accepts a transfer while the logic behind it is in reset. The AXI
readies after each reset are given in the interface manual. PHY words are not
taken while the lane's ``rx`` logic is in reset, the ``ctl_*`` inputs are
ignored while the lane's core logic is in reset, and SYSREF is ignored while
the top's ``core`` logic is in reset.

Clock gating
------------

Register sets of 8 bits or more that share an enable are clocked through
integrated clock gates (``ICGx1_ASAP7_75t_R``) that synthesis infers, with at
most 16 flops behind each gate. Below 8 bits a gate's own clock power and
clock pin load outweigh what it saves. Registers whose synchronous reset comes
from a reset synchronizer, and the elastic FIFO's words, keep their enable
multiplexers. Every gate's enable path is timed by its clock-gating setup
check, and its test enable is ``scan_en``.

Scan
----

There are two modes, ``func`` and ``shift``. In ``shift`` all clock pins run
at 100 MHz, ``scan_en`` and ``test_mode`` are held at 1, and every flop
shifts through its scan input. Clock gates take ``scan_en`` on their test
enable. Chains are stitched in the flow in the order of placement, and in the
RTL the scan outputs are tied low.

Every pattern takes as many shift cycles as the longest chain has flops, so the
top's nine chains are balanced: the longest may lie at most 10% above their
mean. The 25,650 chain flops give a mean of 2,850 and a bound of 3,135 flops.
Each lane has two chains of equal length, and the top's own flops form a
chain of their own.

======  =========  =========================  ====================================================  ======
Level   Chain      Clocks in chain order      Contents                                              Flops
======  =========  =========================  ====================================================  ======
lane    0          ``core_clk``               the northern half of the lane's core flops            3,021
lane    1          ``rx_clk``, ``core_clk``   the lane's 593 ``rx`` flops, a lock-up latch, the     3,021
                                              other 2,428 core flops
top     0 to 3     ``core_clk``               lane N chain 0                                        3,021
top     4 to 7     ``rx_clkN``, ``core_clk``  lane N chain 1                                        3,021
top     8          ``cfg_clk``, ``core_clk``  the top's 465 ``cfg`` flops, a lock-up latch, the     1,482
                                              top's 1,017 core flops
======  =========  =========================  ====================================================  ======

A chain that passes from one clock tree to another does so through a lock-up
latch (``DLLx1_ASAP7_75t_R``, transparent while its clock is low). The latch
is clocked by the flop before it and placed beside that flop, so the flop after
it takes each bit half a shift period after its launch, whatever the skew
between the two trees. The latch adds no shift cycle, and a chain's length is
its flop count. There are five latches, ``scan_lockup_1_1`` in each lane and
``scan_lockup_8_1`` in the top. In ``shift`` these steps are timed like every
other chain path, for setup at SS and hold at FF, and no false path, maximum
delay or clock group applies to them. The timer still checks the flops' data
inputs in ``shift``, so the elastic FIFO's bound holds there as well, but only
from the ``rx_clk`` flip-flops, which leaves out the latch. First synchronizer
stages stand at the front of each clock's segment, so no segment ends on one.

=====================  ================  ===========================================
Release                Shift cycles      Longest chain
=====================  ================  ===========================================
1.4                    5,704             top chains 0 to 2 (a top segment, then lane
                                         N's 5,449 core flops)
1.5                    3,021             every lane chain, 6.0% above the mean
=====================  ================  ===========================================

Memories
--------

All 20 SRAMs are ``fakeregfile_128x64``, two-port, 8.36 x 33.6 um, with every
signal pin on M4 along the west edge. One wrapper, ``sram_2p_128x64``, serves
the symbol buffer and the deskew buffer. A read of the address being written
in the same cycle returns the old word. The macro has a typical view only, so
its paths carry the margin derived under `SRAM margin`_ and the figures that
depend on it are estimates. Its inputs need 50 ps of hold in that view, 66 ps
with the margin. The clocks of SRAMs that are not accessed in a cycle are
gated.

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

A 2:1 rectangle of 9,736 um^2 is 139.5 x 69.8 um, and the plan's lane is
140 x 70 um (52.7%), long side east-west, routed on M1 to M5 with M5 supply
straps. Synthesis at 12 cells gave 5,703 um^2 with the SRAMs. Scan, the clock
tree and repair add an area that only the routed layout shows, so the outline
is sized from a routed lane. Releases 1.1 and 1.2 used a core of 156.98 x
78.57 um, sized on the lane before clock gating, which took 7% off the cell
area and left release 1.2 at 49.8%. From release 1.3 the outline is sized on
release 1.2's routed lane, which holds 4,970.8 um^2 of cells, 50.3 um^2 of
taps and 1,123.6 um^2 of SRAMs, 6,144.7 um^2 in all, with about 60 um^2 more
for the spare cells (see Spare cells below):

=====================================  ======================
Item                                   Size
=====================================  ======================
routed content with spare cells        6,205 um^2
core area at 53%                       11,708 um^2
core at 2:1, on whole sites and rows   153.04 x 76.68 um
die with the 1.08 um margin            155.20 x 78.84 um
die area                               12,236 um^2
=====================================  ======================

The die goal is 12,450 um^2 at most. The routed lane of release 1.3 holds
4,996.5 um^2 of cells, 52.0 um^2 of spare cells, 49.3 um^2 of taps and the
SRAMs, 53.0% of the core.

The four SRAMs stand unrotated in two back-to-back pairs along the north edge
near the middle, pin edges facing out into logic. Rows under 14 um beside a
macro get no taps, and each pin edge faces a channel of at least 14 um. A pair
is 16.72 um wide, and the group spans 14 + 16.72 + 14 + 16.72 + 14 = 75.4 um
of the core's 153.04 um with its outer channels, and 33.6 um of its 76.68 um
height. The write path and syndrome unit lie west of the SRAMs, the
key-equation array in the 43.08 um south of them, and the Chien and Forney unit, corrector and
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

==========  =======================================  ==========================
Direction   Items                                    Size
==========  =======================================  ==========================
width       16 west column + 155.20 lane + 35 strip  206.20 um, 206.23 on sites
height      4 x 78.84 lanes + 3 x 8 channels         339.36 um, 339.39 on rows
die         with the 1.08 um edge margins            208.39 x 341.55 um
==========  =======================================  ==========================

The die is 71,174 um^2 against a goal of 72,400 um^2. The top's logic is
about 10,000 x 0.13 x 1.15 = 1,495 um^2 of cells and 1,124 um^2 of SRAM. The
top routes on M1 to M7, and M8 and M9 carry power. The north edge carries 123
pins, the west edge 264 and the east edge 162. Releases 1.1 and 1.2 had a die
of 212.33 x 349.38 um around the larger lane.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only changes. Each
cluster holds one tie-low cell and a set of RVT gates whose inputs are all on
the tie cell's net and whose outputs are open. The gates and the tie cell are
kept from every later step of the flow. The flops are not, because a held flop
stops the tree builder, and they join no scan chain. The mix covers what a fix
of this design needs: inversion and buffering, NAND2 and NOR2, AOI and OAI
terms, XOR2 and XNOR2 for GF(2^10) arithmetic, AO22 as a 2:1 multiplexer
(the kit has no MUX2 cell) and scan flops.

===============  ========  =============  ===================================================
Level            Clusters  Gates (flops)  Clusters inside units
===============  ========  =============  ===================================================
``jrx_lane``     22        308 (66)       key equation 4, Chien and Forney 4, corrector 2,
                                          descrambler 2, and 10 on a 5 by 2 grid
``gazelle_jrx``  5         55 (10)        AXI registers, release control and output pipe 1
                                          each, and 2 on a 1 by 2 grid
===============  ========  =============  ===================================================

Release 1.4's change uses one of the top's spares, the AO22 of cluster
``spare_01``, and none of the lane's.

Spares count in the utilization but not in the hold-buffer or SLVT shares.
The hand-off of each level holds a table of its spares with their cell,
location and nearest unit, written from the routed layout.

Clocking
--------

``core_clk`` enters the top at its north pin and runs down the strip as a
balanced trunk. The trunk taps each lane's east-edge clock pin at mid-height
and the clusters of the strip. ``cfg_clk`` is balanced to ``core_clk`` at the
registers that cross between them. Each ``rx_clk`` has a tree inside its lane,
fed from the west column.

The PHY data window opens at the ``rx_clk`` edge, and the top has no ``rx_clk``
register of its own, so its PHY budget counts from its ``rx_clk`` pin and every
picosecond from that pin to the lane's capture registers is hold delay on each
PHY bit. The lane's 64 capture registers therefore hang on eight leaf buffers
of their own behind one trunk buffer at the lane's ``rx_clk`` pin, while the
FIFO and the rest of the domain stay on the tree. The capture registers are
clocked before the FIFO word registers, whose paths from the capture registers
keep their hold with a buffer on some bits. The early branch takes most of the
``rx_clk`` skew limit of 80 ps at SS. Without the trunk buffer, the leaves on
the pin itself put the skew at 83.5 ps in one build. In the top, the root buffer
of each ``rx_clkN``, whose only sink is its lane's pin, is the cell that leaves
the PHY inputs the most hold slack. Each PHY bit then takes one delay cell in
the top and none in the lane (run record "PHY input hold at the capture
clock").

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
must therefore be planned at 551 ps or less before derate.

The tree builder balances a lane's clock pin on the clock tree path of the
lane's timing view, which follows the lane's latest register and lies above the
mean arrival at its registers. After the tree, each lane pin is therefore
brought to the mean arrival of the top's registers less the lane's measured
insertion: the mean arrival at the lane's registers without an offset, at the
pin's slew, which the lane's SS timing view session writes from its routed
layout. The pin's leaf buffer is resized or a delay cell is added in front of
the pin. ``cfg_clk`` is then balanced to the ``core_clk`` registers that it
exchanges data with.

Scheduled offsets
~~~~~~~~~~~~~~~~~

Offsets are placed after the tree at named sinks. A late offset is a delay in
the branch of its sinks. An early offset hangs its sinks on a net higher up the
tree and never delays other sinks. Each borrowed picosecond is hold margin
taken from the neighbouring stage at FF, and that stage is checked there.

The skew schedule (``flow/skew_schedule.tcl``) holds two early offsets, both
on SRAM clock gates. A gate placed after a balanced clock pin would clock its
SRAM later than the registers that feed it, which costs hold at the SRAM
inputs and setup on the read. The routed arrival is the mean arrival of the
free sinks less that of the gate pins, measured flat across both levels by
the clock check on the routed layouts of the release run of commit
``90d0e9f``, where every lane gives the same figure (run record "Release
1.3"). ``make skew-report`` of the same run measures the same arrivals
within 0.1 ps (skew schedule, section "Figures").

==================================  =====  ============  ===================================  ==============  ===============
Sinks                               Level  Offset        Paths served                         Paths that pay  Routed arrival
==================================  =====  ============  ===================================  ==============  ===============
symbol buffer SRAM clock gates (8)  lane   60 ps early   SRAM read to first register, hold    writes into     56.7 ps (-3.3)
                                                         at the SRAM inputs                   the SRAM
deskew SRAM clock gates (8)         top    110 ps early  SRAM read to first register, hold    writes into     107.4 ps (-2.6)
                                                         at the SRAM inputs                   the SRAM
==================================  =====  ============  ===================================  ==============  ===============

The other candidates of the plan carry no offset. The key-equation
discrepancy registers and the boundary shifter's capture registers meet setup
without one. The output registers need none, because the transport budget
counts from the mean clock arrival at the port registers (see the timing
budgets below). An early offset of 120 ps was built at the 162 output registers
and then removed. It gave a port skew of 97.6 ps against the limit below and
added 117 hold cells. Without it the 162 output paths have +266.0 ps of setup
at SS and +55.4 ps of hold at FF, and the port skew is 4.2 ps (run record "Closing the open sign-off items", section "Output register
offset").

Timing budgets
--------------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, both with 5% OCV.
Setup uncertainty is 30 ps on ``core_clk`` and 50 ps on ``rx_clk`` and
``cfg_clk``, and hold uncertainty is 10 ps.

A ``core_clk`` stage has 888.9 - 30 = 858.9 ps. The 5% late derate leaves 858.9
/ 1.05 = 818 ps of delay before derate, and OCV on the clock branches that
launch and capture do not share takes a little more. About 800 ps is the budget
for clock to output, logic, wire and setup. An SRAM read takes 218 ps in the
macro's typical view and 353 ps with its margin, which leaves about 450 ps from
the SRAM to its first register. The key-equation step fits one such stage with
its broadcast.

==================  ==========  ============  ===================================================
Port                Clock       Delay         Time left in the period
==================  ==========  ============  ===================================================
PHY input           ``rx_clk``  630 ps        1,580 - 50 - 630 = 900 ps to the capture register
SYSREF input        core        470 ps        888.9 - 30 - 470 = 389 ps to the port register
AXI input           cfg         890 ps        1,777.8 - 50 - 890 = 838 ps to the first register
AXI output          cfg         890 ps        838 ps from the mean clock arrival
transport output    core        400 ps        459 ps from the mean clock arrival
scan ports          all         4 ns          10 ns period in ``shift``
==================  ==========  ============  ===================================================

Every port budget counts from the mean arrival of its clock at the level's own
port registers, so the tree's insertion neither adds to nor takes from it. The
clocks of the port registers must lie within 5% of the period (44.4 ps on
``core_clk``) of that mean. Each top input is driven by ``BUFx4_ASAP7_75t_R``
and each output drives 10 fF. The PHY capture registers and the output
registers stand at their pins. Inputs have a minimum delay of 0. The hold
buffers of the PHY inputs stand in the west column. Hold buffers stay under 10% of cell area at each level, and
SLVT cells under 32% of cells.

Paths between ``cfg_clk`` and ``core_clk`` are timed over one ``core_clk``
period, the closest pair of edges. The lane's port budgets are derived from
the top's flat timing.

SRAM margin
~~~~~~~~~~~

The kit gives ``fakeregfile_128x64`` a typical view only (TT, 0.7 V, 25 C), and
that view is read at every corner. Its read takes 218 ps from ``rclk`` to
``rdata_out``, and every input needs 50 ps of setup and 50 ps of hold at its
clock. The macro's arcs at SS and FF are estimated from the kit's own
sequential cells, whose Liberty exists at all three corners: the flop
``DFFHQNx1``, the scan flop ``SDFHx1`` that the layout uses, the latch
``DHLx1`` and the clock gate ``ICGx1``, in the RVT, LVT and SLVT libraries that
the flow reads. Each arc is looked up at the same points in the three
libraries, at clock slews of 10 to 80 ps, data slews of 10 to 160 ps and loads
of 1.44 to 11.52 fF. The layouts of run record "SRAM margin" give the SRAM
clock pins at most 48 ps at SS and ``rdata_out`` 11 fF. Clock-to-output is
compared as a ratio to TT. Setup and hold are compared as a difference in
picoseconds, because they lie near zero and their ratios mean little.
``scripts/sram_margin.py`` reads the libraries and prints both tables.

==========  ====================  ================  ================
Cell        Arc                   FF against TT     SS against TT
==========  ====================  ================  ================
DFFHQNx1    clock to output       0.701 to 0.785    1.352 to 1.525
DFFHQNx1    setup                 -11.5 to +5.4 ps  -6.3 to +14.3 ps
DFFHQNx1    hold                  -7.1 to +6.0 ps   -7.5 to +11.2 ps
SDFHx1      clock to output       0.701 to 0.784    1.352 to 1.524
SDFHx1      setup                 -21.9 to +4.0 ps  -0.5 to +25.3 ps
SDFHx1      hold                  -6.6 to +8.5 ps   -13.3 to +9.8 ps
DHLx1       clock to output       0.695 to 0.780    1.357 to 1.542
DHLx1       setup                 -9.0 to +5.3 ps   -2.8 to +10.3 ps
DHLx1       hold                  -5.1 to +7.2 ps   -6.7 to +6.5 ps
ICGx1       setup (enable)        -19.8 to -0.2 ps  +4.8 to +30.3 ps
ICGx1       hold (enable)         -1.6 to +15.6 ps  -14.8 to +0.3 ps
==========  ====================  ================  ================

The scan flop's rows cover its data, scan and scan enable pins.

The macro is given the worst of these spreads in the direction that hurts
each check. Its read delay takes the least ratio at FF and the largest at SS,
each with the 5% OCV that the standard cells carry on top of their own corner
views. Its setup and hold take the largest growth of any setup or hold
constraint, added to the 50 ps of the view. Timing checks of the standard
cells carry no derate, so the checks get none beyond the spread. The derates
are rounded outward to two places.

===========================  ==========  ============================  =======  ==========
Macro arc                    Typical     Spread used                   Derate   Derated
===========================  ==========  ============================  =======  ==========
read, early (hold paths)     218 ps      0.695 at FF (DHLx1), x 0.95   0.66     144 ps
read, late (setup paths)     218 ps      1.542 at SS (DHLx1), x 1.05   1.62     353 ps
hold at every input          50 ps       +15.6 ps at FF (ICGx1)        1.32     66 ps
setup at every input         50 ps       +30.3 ps at SS (ICGx1)        1.61     80.5 ps
===========================  ==========  ============================  =======  ==========

Both levels apply these as ``set_timing_derate`` on the macro's library cell,
early for the hold side and late for the setup side, in place of the 5%
derates on every other cell. A derate holds at every corner, since the flow
repairs SS and FF in one session. Each factor is set by its worse corner, so
the other corner is judged more harshly than it needs to be (setup at FF sees a
353 ps read, hold at SS a 144 ps one). Both have a wide margin there. The sign-off
rule of at least 10% on an instance with a typical view only is met by every
factor.

The margin assumes that the macro is built from devices like the flow's
logic cells. The kit's SRAM-flavor cells, which the flow never places, spread
more: their clock to output reaches 1.625 at SS, and their clock gate's setup
grows by up to 39.1 ps and its hold by up to 19.4 ps. A macro built from such
devices could read about 5% later at SS than the margin allows, and its checks
could need up to 9 ps more setup and 4 ps more hold.

In the same layouts the slowest SRAM input in the lane ramps at 226 ps at SS,
beyond the 160 ps of the lookup points. Taken up to the tables' 320 ps, the same cells ask for 83.5
ps of setup and 69.5 ps of hold (derates of 1.67 and 1.39). The larger hold
growth comes only with slow data ramps, while the SRAM inputs with the least
hold slack ramp at about 54 ps.

Power
-----

Power is judged at the testbench's sustained workload at TT, with the SRAMs
set aside because their figure rests on the assumed 3 mW each. Each level must
draw at least 20% less than release 1.1 by that measure: at most 14.30 mW in
the lane (17.87 mW in release 1.1) and 60.71 mW in the top with its lanes
(75.89 mW). The sign-off configurations hold the same bounds on ``power_mw``
with the SRAMs at their release 1.1 figures, 26.48 mW and 126.63 mW.

The static IR drop limit is 3% per rail, and the drops of the two levels add
because the lane is fed through its M5 straps from the top's grid. The limit is
split into 0.75% inside the lane and 2.25% in the top. The top's estimate of
118 to 142 mW at the workload (releases 1.3 and 1.1) over its die of 0.071 to
0.074 mm^2 (1.6 to 2.0 W/mm^2) needs the larger share, while the lane's drop is
small. The top's static drop is held to 1.5% on each rail, two thirds of its
share, so that a third is left for the dynamic drop. The top is fed from bumps
on M9, 50 um apart for each rail, with the ground bumps half a pitch east of
the supply bumps, and each bump's 16 um pad joins every M9 strap of its rail
beneath it. The sign-off configuration gives these bumps as the feed points
(``scripts/power_sources.py`` writes them from the routed straps). M8 and M9
carry only power, so their straps are set 10 um apart at 2.0 um, the kit's
largest width. Each SRAM is counted at no less than the assumed 3 mW: the
symbol-buffer SRAMs draw about 1.6 mW in their typical-only view at the
workload and get 1.4 mW more, and the deskew SRAMs draw about 4.3 mW and are
left as they are. Each deskew SRAM has M5 straps of its own at a fifth of the
core's pitch, because one or two core straps across it dropped 11 mV between
the M6 straps and its pins. It also has two pairs of M7 straps of its own over
those M5 straps, joined to the M6 straps below and the M8 straps above. The
core's last M7 straps run along the SRAM's west edge, and without its own the
SRAM's 6.1 mA per rail ran up to 8 um east along the 0.288 um M6 straps, about
7 mV on each rail (run record "Static drop at the top"). Power density is
checked at the first placement.

Verification
------------

The testbench transmits from this specification (random payload, scrambler,
RS encoder, header, error injection, PHY word serializer) and checks the output
against the payload. Its clocks come from one base in the exact ratio: core
891 ps, ``cfg`` 1,782 ps and ``rx`` 1,584 ps. Each run is started with
``make bench-NAME``.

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
                at the same latency and the others are undisturbed, then 40 relocks of every
                lane, 20 at each bit parity of the header, which a one-bit slip of the line
                gives, each locking on the sixth header, with 5 corrected errors in its first
                codeword
drift           a lasting frequency offset on one lane raises drift and takes the lane out, a
                clock above gearbox saturation slips the FIFO, and the lane returns on the
                codeword of the release period on which it was first released, at the same
                latency
errors          up to 15 symbol errors corrected, more counted as failed, counters, then seven
                bad headers in a row on every lane, which keep lock, and eight, which drop it at
                the eighth with one lock loss and the lock-lost event, after which each lane
                relocks and returns at its latency, then three slips of every lane's line by one
                bit later, each after the relock from the one before, and one of three bits
                back, each losing lock at the eighth missed header and locking on the fifth
                header after the candidate, which is the moved header in the group of the loss
                when it moved later and one frame on when it moved earlier, after which each
                lane returns at its latency
bitrev          reversed PHY words received with bit reversal set
missing         a lane absent at the release point is missing, the others flow, it is released later
axi             reset values, strobes, error responses, ordering and the EVENTS set-and-clear rule,
                accesses offered around ``core`` resets in both ``cfg_clk`` phases, a write or read
                abandoned by a ``cfg_rst_n`` pulse of 300 ps, 3 ns or 23 ns before its handshake
                is not carried out or answered, and a waiting response is withdrawn when the
                ``cfg`` logic enters reset
skew            lanes skewed within the window released together, a late lane reported missing
                with its age, and output after relock
==============  ==============================================================================

A four-state simulation checks that no control output is unknown after reset,
and a scan shift simulation runs through each chain.

Measured results
~~~~~~~~~~~~~~~~

All eleven bench runs pass on the RTL of release 1.6 in ``make bench`` and in
sign-off's bench checks of both levels in the release run, which give
``bench_latency_cycles`` 482 and ``bench_decode_cycles`` 136.52 as in release
1.3. Commit ``d55e2b7`` set ``KES_CELLS`` to 12. Release 1.4 changed the RTL in
the loss count and the ID register, release 1.5 in the ID register alone, and
release 1.6 in the register slave and the ID register (see `Change record`_). Before them the RTL changed last in release 1.2, whose
enables in ``rs_chien_forney``, ``rs_corrector`` and ``output_pipe`` hold idle
registers (run record "Power at release 1.1", section "Activity at the
source"). The figures below come from release 1.6. In the release run of
commit ``fce7674`` a clean checkout built both levels from the RTL with ``make
signoff``, and both give ``SIGNOFF PASS`` in whole sign-off runs. Every
project check passes on the same layouts (run record "Release 1.6").

================================  ==================  ===============================================
Figure                            Value               Source
================================  ==================  ===============================================
PHY-to-output latency             481.37 core         lane 0 at the release point in the workload
                                  cycles              run and in each reset run
                                                      (``make check-latency``), largest of any lane
                                                      481.48, and 482 as ``bench_latency_cycles``
                                                      of sign-off's bench check at commit
                                                      ``c4d8cf5`` and in the release run
decoder rate                      136.52 cycles       ``bench_decode_cycles`` of the sign-off runs,
                                                      28 codewords
lane latency                      437.8 to 441.3      ``make unit-jrx_lane SEED=N``, seeds 1 to 50
                                  core cycles
lane cells at ``KES_CELLS`` 12    27,781              sign-off size check of release 1.6's synthesis
key-equation time at 12 cells     122 cycles          ``make unit-rs_key_equation``
first AXI access after a reset    7th ``cfg_clk``     ``make bench-reset_cfg`` and
                                  edge after the pin  ``make bench-reset_core``, and sign-off's
                                                      bench check in the release run
================================  ==================  ===============================================

The layout figures below come from the sign-off runs and the project checks
of the release run. Figures that pass through the SRAMs are estimates.

=====================================  ==============================  ==============================  ==============
Figure                                 Lane                            Top                             Limit
=====================================  ==============================  ==============================  ==============
setup slack at SS                      +43.7 ps (``func``)             +91.5 ps (``func``)             0
hold slack at FF                       +1.4 ps                         +4.6 ps                         0
hold slack at SS                       +39.0 ps                        +2.2 ps                         0
static IR drop, VDD and VSS            0.37% and 0.44%                 1.19% and 1.00%                 0.75%, 2.25%
utilization                            53.0%                           not set                         53%
die area                               12,236 um^2                     71,174 um^2                     12,450, 72,400
hold buffers, share of cell area       1,657, 2.50%                    732, 5.34%                      under 10%
SLVT share of cells                    1.1%                            1.2%                            32%
router violations and DRC markers      0 and 0                         0 and 0
=====================================  ==============================  ==============================  ==============

Timing flat across both levels passes at SS and FF in both modes. The worst
flat setup is +43.5 ps at SS in ``func``. The worst flat hold is +1.4 ps at
FF, at the write data of a symbol buffer SRAM in ``u_lane3``, and +2.0 ps at
SS at a ``cfg_clk`` mirror register of the top. The clock figures are measured
flat at SS with the late derate.

=====================================  ==================  ==========
Figure                                 Routed              Limit
=====================================  ==================  ==========
``core_clk`` insertion                 448.6 ps            595 ps
``core_clk`` skew without offset       37.3 ps             100 ps
``rx_clk`` insertion                   129.9 to 130.3 ps   350 ps
``rx_clk`` skew                        65.7 to 65.8 ps     80 ps
``cfg_clk`` to ``core_clk`` skew at    35.4 ps             100 ps
the crossing registers
=====================================  ==================  ==========

No control output is unknown after reset in the RTL or in either synthesized
netlist, and the scan shift passes through the lane's two chains and the top's
nine chains.

Change record
-------------

Release 1.4
~~~~~~~~~~~

Release 1.4 changes the function of release 1.3 in two ways.

* The search drops lock after eight header positions in a row without an exact
  match, where release 1.3 dropped it after four. At the bit error ratio at
  which RS(544,514) is rated, four misses in a row would drop the lock of a
  healthy lane every few minutes somewhere on the converter die, although the
  decoder corrects such errors, and each loss costs codewords and takes the
  lane out of the output. Lock acquisition and the restart conditions are
  unchanged. `Loss of lock`_ gives the rates and the cost, a true slip found
  four header positions later.
* The ID register reads 0x4A52_0002. Its low half is the metal revision of the
  block, which was 0x0001 up to release 1.3 (interface manual, section ID).

The reference model, its tests, the unit benches of the search, the boundary
shifter and the register slave, and the errors and axi runs of the testbench
follow both changes.

Both changes are made in metal on release 1.3's routed layouts, which the
flow rebuilds and checks against release 1.3's digests first. The lane's
change moves one gate input from ``count[2]`` to its inverse, and the top's
ties one term of the read data's bit 0 low and adds the ID term to bit 1 with
one spare AO22. Only M1, V1, M2, V2 and M3 change, and no cell is added,
moved, resized or removed (run record "Metal-only ECO of release 1.4").

Release 1.5
~~~~~~~~~~~

Release 1.5 is built again through every mask layer from release 1.4's RTL.

* The ID register reads 0x4A52_0101. Its low half is split into a base
  revision (bits 15:8), which counts the revisions built through every layer,
  and a metal revision (bits 7:0), which counts the layouts made on one base
  and starts at 1. Release 1.5 is base 1, metal 1, and release 1.4's
  0x4A52_0002 reads as base 0, metal 2 (interface manual, section ID).

The register slave's unit bench and the testbench's axi run follow the new ID.

The layouts change where a metal-only revision could not change them. The
scan chains are balanced with lock-up latches (`Scan`_), the deskew SRAMs get
M7 straps of their own and the top's M8 and M9 straps widen to 2.0 um, the
lane's PHY capture registers take ``rx_clk`` from an early branch of their
own, and both levels' constraints carry the derived margin of the SRAM's
typical-only model (`SRAM margin`_). The power recovery after routing times
both corners again after its incremental route and ends with a hold mend on
the extracted wires (run record "Power recovery after routing").

Release 1.6
~~~~~~~~~~~

Release 1.6 changes the register slave of release 1.5 in two ways.

* A write or a read is carried out only when its handshake takes place, at a
  ``cfg_clk`` edge at which its valids and readies are all high. A master that
  withdraws its valids while the readies are offered, as one does that shares
  a ``cfg`` reset, leaves the registers unchanged and gets no response.
* ``axi_bvalid`` and ``axi_rvalid`` fall with the readies in the cycle in
  which the ``cfg`` logic enters reset, so a waiting response cannot complete
  its handshake with a slave in reset.

The ID register reads 0x4A52_0201 (base 2, metal 1). The register slave's
unit bench and the testbench's axi run cover both changes and the new ID.

The top is built again through every mask layer. The lane's RTL, constraints
and flow are those of release 1.5, and its layout is rebuilt equal to release
1.5's byte for byte.
