Mutant runs of both levels
==========================

The sign-off command draws 50 mutants at each level, 30 over all modules and 20
more in control logic, and runs the eleven bench runs against each. At the
top a mutant lives in one instance, so a lane mutant names its lane. The lane
level runs the same bench with the mutant in all four lanes, as the bench
check's note (``u_lane0`` to ``u_lane3``) and the failing lanes of its runs show.

The first run of the top left six survivors, four of them reachable. The bench
was extended in commits ``8771c25`` and ``6700fca``, and both levels were run
after each with these commands, with the same outcome. The figures below are
those at ``6700fca``:

.. code-block:: sh

   signoff run signoff/gazelle_jrx.toml --only lock,design,bench,mutants -j 4 --out build/signoff/verif_top2
   signoff run signoff/jrx_lane.toml --only lock,design,bench,mutants -j 4 --out build/signoff/verif_lane2

The reports give::

   gazelle_jrx  all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   gazelle_jrx  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   jrx_lane     all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   jrx_lane     control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

===============  =======  ==========  ==========
Level            Draw     Before      After
===============  =======  ==========  ==========
``gazelle_jrx``  all      26 of 30    28 of 30
``gazelle_jrx``  control  18 of 20    20 of 20
``jrx_lane``     all      30 of 30    30 of 30
``jrx_lane``     control  18 of 20    18 of 20
===============  =======  ==========  ==========

The bench passes with no mutant at both levels. Its eleven runs take 14.2 s
of simulation together in the top's bench check (walltime lines of the
Verilator runs), and the longest is ``test=errors`` at 4.7 s.

Survivors at the top and their answers
--------------------------------------

Mutant 16 stuck the carry of the corrected-symbol counter's low twelve bits
(``rtl/lane_status.sv:65``, lane 2). No run counted more than about 100
corrected symbols. The errors run now sends 280 codewords with fifteen errors
each after one clear, and the count of about 4,200 must match the errors sent. It is
caught by ``test=errors``.

Mutant 20 stuck bit 13 of the effective release period
(``rtl/sysref_align.sv:35``). Every run used a period below 8,192. The bitrev
run now programs 10,900 cycles and 9,252 beats, four grid periods, and runs past
the second release point, where the lanes' starts are checked. It is caught by
``test=bitrev``.

Mutant 96 set the sign bit of the key-equation order register in every cycle
of a solution (``rtl/rs_key_equation.sv:143``, lane 3). A scratch model of the
key-equation step with the same change, fed with the reference model's
syndromes, found the right locator for all but about 0.5% of random error
patterns, and it failed on every pattern whose error values sum to zero, where
the first discrepancy (S_0) is zero. The errors
run now sends eight codewords of 2 to 15 errors whose values cancel in S_0. It
is caught by ``test=errors``.

Mutant 103 removed the reset of one stage of the Chien and Forney unit's end
marker (``control_end[1]`` in ``rtl/rs_chien_forney.sv:212``, lane 0). A
``core`` reset in the one cycle in which that stage holds the marker leaves a
verdict after the reset. The corrector then holds a stale verdict, and the
first codeword after the next lock leaves uncorrected and uncounted. That
codeword is never output, so only its count shows the fault. The reset_core
run now gives three ``core_rst_n`` pulses of 300 ps, one period apart, at 428,
429 and 430 cycles after the first payload bit of a lane 0 codeword reaches
the PHY, which spans the lane's phase. Before each pulse the lines are set to
scrambled zeros so that every lane relocks on a known codeword, whose
successor carries five errors. The counters must show five corrected symbols
on every lane. It is caught by ``test=reset_core`` at the second pulse, and
with seeds 2 to 4 as well.

Mutant 6 lets a write into a full elastic FIFO overwrite the slot at the write
pointer (``rtl/elastic_fifo.sv:51``, lane 1). It is equivalent at the lane's
ports as long as ``rx_clk`` is no faster than ``core_clk``, which holds for
every clock the specification allows, the saturation case of the drift run
(1,300 ps) included. Proof sketch:

* The write side judges the FIFO full from a read pointer that it sampled at
  least two ``rx_clk`` cycles before the write. The slot at the write pointer
  is the one that the read pointer stood on then.
