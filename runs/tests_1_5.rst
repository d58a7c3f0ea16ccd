Test changes of release 1.5
===========================

Release 1.5 is built through every mask layer from release 1.4's RTL, and the
only change of function is the ID register (specification, section "Change
record"). The testbench was not locked for this release. These tests changed
or were added, and no other:

==============================  ===========================================  ===========================================  ================================================
Test                            Release 1.4                                  Release 1.5                                  Reason
==============================  ===========================================  ===========================================  ================================================
testbench, ``reset_rx``,        20 relocks of every lane, all at the bit     40 relocks of every lane, the line slipped   both parities of the header reached by
header offset relocks           parity of the lane's random line offset,     one bit later before relock 10 and back      construction in every lane, where the seed's
                                100 corrected symbols and 20 lock losses     before relock 30, so 20 at each parity,      line offsets chose them before
                                per lane                                     200 corrected symbols and 40 lock losses
                                                                             per lane
testbench, ``reset_rx``, new    none                                         each lane must count 20 relocks at an even   a change of the stimulus that loses a parity
parity count                                                                 and 20 at an odd header bit offset           fails the run
testbench, ``errors``           no figure at the release point               lane 0's figure at the end of the run, as    read by the latency check
                                                                             the other runs print it
latency check                   workload, reset and drift runs, 21 figures   the errors run as well, its figure and the   the errors run's return after the
(``make check-latency``)        after events                                 four after the eight-header loss, 25 in      eight-header loss is read as the other runs'
                                                                             all
``axi_regs`` unit bench, ID     0x4A52_0002                                  0x4A52_0101                                  ID rule of release 1.5
testbench, ``axi`` run, ID      0x4A52_0002                                  0x4A52_0101, built from the block code and   ID rule of release 1.5
                                                                             both revisions
==============================  ===========================================  ===========================================  ================================================

Both parities in ``reset_rx``
-----------------------------

The gearbox takes whole 64-bit words, so a header keeps the parity of its
first bit in the PHY word at every group position that a relock gives, and
the search's match position (that bit plus nine) has the other parity. At
release 1.4 all 20 relocks of a lane shared the parity of its random line
offset. At seed 1 in the project's simulator the offsets are 74, 247, 228 and
238 bits, so lane 1 hunted at even match positions and lanes 0, 2 and 3 at odd
ones, and a fault in one lane at the other parity went unseen.

The PHY source now adds one zero bit at the end of the codeword before relock
10's first header, and takes one out before relock 30's, while the lane is in
its ``rx`` reset and the line is scrambled zeros. Relocks 0 to 9 and 30 to 39
lie at the lane's own parity, relocks 10 to 29 at the other, and the line
leaves the relocks at its first offset, so the latency after them is compared
with that before as it was. In the run every lane prints::

   lane 0 relocked 20 times at even and 20 at odd header bit offsets

Scratch copies of the RTL, made outside the repository and not committed,
change the search so that match positions of one parity below 20 are taken
one position high. At half the positions of that parity the lane then checks
the wrong position, hunts on and locks late, and misses the five errors of the
first codeword after the lock. A copy for one lane replaces
that lane's instance with a copy of ``jrx_lane`` around the changed search.
All runs were made with ``make bench-reset_rx`` at seed 1, the bench of
release 1.4 on the tree of ``ec51852`` and the new bench on that of
``8372495``:

=====================================  ==============================  ==================================================
Scratch copy                           Bench of release 1.4            New bench
=====================================  ==============================  ==================================================
even positions, lane 0                 passes, and so do all 11 runs   fails: lane 0 corrects 150 of 200, 30 lock losses
odd positions, lane 1                  passes, and so do all 11 runs   fails: lane 1 corrects 150 of 200, 30 lock losses
even positions, every lane             fails in lane 1 alone (50 of    not run
                                       100)
odd positions, every lane              not run                         fails in every lane, 150 of 200 each
no slip in the bench (1.5 RTL)         not run                         fails: "lane 0 relocked 40 times at even and 0 at
                                                                       odd offsets", and likewise in lanes 1 to 3
=====================================  ==============================  ==================================================

Sign-off's bench check on the copy with even positions in lane 0 fails
``test=reset_rx`` with "header offset relocks: lane 0 counters differ from
the errors sent", and also ``test=reset_core``, because sign-off's simulation
draws other lane phases and puts lane 0's short-reset relocks at even match
positions.

``reset_rx`` now runs 50 us of simulated time instead of 31. In sign-off's
bench check at ``8372495`` it takes 5.8 s of 18.9 s for the eleven runs
(walltime lines), against 2.3 s of 15.9 s at ``ec51852`` on the same machine.

Latency after the eight-header loss
-----------------------------------

``make check-latency`` at ``8372495`` passes::

   errors: 481.37 core cycles
   figures after resets or relocks in errors: 4
   PASS: latency across resets, 481.37 core cycles in every run, 25 figures after resets and relocks unchanged

To see the check fail, it was run on copies of its own saved logs, with
``MAKE`` set to a script in ``/tmp`` that prints the saved log of the run
asked for:

===================================================  =================================================================
Change to the saved ``errors`` log                   Result
===================================================  =================================================================
none                                                 PASS, 25 figures
lane 2 at 477.49 after the loss, 476.49 before       FAIL: errors lane 2 latency 477.49 after the eight bad headers,
                                                     476.49 before
lane 0 at 482.37 at the end of the run               FAIL: errors latency 482.37 differs from 481.37
lane 3's line after the loss left out                FAIL: errors printed no latency of lane 3 after the eight bad
                                                     headers
===================================================  =================================================================

Release 1.4's check, run the same way on the log with lane 2 moved, passes
with 21 figures, because it never runs the errors run.

ID register
-----------

A scratch copy of the new tree with the revision fields set back to base 0,
metal 2 (release 1.4's 0x4A52_0002) fails the register bench (``make
unit-axi_regs``) with "ID: read of 00 gave 4a520002/00, expected 4a520101/00"
and the same after the write, and the testbench's ``axi`` run with "ID:
register 00 reads 4a520002, expected 4a520101". The reference model holds no
register map and did not change.

Runs at ``8372495``
-------------------

``make bench`` passes all eleven runs, ``make units`` all 18 unit benches,
``make lint-bench`` finds no race warning, and ``python3 -m pytest -q
tests/model`` passes 102 tests. Sign-off's ``design`` and ``bench`` checks
pass at both levels, with ``bench_latency_cycles`` 482 and
``bench_decode_cycles`` 136.52::

   signoff run signoff/jrx_lane.toml --only design,bench -j 2 --out build/signoff/func_lane
   signoff run signoff/gazelle_jrx.toml --only design,bench -j 2 --out build/signoff/func_top

Sign-off's mutant checks on the same tree keep release 1.4's figures and
survivors (run record "Mutant runs of both levels", section "Release 1.5"):

===============  =======  ===============  ==================  ====================
Level            Draw     Release 1.4      ``8372495``         Survivors
===============  =======  ===============  ==================  ====================
``jrx_lane``     all      30 of 30         30 of 30
``jrx_lane``     control  18 of 20         18 of 20            91, 104
``gazelle_jrx``  all      28 of 30         28 of 30            6, 19
``gazelle_jrx``  control  20 of 20         20 of 20
===============  =======  ===============  ==================  ====================

The lane's check took 488 s and the top's 1,114 s at ``-j 2``. Coverage,
gate-level runs and the latency check in sign-off's simulation were not run.
