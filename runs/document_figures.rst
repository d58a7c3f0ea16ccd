Document figures against the design
===================================

Thirteen statements of the specification, the interface manual and the
integration notes were held against the design at the ports. The RTL was right
in each, so only the documents, the lane bench's measurement and the reference
model's window figure changed. The runs below were made on the RTL of release
1.5 and, for the AXI response times, again on the register slave of release
1.6. Runs marked as probes used scratch copies of the benches, which were not
committed; the committed runs can be made again with the commands given.

Lane latency
------------

The lane bench toggled ``core_clk`` every 445 ps, so it ran at 890 ps while
it divided by 891 ps, and ``rx_clk`` at 1,584 ps stood off the 16:9 ratio. It
also credited each frame start to the edge after the one that launches it.
Commit ``86ad99b`` gives the clock halves of 445 and 446 ps, as in the
top-level bench, and credits each start to its launch edge. Each seed of
``make unit-jrx_lane SEED=N`` makes three locks (the first, after an ``rx``
reset and after a ``core`` reset).

==================  ====================  ====================
Seeds               before                after
==================  ====================  ====================
seeds 1 to 6        438.31 to 441.84      437.79 to 441.25
seeds 1 to 50       not run               437.78 to 441.32
==================  ====================  ====================

A probe of the lane bench that moved the ``rx`` reset with the same phase and
stream changed one codeword's figure by -1.0, 0 or +1.0 cycle between locks.
The specification now says that the range holds after resets and that a
codeword's figure can change within it from one lock to the next.

Start ages and the window
-------------------------

The 64 beats after a start are message beats, one per gearbox group, so ages
grow at 36/40 = 0.9 beats per core cycle at line rate, not at the paced
average of 2,313 / 2,725 = 0.849. Commit ``5bd61a8`` has the reference model
divide by the group rate near a start (2,452.5 groups per 2,725 cycles) and
print the drift of an age. Its tests failed on the old model (4 failed) and
pass on the new (104 passed).

==================================  ==============  ==============
Figure (``python3 -m jrx_model``)   before          after
==================================  ==============  ==============
window at line rate                 75.40 cycles    71.11 cycles (63.21 ns)
window at the full-rate settings    67.98 cycles    64.12 cycles
169 ppm, age 32, flagged after      82 periods      77.3 periods (0.187 ms)
==================================  ==============  ==============

A probe of the top-level bench (workload setup, seed 1) moved RELEASE_OFFSET
by +30 to +41 and by -20, -25, -28 and -29 cycles. The mean age over 16
release points moved by 0.897 to 0.902 beats per cycle on every lane. A move
of +35 kept every age at or below 63 and +36 reached 64, and -29 kept every
age at 0 or above while -30 lost three lanes' starts. Read at 34 release
points in a row, each lane's age changed by at most one beat (for example 26
27 26 27), in a pattern that repeats every 16 periods.

Register slave and release
--------------------------

Probes of the top-level bench gave these results:

=======================================  ====================================================
Case                                     Result
=======================================  ====================================================
read response, every address             ``axi_rvalid`` first sampled high at the second
                                         ``cfg_clk`` edge after the handshake
write response                           second edge for 0x04, 0x08, 0x0C, 0x10, 0x14 and
                                         0x1C, first edge for the other addresses tried
                                         (0x00, 0x18, 0x20, 0x5C, 0x60, 0xFC); the same on
                                         the slave of release 1.6
bring-up, SYSREF 44 cycles after lock    old step 5 read EVENTS 0x000F0000 with every lane
                                         running at ages 24 to 30, the new step reads 0;
                                         the first start reached each buffer 583 to 585
                                         cycles after lock
RELEASE_OFFSET +1 while running          no event, lane 0 at 482.37 cycles at once (481.37
                                         before), data correct
RELEASE_OFFSET -1 and +2 while running   drift on every lane, released one period later at
                                         480.37 and 483.37 cycles
first SYSREF after a core reset          a rise first sampled at core edge 8 or 9 starts the
                                         counter, one at 6 or 7 or held through the reset
                                         does not
deskew underflow (lane 1 at 1,700 ps)    the beat has ``out_valid`` high and lane 1's bits
                                         at zero
deskew overflow (lane 1 at 1,500 ps)     the beat read in that cycle is output and correct
=======================================  ====================================================

The case of a running offset move with PACING_BEATS equal to the period was
not run. The manual names the move of one cycle later as an exception only
while PACING_BEATS is below the period, from the release logic.

Bit reversal and relocks
------------------------

The lane takes the bit reversal control through one ``core_clk`` register and
applies it from the second edge after the working copy changes, to whole
words as the gearbox takes them from the eight-word FIFO. Without a slip a
word is taken less than seven ``rx_clk`` cycles after its capture, so the
first word with the new setting was captured less than 5.9 ``rx_clk`` cycles
before the change. A probe of the lane bench toggled the setting 1,500 times:
just below gearbox saturation (``rx_clk`` at 1,426 ps) the first reversed
word was captured 0.63 to 1.99 cycles before the change, with the FIFO's fill
at most one word, and above saturation (1,424 ps) up to 5.75 cycles, with
slips. A change on a locked lane 0 lost lock once and left it unlocked 40
frames later, until the setting was cleared, so the manual no longer says
that the lane relocks.

A probe of 300 relocks after ``rx`` resets with random payload gave 6 whose
first candidate spanned the restart, all rejected, and 0 of 200 with a line
of headers and zeros. No committed run measures the rate, so the
specification gives the behaviour without one.