* The gearbox reads whenever the FIFO holds a word and its fill is at most 40
  bits, and a read leaves at most 64 bits after the group is taken, so it
  reads at least once in any two core cycles while the FIFO is not empty.
* Two ``rx_clk`` cycles are at least two core cycles, so the slot has been
  read before the write lands, and the write pointer does not move. The next
  write replaces the word again, and no read returns it.
* During a flush the read pointer follows the write pointer, and the FIFO is
  never full. During an ``rx`` reset the mutated enable is low as before.

The equivalence checker cannot confirm this, because it takes the two clocks
as free, so ``rx_clk`` may tick any number of times between two ``core_clk``
edges and overwrite a word that has not been read. ``make mutant-proof-top6``
compares the mutated lane with the lane's RTL and ends inconclusive (exit 2)
after 1,274 s of its 1,800 s budget, with no relation found and no trace that
parts the designs. A bench run could show the mutant only with ``rx_clk``
faster than ``core_clk``, outside the clock relation of the specification.
Even then the slip restarts the search at about the time the overwritten word
reaches it, so the word shows at the ports only where it changes the hunt
after the restart, which the bench cannot aim at without seeing the FIFO. No
run was added, and mutant 6 stays a survivor.

Mutant 19 holds the write clock gate of symbol-buffer bank 2 enabled
(``rtl/clock_gate.sv:8``, lane 0). The gate's enable and the macro's write
enable are one net, ``write_select[2]``. With the gate always enabled the
macro sees a write clock edge in every cycle, but it writes only while its own
write enable is high, so its contents and read data do not change. Only power
changes, and the mutant is equivalent.

``make mutant-proof-top19`` proves it. The symbol buffer with bank 2's write
gate held open is compared with the unchanged buffer at the buffer's ports,
with the RAM's simulation model built from registers, because a RAM kept as a
box is compared at its pins and the mutant does change its write clock. The
checker answers equivalent (exit 0) in 88 s, starting from reset with
``scan_en`` at 0 and the registers free, and the whole goal takes 102 s. A
buffer that is equivalent at its ports gives an equivalent lane wherever it
stands, so the proof covers the mutant in ``u_lane0`` and in every other
lane.

Survivors at the lane
---------------------

Both lane survivors are equivalent at the lane's ports, because the boundary
shifter fixes the order in which codeword marks reach the decoder. After a
reset and after each loss of lock, the shifter flags its first codeword as
first, and it emits exactly 136 valid groups from each start, or fewer when
lock is lost, with no valid group outside a codeword. The symbol buffer
repeats these marks 424 cycles later and masks words written before a reset.

Mutant 91 holds the next value of the syndrome unit's ``active`` flag at 1
out of reset, so that the flag is 1 in every cycle after a reset
(``rtl/rs_syndrome.sv:75``). The flag matters only in a valid group that is
not a start, and every such group belongs to a codeword whose start has been
seen, where the flag is 1 in the unchanged design as well. The group count is
restarted by each start, so the syndromes and their valid are unchanged.

Mutant 103 holds the descrambler's ``primed`` flag at 1 (``rtl/descrambler.sv:69``).
In the draw of release 1.2, whose RTL gained enables in ``rs_chien_forney`` and
``rs_corrector``, the same change is number 104, and its proof keeps the name
``lane103``.
The flag decides only at a start that is not flagged first, and after a reset
such a start always follows a first one, which sets the flag in the unchanged
design too.

The checker proves neither. Each needs a relation between the mutated flag
and the boundary shifter's state rather than a pairing of registers, and the
search found none. ``make mutant-proof-lane91`` ends inconclusive (exit 2)
after 1,280 s. ``make mutant-proof-lane103`` with the RAMs as boxes ends not
equivalent (exit 1), with ``lane_frame_start`` differing in frame 860. A box
leaves its read data free, so in that trace a RAM hands the corrector a start
without the first flag while ``primed`` is still 0, which the lane cannot do
because its RAMs return only the marks that the shifter wrote. With the RAM
model built in (``MUTANTS="lane103:descrambler:jrx_lane:model"`` on the
command line), the run ends inconclusive (exit 2) after 1,396 s. Both mutants
stay survivors on the argument above.

