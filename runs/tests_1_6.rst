Test changes of release 1.6
===========================

Release 1.6 changes the register slave (specification, section "Change
record"). A write or a read whose master withdrew its valids before the
handshake, as a master that shares a ``cfg`` reset does, was still carried out
and could be answered, and a response waiting for its handshake stayed offered
for one edge after the slave entered reset. These tests changed or were added,
and no other:

==============================  =====================================  ======================================================  ==========================================
Test                            Release 1.5                            Release 1.6                                             Reason
==============================  =====================================  ======================================================  ==========================================
testbench, ``axi``              no ``cfg`` reset beside an access      16 trials: a write and a read abandoned by a            the slave carried out and answered
                                                                       ``cfg_rst_n`` fall between the readies' rise and the    abandoned accesses, and offered a response
                                                                       handshake edge, and a waiting B and R response, each    in reset
                                                                       with pulses of 300 ps (early and late in the cycle),
                                                                       3 ns and 23 ns
testbench, AXI monitor          readies judged in a ``cfg`` reset,     readies and responses judged from the second            the responses fall with the readies, and
                                counted from the first falling edge    ``cfg_clk`` edge after the pin's fall to the fourth     the old count judged half a cycle early
                                with the pin low                       after its rise                                          and missed pulses under half a cycle
``axi_regs`` unit bench         no ``cfg`` reset beside an access      the same four cases with 300 ps and 3 ns pulses, and    as above
                                                                       no response while the synchronized reset is low
``axi_regs`` unit bench and     0x4A52_0101                            0x4A52_0201                                             ID rule for a full-layer revision
testbench ``axi``, ID
testbench, ``errors``           no slip of a locked lane's line        three one-bit slips of every lane's line later and one  a surviving mutant of the search (below)
                                                                       of three bits back, loss and relock read half a frame
                                                                       after the headers that decide them
testbench, release points       counted from the first release point   counted from the lane's last release                    named a codeword one period late for each
                                                                                                                               period before a lane's second release
lane unit bench, latency        890 ps clock, start credited to the    891 ps with halves of 445 and 446 ps, start credited    the figure measures what the
                                edge after its launch                  to its launch edge                                      specification defines
model, skew window              window at the paced rate               window at the group rate near a start                   ages grow at 0.9 beats per cycle
CI, function steps              bench and mutants                      bench, coverage and mutants                             coverage is due from RTL freeze on
==============================  =====================================  ======================================================  ==========================================

The figures of the lane bench and the model are given in run record
"Document figures against the design".

Abandoned accesses
------------------

The trials run in the ``axi`` run while the release counter is stopped, after
the held-response checks. An abandoned write first sets RELEASE_PERIOD to
0x300 and is answered, then offers 0x400, and the master drops its valids
with the pin 1 ps after the edge at which the readies rise, or 1 ps after the
next falling edge. RELEASE_PERIOD must read 0x300 once the slave opens again,
and no response may appear until eight ``cfg_clk`` edges after the pin's rise.
For a waiting response the master is not in reset and raises its ready 1 ps
after the second edge after the fall, the edge at which the ``cfg`` logic
enters reset, and no response may be offered from then on.

On the register slave of release 1.5 with the new bench, ``make bench-axi``
failed 36 checks across all 16 trials, and 38 with the two ID reads. The same
38 failed in sign-off's simulator. Among them::

   ERROR 329671 ps: write abandoned at a 300 ps cfg reset (early): a response was offered at 1 cfg edges after the fall
   ERROR 337689 ps: write abandoned at a 300 ps cfg reset (early): RELEASE_PERIOD reads 00000400, expected 00000300
   ERROR 363529 ps: read abandoned at a 300 ps cfg reset (early): a response was offered at 1 cfg edges after the fall
   ERROR 393823 ps: write response at a 300 ps cfg reset (early): a response was offered at 1 cfg edges from the slave's entry into reset
   ERROR 752895 ps: write abandoned at a 23000 ps cfg reset (late): RELEASE_PERIOD reads 00000400, expected 00000300
   ERROR 908821 ps: read response at a 23000 ps cfg reset (late): a response was offered at 1 cfg edges from the slave's entry into reset

``make unit-axi_regs`` gave ``BENCH FAIL`` with 22 errors there, 4 of them in
the existing loop of requests held through each reset. With the slave of
release 1.6 both pass, as do all eleven runs of ``make bench``, ``make
lint-bench`` and the bench check of sign-off (19 of 19 runs). The ``axi`` run
grew from 13,491 to 14,189 core cycles.

The first sign-off run of the new bench failed the ``axi`` run with "read of
08 did not complete": the response count read the monitor's record of the
pin, which sign-off's simulator updates after the count in the time step of
the fall, so the count ended at once. The count now reads the pin itself.

A slip of a locked lane
-----------------------

With the register slave changed, sign-off's draw of mutants at the top
changed, and the ``all`` draw over the RTL and bench of commit ``e0f4bbe``
left this mutant of the search alive, in lane 0::

   rtl/sh_search.sv:89: u_lane0.u_sh_search.expected_end[0] stuck at 1 in 'position > int'(expected_end)',
   in the logic of u_lane0.u_sh_search.after_expected (Yosys's $gt, pin B, bit 0 of 6)

Read as a change of every position's comparison, the mutated search skips,
after a loss at an even position, the next position in that group. A true
one-bit slip of the line moves the header there, so the lane would relock a
frame late, and no run slipped a locked lane's line. The ``errors`` run now
slips every lane's line one bit later three times, each after the relock from
the one before, so that each lane loses lock at both parities, and then three
bits back. LINK_STATUS and LANE_SLIPS are read half a frame after the seventh
and eighth missed headers and after the fourth and fifth checks. The line is
scrambled zeros from the first slip to the last hunt, so it holds no false
header. The run grew from 59,543 to 70,441 core cycles and passes on seeds 1
to 9. Scratch copies of the RTL with that change, not committed, failed
``make bench-errors``, in every lane::

   ERROR 57682449 ps: line slip 2 of 1 bits, fifth check: register 18 reads 00010f02, expected 00000f0f under mask 00000fff

and in lane 0 alone on seeds 1 to 4 (0x00010f0e at slip 2 on seed 1).

Sign-off's draw changes one comparator only. Its mutated netlist gives
``6'h20 > {expected_end[5:1], 1}``, the comparison of position 32. An even
position lies above the bound exactly when it lies above the bound with bit 0
set, so the mutant is equivalent, and sign-off's check over the new bench
(commit ``5a46066``) still counts it as a survivor. ``make mutant-proof-top0``
proves it equivalent at the lane (run record "Mutant runs of both levels", section
"Release 1.6"). The slip test stays, because it checks the search's rule for
a header that a slip moves, which no run checked before.