Survivor of the sign-off runs
-----------------------------

The whole sign-off run of the top at commit ``8e77c8f`` drew one more
survivor, mutant 15 (``rtl/release_ctrl.sv:104``): the release point's
condition inverted for the register that keeps each lane's start age, so
that LANE_DESKEW follows the live age instead of the age at the last release
point. No run read the field twice between release points. The workload run
now reads it just after a release point and again half a period later, and
requires the same age (commit ``dc84ed8``). A copy of the RTL with that
condition inverted fails the run at once ("lane 0 start age moved from 70 to
105 between release points"). In the CI run of commit ``9e20352`` the top's
draw catches 28 of 30 and 20 of 20, with mutants 6 and 19 left, both
equivalent as above, and the lane's draw catches 30 of 30 and 18 of 20, with
mutants 91 and 103 left.

Equivalence runs of the survivors
---------------------------------

Each run copies the RTL, applies the mutant's edit from ``tools/mutants``,
synthesizes the copy and compares it with the unchanged RTL, failing unless
the checker proves the two equivalent. ``mutant-proofs`` was run at commit
``0e5d598``. The other runs were made with the same recipe just before it was
committed in ``da5fb81``. Every run had ``MUTANT_DIR`` pointing to a scratch
folder, and the checker's last lines are kept in
``tools/mutants/verdicts.txt``.

.. code-block:: sh

   make mutant-proofs
   make mutant-proof-top6
   make mutant-proof-lane91
   make mutant-proof-lane103
   make mutant-proof-lane103 MUTANTS="lane103:descrambler:jrx_lane:model"

=========  =========================================  ==============  ==============================
Mutant     Change                                     Compared at     Result
=========  =========================================  ==============  ==============================
top 6      ``!write_full`` stuck at 1 in the FIFO's   lane, RAMs as   inconclusive (exit 2), 1,274 s
           write enable                               boxes
top 19     enable of bank 2's write clock gate        symbol buffer,  equivalent (exit 0), 88 s
           stuck at 1                                 RAM model
lane 91    next value of ``active`` stuck at 1        lane, RAMs as   inconclusive (exit 2), 1,280 s
                                                      boxes
lane 103   ``primed`` stuck at 1                      lane, RAMs as   not equivalent (exit 1),
                                                      boxes           through free RAM read data
lane 103   ``primed`` stuck at 1                      lane, RAM       inconclusive (exit 2), 1,396 s
                                                      model
=========  =========================================  ==============  ==============================

``mutant-proofs`` runs the proved mutant alone and passes. To see it fail,
the edit of top 19 was replaced through ``MUTANT_EDITS`` by one that holds
bank 2's write gate shut (``bank != 2 && write_select[bank]``). The checker
found the two not equivalent (exit 1), with ``read_data[11]`` differing in
frame 1376, and make stopped with an error.

The mutant checks of both levels were run again at commit ``da5fb81`` with the
commands at the top of this record and their own output folders. They drew
the same four survivors, under the same numbers and with the same changes.

::

   gazelle_jrx  all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   gazelle_jrx  control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   jrx_lane     all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   jrx_lane     control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The sign-off check makes its own proofs and does not read these, so its
figures still count mutant 19 among the survivors. The bench was not changed.

Survivor after the bench's clock-edge change
--------------------------------------------

The lane's draw in the release run of ``788f5a8`` left a new survivor in the
``all`` draw, which release 1.0 had caught::

   survivor 2 (all): rtl/sh_search.sv:108: bit 0 of the value after 'candidate = 6'(position);'
   stuck at 1 in 'candidate = 6'(position);', in the logic of u_sh_search.candidate
   (Yosys's $mux, pin A, bit 0 of 3)

The candidate is the lowest matching position, found by a chain of
multiplexers from position 39 down. The mutated node is the chain's value
below position 37, three bits wide, and only position 38 has bit 0 clear
there. A hunt whose lowest match is position 38 therefore takes 39. The
candidate is checked at position 9 instead of 8, fails, and the hunt goes on
after position 9, so a lane that hunts on the true header locks one frame
late. Every other candidate is unchanged.

A header's position is that of its last bit in the 40-bit group, plus nine.
The gearbox takes whole 64-bit words, so a lane's true header positions keep
the parity of its line offset. They move by 10 with each frame and by 24
(modulo 40) with each word by which the group grid starts later. Only the
short core resets of ``reset_core`` check the frame of a lock, through the
errors of the first codeword after it, besides lane 1's relock in ``skew``,
whose positions are odd. The other relocks are judged at the next release
point, which a lock one frame late still meets. A scratch copy of
the RTL that printed each lane's candidates gave these positions in
``reset_core`` at ``788f5a8``:

======  ==============================  ================
Lane    Bring-up, core reset, 3 pulses  Parity
======  ==============================  ================
0       18, 2, 30, 18, 6                even
1       27, 11, 39, 27, 15              odd
2       34, 18, 6, 34, 22               even
3       16, 16, 4, 32, 20               even
======  ==============================  ================

Commit ``c0362fd`` has every PHY word captured one ``rx_clk`` edge later in
sign-off's simulation, which moves each lane's group grid by one word and each
of these positions by 24. None of the checked relocks falls on 38 since.
Position 38 is still reached by random matches while lane 1 hunts in
``drift``, where no check depends on the frame of the lock.

The test
~~~~~~~~

The specification's search takes the lowest match of all 40 positions as the
candidate and locks on the sixth matching header, and the first codeword is
the one after it. ``reset_rx`` now ends with 20 relocks of every lane (commit
``02a5c4b``). The line stays scrambled zeros, which hold no false header, and
each rx reset is released one ``rx_clk`` edge later than the one before in a
cycle of five, on a header seven frames after the previous one. The twenty
relocks thus meet every pair of word phase and frame phase once, and the
header takes all twenty positions of its lane's parity. The first codeword
after each lock carries five errors, and the counters must show 100 corrected
symbols in each lane. The lanes then return at a release point with their
latency from before, the run requires 20 lock losses on each lane and the
lock-lost events, and ``make check-latency`` now requires the four figures
after the relocks (commit ``2673c79``). The candidates printed by the scratch
copy covered positions 0 to 38 (even) in lanes 0, 2 and 3 and 1 to 39 (odd)
in lane 1. Both parities come from the lanes' random line offsets at the
run's seed, and the run does not force them.

The same scratch copy with 38 turned into 39 in lane 0 failed the run with
95 corrected symbols in lane 0. The lane's check, run on the tree of
``02a5c4b`` with the command at the top of this record and
``--out /var/cache/gazelle-bench/so_lane_mut``, catches mutant 2 in
``test=reset_rx``, where lanes 0, 2 and 3 fall short and lane 1, of odd
parity, is unaffected::

   ERROR 30799197 ps: header offset relocks: lane 0 counters differ from the errors sent
   ERROR 30834837 ps: header offset relocks: lane 2 counters differ from the errors sent
   ERROR 30852657 ps: header offset relocks: lane 3 counters differ from the errors sent

=============  =======  ===================  ===================
Level          Draw     ``788f5a8``          ``02a5c4b``
=============  =======  ===================  ===================
``jrx_lane``   all      29 of 30             30 of 30
``jrx_lane``   control  18 of 20             18 of 20
=============  =======  ===================  ===================

The control survivors are mutants 91 and 103, as above. The top's check on
the same tree (``--out /var/cache/gazelle-bench/so_top_mut``) gives 28 of 30
and 20 of 20, with mutants 6 and 19 left as before. ``make bench`` passes all
eleven runs in the project's simulator, ``make lint-bench`` passes, and ``make
check-latency`` passes at 481.37 core cycles in every run with 21 figures after
resets and relocks, four more than before. The bench figures are
unchanged, ``bench_latency_cycles`` 482 and ``bench_decode_cycles`` 136.52 in
the same run. ``reset_rx`` grew from 9 to 31 us of simulated time, and the
eleven runs took 30.9 s together in that bench check (walltime lines), against
22.6 s in the release run, with other jobs on the machine.

Release 1.4
-----------

Release 1.4's loss rule and ID changed the search, the register slave, their
unit benches and the testbench's errors and axi runs. Sign-off's draw over
release 1.4's RTL and bench in the release run of commit ``bb3bcd1`` caught
30 of 30 and 18 of 20 mutants in the lane and 28 of 30 and 20 of 20 at the
top, with the same survivors as before: the lane's 91 and 104 and the top's 6
and 19.

Release 1.5
-----------

``reset_rx`` no longer takes its header parities from the seed. The PHY
source slips the line by one bit for the middle 20 of now 40 relocks, so every
lane relocks 20 times at each parity, and the run fails unless each lane
counts both (run record "Test changes of release 1.5"). Sign-off's draw over
the RTL and bench of commit ``8372495``, whose RTL differs from release 1.4
only in the ID, caught 30 of 30 and 18 of 20 in the lane and 28 of 30 and 20
of 20 at the top, with the same survivors, the lane's 91 and 104 and the top's
6 and 19, in these runs::

   signoff run signoff/jrx_lane.toml --only mutants -j 2 --out build/signoff/func_lane_mut
   signoff run signoff/gazelle_jrx.toml --only mutants -j 2 --out build/signoff/func_top_mut

The lane's mutant 2 is still caught by ``test=reset_rx``.

Release 1.6
-----------

Release 1.6 changes the register slave, so sign-off's draw at the top changed
with it. The lane's RTL is unchanged, and its draw, 30 of 30 and 18 of 20 with
mutants 91 and 104 left, is release 1.5's. Over the RTL and bench of commit
``5a46066`` the top's check caught 26 of 30 and 20 of 20, against 85% and 70%::

   signoff run signoff/gazelle_jrx.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mut_top

   0,all,survived,"rtl/sh_search.sv:89: u_lane0.u_sh_search.expected_end[0] stuck at 1 in 'position > int'(expected_end)', ..."
   6,all,survived,"rtl/elastic_fifo.sv:51: '!write_full' stuck at 1 in 'wr_rst_n && !write_full', ..."
   18,all,survived,rtl/clock_gate.sv:8: u_lane0.u_rs_decoder.u_symbol_buffer.g_bank[2].u_sram.write_enable stuck at 1 ...
   20,all,survived,"rtl/axi_regs.sv:210: u_axi_regs.state[1] stuck at 0 in 'if (axi_rready) begin', in the logic of u_axi_regs.axi_rdata ..."

Mutant 6 is the FIFO mutant above, and mutant 18 is the write gate that
``make mutant-proof-top19`` proves, under its number in the earlier draw.

Mutant 0 is one comparator of the search, that of position 32 in the mutated
netlist (``6'h20 > {expected_end[5:1], 1}``). An even position lies above a
bound exactly when it lies above the bound with bit 0 set, so the mutant is
equivalent. ``make mutant-proof-top0`` compares the mutated lane with its RTL,
the RAMs as boxes, and the checker answers equivalent (exit 0) in about a
minute. The same edit at position 33, through ``MUTANT_EDITS``, gave no proof
(exit 2 after 1,181 s), and make stopped with an error. The ``errors`` run
gained one-bit slips of every locked lane's line when the mutant was first
taken for a change of every comparison (run record "Test changes of release
1.6").

Mutant 20 keeps ``axi_rdata`` after the R handshake, where the slave clears
it to zero. The slave loads ``axi_rdata`` at the edge at which it raises
``axi_rvalid`` and holds it until the handshake, so every read still returns
its own data, and only the value on ``axi_rdata`` while ``axi_rvalid`` is low
changes. The AXI protocol gives the read data a meaning only with its valid,
and the interface manual gives it none between responses, so no check of the
bench can tell the mutant apart without testing a value that the block does
not specify. It rests on this argument, and no run was added.

What is not checked
-------------------

Gate-level runs, coverage of the mutated netlists and a second seed of the
draw were not run. The top's mutants 6 and 20 and the lane's mutants 91 and
103 rest on the arguments above and not on a proof, and the proof of the top's mutant
19 takes the RAM's simulation model for the macro. The answer to mutant 103
at the top rests on the lane's timing from the PHY to its search end, about
429 cycles. A change of that timing by more than a cycle would let all three
pulses miss the marker and the check would pass without showing it, so the
offsets must follow any change of the lane's latency.
