Design review
=============

The plan was reviewed from the requirements and the plan alone, with concrete
cases worked through it and its budgets recomputed. Each finding below was
shown with a failing case, and the plan was fixed before design work began. A
bench run is named by its test (``test=NAME``) in the top-level testbench, and
a flow run by the stage and report that shows it. A status of "passes" means
that the run passes on the complete RTL, in the sign-off command's bench runs
at commit ``d55e2b7`` and in each ``make bench-NAME`` run. Release 1.2 added
enables in ``rs_chien_forney``, ``rs_corrector`` and ``output_pipe`` that hold
idle registers (run record "Power at release 1.1", section "Activity at the
source"), release 1.4 changed the loss count and the ID, release 1.5 the ID
alone, and release 1.6 the register slave and the ID, and every bench run
passes on each (run records "Release 1.4", "Release 1.5" and "Release 1.6"). Layout findings are judged in the release
run of commit ``303cb6c``, in which a clean checkout rebuilt both levels, both
give ``SIGNOFF PASS`` in whole sign-off runs and every project check passes
(run record "Release 1.1"). Every bench run of the sign-off command passes
there too. In the release run of commit ``31c2044`` both levels give
``SIGNOFF PASS`` again with every bench run passing, and every project check
passes but the lane's utilization, which is open (run record "Release 1.2").

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 27 12 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A ``cfg`` reset alone changed the running link.
     - Lane 2 reversed and a release offset of 1,000. A 10-cycle ``cfg_rst_n``
       pulse set the registers to their defaults, the bridge passed them on,
       lane 2 lost its bit reversal and the next release used offset 0, a
       codeword later.
     - high
     - The working copies of all datapath controls are ``core_clk`` registers,
       changed only by a bridged write strobe and reset only by
       ``core_rst_n``. A ``cfg`` reset resets the slave and mirror, and the
       mirror reads the working copies back.
     - ``test=reset_cfg``
     - passes
   * - R2
     - The top could not show the decoder's rate.
     - Fixed pacing of 2,313 beats per 2,725 cycles puts codeword starts 151.4
       cycles apart whatever the decoder does. With frames every 137 cycles a
       deskew buffer gains 0.089 beats per cycle and overflows after about
       1,300 cycles, so ``bench_decode_cycles`` of at most 137 could not be
       shown.
     - high
     - Release period and pacing are registers. The full-rate run programs
       2,313 beats per 2,457 cycles.
     - ``test=fullrate``, ``FIGURE decode_cycles``
     - passes, ``decode_cycles`` 136.52
   * - R3
     - The full-rate figure sat on its limit.
     - Frames every 137 cycles give a figure of 137. With clocks in 1 ps steps
       the ``rx`` period rounds to 1,429 ps and the frame to 137.04 cycles,
       and the goal fails by rounding.
     - medium
     - Frames every 136.5 cycles (``rx`` about 702 MHz, below the gearbox
       limit of 703 MHz). The bench uses 1,428 ps, 136.48 cycles.
     - ``test=fullrate``, figure 136.5 with correct output
     - passes, 136.52 with correct output
   * - R4
     - Late scheduled offsets broke the 595 ps insertion limit.
     - 300 ps in the top and 250 ps in the lane put sinks at 550 ps. A late
       offset of 120 ps gave 670 ps, 703.5 ps with derate.
     - high
     - Sinks without offset get at most 440 ps before derate (230 top, 210
       lane), and (440 + 120) x 1.05 = 588 ps. Early offsets hang their sinks
       higher in the tree and delay no other sink.
     - routed clock report, insertion and offsets flat across both levels
     - passes, insertion 387.8 ps flat, offsets within 2.5 ps of plan
   * - R5
     - Read pacing assumed a clock ratio that was not stated.
     - Periods of 0.8889 and 1.580 ns give 36.006 bits per cycle, 169 ppm
       fast. A lane gains 0.41 beats per period, and a latency compared across
       a reset 10,000 cycles later differs by one or two cycles.
     - medium
     - ``rx_clk`` is locked at 16:9 to ``core_clk`` in the system, and the
       bench derives both from one base. Each release point checks every
       running lane's codeword start and flags drift.
     - ``test=drift``, latency in ``test=reset_core`` and ``test=reset_rx``
     - passes
   * - R6
     - A lane that recovered waited for a SYSREF that never came.
     - One SYSREF after start-up, then an ``rx_rst_n2`` pulse in mid-traffic.
       Lane 2 relocked within about 1,000 cycles but never carried data again,
       and ``out_valid`` either stopped or covered invalid data.
     - medium
     - The release counter keeps running. A lost lane is taken out (zero bits,
       status set) and released again at the first counter wrap with a young
       codeword start. SYSREF is needed again only after ``core_rst_n``.
     - ``test=reset_rx``
     - passes
   * - R7
     - The top's IR share was likely too small.
     - 85 to 100 mW over 0.059 mm^2, fed at one point per bump 50 um apart,
       gave 2.4 to 2.9% against a 2.0% share, while the lane used about 0.2%
       of its 1.0%.
     - medium
     - The split is 0.75% in the lane and 2.25% in the top. The sign-off
       configuration feeds the top from bumps 50 um apart for each rail, each
       pad joined to every M9 strap of its rail beneath it, and counts each
       SRAM at no less than 3 mW. M8 and M9 straps are 10 um apart, and each
       deskew SRAM has M5 straps of its own.
     - sign-off IR at both levels, power density at the first placement
     - passes, 0.38% (VDD) and 0.65% (VSS) in the lane and 1.51% and 1.12%
       in the top. Until commit ``8d7e567`` the sign-off configuration fed the
       top over its whole M9 straps and took the SRAMs' power from their view,
       and the top failed at 3.41% once the bumps were given (run record
       "Closure at the 53% lane outline").
   * - R8
     - The top's PHY ports had no room for their buffers.
     - Lanes flush with the west edge left 264 switching inputs without a row
       for their port buffers. The nearest rows were 140 um east, adding about
       90 ps to each ``rx_clk`` and leaving no room for hold buffers.
     - medium
     - A column of rows at least 14 um wide west of the lanes holds the port
       and hold buffers.
     - sign-off electrical checks of the top, floorplan check in CI
     - passes
   * - R9
     - The channel between the SRAM pairs was too narrow for taps.
     - Two pairs in the middle third left at most 13.2 um between facing pin
       edges with 420 pins. Rows under 14 um beside a macro get no taps, and
       hold buffers placed there failed the tap rule.
     - medium
     - Each SRAM pin edge faces a channel of at least 14 um, or its rows get
       taps by script.
     - sign-off placement and early tap check of the lane
     - passes, taps included
   * - R10
     - The cell ceilings were three times the estimates.
     - Ceilings of 54,000 and 20,000 cells, with the size check passing up to
       1.5 times a ceiling, would let a 60,000-cell lane pass.
     - low
     - Not changed. The ceiling is twice each estimate because synthesis
       settings alone move the count by half. The planned sizes stay 27,000
       and 10,000, ``KES_CELLS`` is set to come nearest them, and each unit's
       count is reported against the plan.
     - synthesis report per unit in the run records
     - done, 32,858 lane cells at 12 cells against 27,000

Cases found in the plan after the review
----------------------------------------

Five more cases were found by working through the plan. Four held as faults
and now have rules in the specification. C5 did not hold under the
specification's port timing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 35 16 8

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Covered by
     - Status
   * - C1
     - A late lane could be released one codeword behind the others with clean
       status, because a 128-beat buffer that gets a start every 128.5 beats
       almost always holds one.
     - high
     - Fixed. Only a start younger than 64 beats counts at a release point.
       LANE_DESKEW reports the age, and the supported skew is the 64-beat
       window (71.1 core cycles) placed by RELEASE_OFFSET. A lane more than
       about 64.5 beats late still pairs with the previous codeword, which the
       integration notes tell the user to avoid with the offset.
     - ``test=skew``
     - passes
   * - C2
     - An asynchronous reset assertion reaching synchronous-reset flops could
       put part of a running domain into reset mid-cycle, for example an AXI
       write caught half-reset in ``cfg_bridge``.
     - high
     - Fixed. Each synchronizer is followed by two flops without reset on the
       same clock, and only their output drives synchronous resets, so
       assertion and release are both timed.
     - ``test=reset_cfg``, ``test=reset_core``, and the timing of the reset
       paths with the clock tree
     - passes, the reset paths are timed with the tree in the sign-off runs
   * - C3
     - After a ``core`` reset alone the registers could read back settings that
       the datapath had lost, and an AXI write during the reset could be
       accepted and lost.
     - medium
     - Fixed. The readies are held low while either domain is in reset, and
       the top's ``core`` logic sits behind a second synchronizer, so the
       slave closes two cycles before the working copies reset. It opens
       after it has seen the ``core`` side out of reset for two ``cfg_clk``
       cycles. The mirror samples the working copies in each ``cfg_clk``
       cycle, and a write waiting for the core side at a ``core`` reset is
       answered with SLVERR.
     - ``test=reset_core``, ``test=reset_cfg``, ``test=axi``
     - passes
   * - C4
     - A lane released on its first codeword after lock would output up to 58
       bits descrambled with a wrong history.
     - high
     - Fixed. The first codeword after each lock only fills the descrambler
       history and is not output.
     - ``test=skew`` (relock), ``test=drift``
     - passes
   * - C5
     - The output registers were clocked after their data was due. The east
       port leaves 888.9 - 30 - 400 = 459 ps, against 440 x 1.05 = 462 ps of
       planned insertion.
     - high
     - None needed. The case took the output delay from ``core_clk`` at the
       block pin, but the port budgets count from the mean clock arrival at
       the port registers. An early offset of 120 ps was built and measured,
       and then removed, because it gave a port skew of 97.6 ps against
       44.4 ps and 117 more hold cells. Without it the output paths have
       +261.1 ps of setup at SS and +54.5 ps of hold at FF, and the port skew
       is 2.7 ps at SS, in the release run.
     - sign-off port timing and port skew of the top, run record "Closing the
       open sign-off items"
     - did not hold

Review of the changed plan
--------------------------

The changed plan (the decoder's error queue, the twelve-cell key-equation array
and the top's second ``core`` reset synchronizer) was reviewed in the same way,
from the requirements, the specification and the interface manual alone. Each
finding was checked against the RTL and given a directed bench check, and the
statuses are those of the bench at commit ``6700fca``.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 27 12 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - F1
     - The rule for reopening the register slave after a ``core`` reset did
       not give the documented edges.
     - ``core_rst_n`` rises before core edge 1 with ``cfg_clk`` edges on odd
       core edges. Reopening after ``u_core_reset`` has been seen released
       for two ``cfg_clk`` cycles puts a ready after core edge 7, while
       ``u_core_logic_reset`` releases the working copies only after edge 8.
     - medium
     - The RTL was found correct. The slave needs ``u_core_reset`` released
       at two consecutive ``cfg_clk`` edges, then registers its access enable
       and its ready, so the first ready comes after core edge 11 or 12,
       three or four cycles after the working copies leave reset. The
       specification now gives the closing and opening edges in rows of their
       own and states the rule as built.
     - ``test=axi``: an access offered at each of ``cfg_clk`` edges 1 to 8
       after a ``core`` reset, in both phases. It must be taken at the 7th
       edge, or at the edge after its offer, and a write must read back.
     - passes. With the slave reopened on ``u_core_reset`` alone, requests
       were taken at the 4th edge, and writes in the odd phase were lost. In
       the release run of commit ``303cb6c`` the first access after a
       ``core`` reset is taken at the 7th edge in both simulators, in the
       simulator's ``reset_core`` run of the latency check and in sign-off's
       bench runs.
   * - F2
     - The lead of the slave's closing over the working copies' reset was not
       stated.
     - ``cfg_clk`` edges on even core edges after the fall. A ready registered
       at core edge 2 completes at edge 4, the edge at which
       ``u_core_logic_reset`` asserts, and the write reaches the working copy
       at edge 5, in reset. A read taken at edge 3 or 4 had no stated outcome.
     - low
     - No RTL change. The specification states that no new ready is offered
       from core edge 3 or 4, that an offered ready completes by edge 4, and
       that no register stage may stand between ``u_core_reset`` and the ready
       logic. The interface manual adds the outcome of a read taken in those
       cycles, which returns the value held before the reset.
     - ``test=axi``: a write and a read swept across the fall, taken at core
       edges 1 to 4 or after the reset. The ready monitor fails any ready
       still offered after core edge 4.
     - passes. Writes taken at edges 1 to 4 are answered SLVERR and lost,
       and reads return the old value.
   * - F3
     - The specification did not say how a queue entry is matched to its
       codeword.
     - Full rate, codeword k error-free and codeword k+1 with an error in
       group 50. The entry of k+1 for group 50 can be written in the cycle in
       which k reads group 50, and a match on the group index alone would add
       it to k.
     - low
     - No RTL change. The specification defines the pass flag, which the
       search inverts at each pass and the corrector at each codeword start
       with a matching verdict, and explains why codewords cut short or with
       a dropped solution leave it aligned.
     - ``test=fullrate``: error-free codewords alternating with codewords
       that carry errors in groups 0, 1, 50, 100, 128 and 135.
     - passes. Without the flag and with the search started 4 cycles
       earlier, the run fails on wrong output.

Review of release 1.1
---------------------

Three findings came from reading the routed release 1.1. Their statuses are
those of the release run of commit ``31c2044`` (run record "Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 27 12 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - L1
     - The top's five worst setup paths seemed to lose 52 ps to clock skew
       inside one counter.
     - ``u_sysref_align.counter[0]`` launched at 383.3 ps and
       ``counter[15]`` captured at 330.7 ps, +44.9 ps at SS.
     - medium
     - The flops share one clock leaf, and the 52 ps is the late launch
       against the early capture on the same clock path, which the timer
       gives back as clock reconvergence pessimism. The loss lay in the data
       path: with no setup margin, repair after placement left the counters'
       ripple chains as synthesis gave them. The top's setup repair now keeps
       80 ps in hand, and the worst-path tables name a skew only after the
       pessimism removal.
     - run record "Review of the top's timing", ``make skew-report``
     - fixed. The counters are no longer among the top's worst paths.
   * - L2
     - Flat timing read the hold at a scan input of the deskew unit thinner
       than the top's own sign-off.
     - ``scan_in[2]`` to ``u_deskew1.beat_data[8]/SI`` in ``shift`` at FF:
       +0.5 ps flat against +11.8 ps at the top alone, because flat timing
       counts the port budget from the mean over the lanes' registers too,
       which arrive earlier.
     - low
     - The layout repairs hold at ``sysref`` and the ``core_clk`` scan inputs
       as if their data came 60 ps early, which covers the 56 ps by which the
       lanes' registers lead the top's own at SS in release 1.2.
     - ``make check-flat-timing``
     - fixed. Release 1.3 balances the lanes and removes the early
       budget (R3).
   * - L3
     - The top's scan chains are unbalanced.
     - Chains 0 to 3 hold 5,704 flops each or so, chains 4 to 7 hold 593 and
       chain 8 holds 465, so the longest sets the test time.
     - low
     - Left for a later release. Clock gating did not change the chain
       lengths.
     - ``make check-scan``
     - open

Review of the power changes
---------------------------

The changes of release 1.2 (clock gates inferred for register sets with a
common enable, the power bound, the held output beat, the lane's clock leaves,
the power recovery after routing and the top's early hold margin at its
``core_clk`` inputs) were reviewed from the requirements, the specification,
the interface manual, the sign-off configurations, the top's constraints and
the power record alone, with no run. The statuses are those of the release
run of commit ``31c2044`` (run record "Release 1.2").

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 27 12 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - G1
     - The top's ``power_mw`` goal can pass while its power with the SRAMs
       aside misses the bound, and the lane's bound of 14.30 mW is rounded up
       from 14.295 mW.
     - Lanes at 13.5 mW of logic each, deskew SRAMs at 4.0 mW instead of 4.3
       and the top's own logic at 7.9 mW: 61.9 mW aside against 60.71 mW,
       while ``power_mw`` is 126.62 mW against 126.63 mW.
     - medium
     - No figure of the top's run gives its lanes' logic alone, so its goal
       stays a ceiling with the SRAMs at their release 1.1 figures, and the
       release is judged on the figure aside, which
       ``scripts/power_breakdown.py`` prints for both levels. The lane's
       ``logic_power_mw`` goal holds its own figure aside. The rounding is
       0.005 mW and is left.
     - release run, ``scripts/power_breakdown.py`` on both runs
     - passes. The lane is at 12.00 mW aside and the top with its lanes at
       52.24 mW, 33% and 31% below release 1.1.
   * - G2
     - The interface manual said that the bits of a lane that is not running
       are zero, while the output beat now holds its last value.
     - Only lane 0 runs and ``rx_rst_n0`` is asserted. No lane runs, so
       ``out_valid`` stays low, and ``out_data[39:0]`` keeps the last beat's
       payload bits, which are not zero.
     - medium
     - The manual now says that the bits of a lane that is not running are
       zero in beats with ``out_valid``, and that ``out_data`` keeps its last
       beat while ``out_valid`` is low and after the last lane stops.
     - the bench's output checker, which reads ``out_data`` only with
       ``out_valid``
     - fixed in the manual. No RTL change.
   * - G3
     - The power recovery keeps cells away only from the nets of each hold
       end's worst path, and does not time hold again after its incremental
       route.
     - An end's worst path at margin + 2 ps and a second path through other
       nets at margin + 4 ps. A downsized cell beside a net of the second
       path is routed again and takes 6 ps from it, which leaves that path
       2 ps under the margin.
     - low
     - The stage extracts the layout before the resized cells go in and
       again after their route, and an end that falls below its margin, or
       below where it stood, at setup or hold gets back the changes near its
       path, which are routed again and checked once more. Only the lane
       downsizes cells.
     - the stage's report line "after routing" (run records "Power recovery
       after routing", section "Check after the incremental route", and "PHY
       input hold at the capture clock")
     - fixed in release 1.5. On the lane no end fell under its margin after
       the route.
   * - G4
     - The top's outline table and the lane's floorplan figures still used a
       140 x 70 um lane.
     - Four lanes of 80.73 um and three 8 um channels need 346.9 um of
       height against the table's 320 um.
     - low
     - The tables and the power density now use the 159.14 x 80.73 um lane
       and the measured power.
     - the release run's die of 212.33 x 349.38 um
     - fixed in the specification.

Review of release 1.2
---------------------

Three findings came from reading the routed release 1.2 and its sign-off
reports. Release 1.3 also changes the floorplan (the lane's outline at 53% of
release 1.2's routed content, and spare cells at both levels), and three more
cases came from working that change through the flow and the project's checks
(S1 to S3). The statuses are those of the release run of release 1.3 (run
record "Release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 27 12 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - The power recovery after routing gave setup away for little power.
     - In the lane it took the key-equation step from +81.7 to +11 ps at SS
       in ``func`` for 0.088 mW, 0.3% of the lane's power. At the top it
       took 34.2 ps for 6 uW.
     - medium
     - Each level now sets the recovery's setup keep. On one routed lane, a
       keep of 10 ps saved 5 uW more than a keep of 44 ps and gave up 34 ps
       for it, so the lane keeps 44 ps (5% of the period) and the top 90 ps.
       Routing had left the lane's Chien search at +40.8 ps before the
       stage, so the lane's setup repair now keeps 60 ps in hand.
     - run record "Power recovery after routing", section "Setup keep"
     - fixed. Setup at SS is +44.6 ps in the lane and +91.2 ps at the top.
   * - R2
     - The lane's gated tree seemed to cost the key-equation step about
       30 ps.
     - ``u_key_equation.gamma[4]`` into ``delta_bank[9][3][6]``: the
       capture clock arrives 25.6 ps before the launch after pessimism
       removal, and four more paths lose 20 to 32 ps.
     - medium
     - Explained, not a balance fault. Launch and capture arrive together
       late (about 225 ps), but their branches share only the first 80.7 ps
       of the tree, so the 5% derates on the unshared part put the early
       capture before the late launch. An early offset of 40 ps on the
       launch met timing, and was taken out because it cost 48 uW and
       147 hold buffers and its detailed route did not close. With the
       setup repair margin of R1 the five paths keep at least 44 ps.
     - run record "Key-equation launch offset"
     - closed by the margin. The derate on unshared branches remains.
   * - R3
     - The ``core_clk`` skew across both levels had doubled, and the top
       repaired hold 60 ps early at its ``core_clk`` inputs to cover it.
     - 94.7 ps of skew without offset against 100 ps, because the top
       balanced each lane pin on the clock tree path of the lane's timing
       view, which follows the lane's latest register. The ``cfg_clk`` to
       ``core_clk`` crossing was at 79.9 ps, and the top had 967 hold
       buffers (7.07% of its cell area).
     - high
     - Each lane pin is now brought after the tree to the top's mean
       arrival less the lane's measured mean insertion, which the lane's SS
       timing view session writes. The early hold budget is removed, since
       flat timing then reads those inputs at least as well as the top
       alone at FF.
     - ``make check-clocks``, ``make check-flat-timing``, ``make
       check-hold-buffers``, run record "Top clock balance on the lanes'
       measured insertion"
     - fixed for skew (46.3 ps, release 1.1 46.0 ps) and the crossing
       (17.8 ps). The top's hold buffers are 756 (5.44%) against release
       1.1's 5.05%, so that part stays open.
   * - S1
     - Spare flops have their clock pins tied low, which the project's
       checks read as faults.
     - The clock report stopped with an error on a spare flop without a
       clock, and the hand-off read-back failed its log check on the tied
       clock pins in every netlist session.
     - medium
     - The clock report, the design check and the read-back tell spares
       apart by name and count them, and the scan trace fails if a spare
       flop sits in a chain.
     - ``make checks``, ``make handoff``
     - fixed
   * - S2
     - The spare cells count in the utilization, which the outline must
       allow for.
     - 308 spare gates with their tie cells in the lane are 52.0 um^2,
       0.44% of the new core.
     - low
     - The outline counts 60 um^2 of spares on top of release 1.2's routed
       content.
     - ``make check-utilization``
     - fixed. The lane is at 53.0%.
   * - S3
     - The detailed route stage kept the last seed's wires even with
       violations and passed.
     - In a lane with the key-equation launch offset, none of eight seeds
       closed and the stage left nine M4 violations at the symbol buffer
       SRAM pins, which only the power recovery's route check caught.
     - medium
     - The stage now fails when the last seed leaves violations.
     - the route stage's own report
     - fixed

Review of the changes of release 1.5
------------------------------------

Release 1.5 is a full-layer revision built from release 1.4's RTL. Its changes
answer the open points of release 1.4 (P1 to P9) under the margins of P10 and
the release of P11, and six more cases came from building the revision
through the flow and the project's checks (S4 to S9).
The statuses are those of the release run of release 1.5 (run record
"Release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 27 12 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - P1
     - The top's scan chains were unbalanced, so every pattern took twice
       the shift cycles that the flop count needs.
     - Chains of 5,704 (three), 5,701, 593 (four) and 465 flops: 5,704 shift
       cycles a pattern against a mean chain of 2,850.
     - medium
     - Two chains of 3,021 flops in each lane, the second crossing from
       ``rx_clk`` to ``core_clk`` through a lock-up latch, and a ninth chain
       of the top's ``cfg_clk`` and ``core_clk`` flops through a second
       latch. The crossings are timed in shift under no exception, and the
       scan check fails on a chain more than 10% above the mean.
     - ``make check-scan``, ``make check-flat-timing``, sign-off's
       ``shift`` mode and structure check (run record "Balanced scan
       chains")
     - fixed. The longest chain holds 3,021 flops, 6.0% above the mean of 2,850, and a pattern takes 3,021 shift cycles. The shift simulation passes through all nine chains, and every crossing meets setup at SS and hold at FF in ``shift``.
   * - P2
     - The top's static drop left nothing for the dynamic drop.
     - VDD at 2.22% against 2.25% at the deskew SRAMs, whose current ran
       4.8 to 8 um east along 0.288 um M6 straps to their own M5 straps.
     - medium
     - Each SRAM's macro grid has two M7 pairs of its own over its M5
       straps, and the M8 and M9 straps are 2.0 um wide. The SRAMs keep
       their 4.3 mW, their places and the bumps.
     - sign-off's ``ir`` check, drop maps (run record "Static drop at the
       top")
     - fixed. The top's worst static drop is 1.19% on VDD and 1.00% on VSS. The lane's is 0.37% and 0.44%, above release 1.4's 0.35%, and stays open (S7).
   * - P3
     - The PHY inputs took two delay cells a bit at the top.
     - 512 of the top's 756 hold buffers sat on the PHY data bits, making up
       for the ``rx_clk`` insertion to the lanes' capture registers.
     - medium
     - The lane's 64 capture registers hang on eight SLVT leaves behind one
       SLVT trunk buffer at the lane's ``rx_clk`` pin, and the top's
       ``rx_clkN`` root buffer is the cell that leaves the PHY inputs the
       most hold slack.
     - ``make check-hold-buffers``, ``make check-clocks`` (run record "PHY
       input hold at the capture clock")
     - fixed. 256 delay cells on the PHY bits in the top, one a bit, and none in the lanes. The top's hold-buffer share is 4.55% and the lane's 2.50%.
   * - P4
     - Every figure at an SRAM pin rested on the macro's typical-only model.
     - Hold at FF of +5.5 ps at a symbol-buffer SRAM's write enable, with a
       flat 10% derate on the macro.
     - medium
     - The specification derives derates from the kit's own flops and
       latches between TT, FF and SS (0.66 and 1.62 on the macro's delays,
       1.32 and 1.61 on its checks), and both levels' constraints apply
       them.
     - sign-off's ``slack`` at every corner (run record "SRAM margin")
     - applied. Hold at FF is +1.4 ps at a symbol-buffer SRAM's write data in the lane and +7.0 ps at a deskew SRAM's at the top, and setup passes at SS at both levels. The factor applies at every corner, which is pessimistic at SS.
   * - P5
     - Design review G3: the power recovery did not time hold again after
       its incremental route.
     - See G3.
     - low
     - See G3.
     - the power recovery's report line "after routing"
     - fixed. In the release layouts no end fell under its margin after the route. A probe with tighter floors showed it giving changes back.
   * - P6
     - The ``reset_rx`` relocks reached both sync-header bit parities only
       through the seed's random line offsets.
     - A search that mishandles one parity passed release 1.4's bench at
       seed 1 in the lane whose offset gave only the other parity.
     - medium
     - The PHY source slips one bit before the tenth relock and back before
       the thirtieth, so every lane relocks 20 times at each parity, and the
       run counts them.
     - ``test=reset_rx`` (run record "Test changes of release 1.5")
     - fixed
   * - P7
     - The latency check did not read the errors run's return after the
       eight-header loss.
     - A latency one cycle late after the loss in lane 2 passed release
       1.4's check.
     - medium
     - The errors run prints its final latency, and the check compares every
       lane's figure after the loss with the one before and with the
       workload's.
     - ``make check-latency``
     - fixed
   * - P8
     - The ID did not tell full-layer revisions apart.
     - Releases 1.0 to 1.3 all read 0x4A52_0001.
     - low
     - The interface manual gives the rule for the low half (base revision
       in bits 15:8, metal revision in bits 7:0), and release 1.5 reads
       0x4A52_0101.
     - ``test=axi``, the unit bench of ``axi_regs``
     - fixed
   * - P9
     - Release 1.4's record did not say whether sign-off's DRC draw held the
       patched nets.
     - 36 of the lane's 128 windows and 147 of the top's 735 were drawn.
     - low
     - A sign-off run keeps each drawn window as a GDS clip, whose cuts give
       the window's place. Release 1.4's run folder no longer exists, and two
       lane layouts of the same die drew 35 of the same 36 windows, so the
       draw follows the layout and release 1.4's windows cannot be read
       again. ``make eco-drc-windows-LEVEL`` now names the drawn windows over
       each patched area, and ``make signoff`` runs it for a metal-only
       release.
     - ``scripts/drc_windows.py`` on sign-off runs of the lane
     - fixed for the next metal change. Open for release 1.4.
   * - P10
     - The fixes could have given margin away elsewhere.
     - Release 1.4 held setup at SS at +44.6 ps in the lane and +91.2 ps at
       the top, ``core_clk`` skew at 46.3 ps and 53% utilization in the
       lane.
     - medium
     - Every figure of release 1.4 is compared with release 1.5's in the
       README, and each that moved is explained there.
     - the release run and its project checks
     - kept. Setup at SS is +43.7 ps in the lane and +82.8 ps at the top, ``core_clk`` skew 30.9 ps, offsets within 3.5 ps of plan, the lane at 53.0%, both dies unchanged, and the lane's power with the SRAMs aside 12.14 mW. The mutants and coverage are those of release 1.4.
   * - P11
     - Release 1.5 had to be rebuilt and signed off whole from a clean
       checkout.
     - -
     - high
     - ``make signoff`` builds both levels from the RTL, signs them off,
       runs the project's checks, the skew report and the hand-off views.
     - run record "Release 1.5"
     - signed off. Both levels give ``SIGNOFF PASS`` and every project check passes.
   * - S4
     - The lane built from release 1.4's RTL did not close detailed routing.
     - Every seed left a short to the SRAM's own VSS stripe at ``waddr_in[2]``
       of the first symbol-buffer bank, whose pin lies in line with the
       stripe.
     - high
     - The nets with a pin or a routing guide within 1 um of a violation
       lose their wires with the knotted net and are routed again.
     - the route stage's own report
     - fixed. The lane closed at its second seed.
   * - S5
     - Timing-driven placement took the lane's ``core_rst_n`` port buffer
       out again.
     - The port fed the reset synchronizers directly, and sign-off's
       electrical check failed its port-buffer item.
     - medium
     - The port buffers are untouchable until global placement ends.
     - sign-off's ``electrical`` check
     - fixed
   * - S6
     - The capture branch put the lane's ``rx_clk`` skew over its limit.
     - Eight leaves on the lane's clock pin gave 83.5 ps of skew at SS
       against 80 ps, because their load on the pin also slowed the rest of
       the tree.
     - medium
     - A trunk buffer carries the leaves, both in SLVT, so the branch stays
       early and the pin keeps its load low.
     - ``make check-clocks``
     - fixed. The ``rx_clk`` skew is 65.7 ps.
   * - S7
     - The lane's static drop rose above release 1.4's 0.35%.
     - 0.37% on VDD and 0.44% on VSS, at ``core_clk`` leaf buffers midway
       between M5 strap pairs, with the same grid as release 1.4.
     - low
     - Moving every clock buffer beside its nearest M5 strap pair was tried
       once, and the lane's detailed route left six violations on two nets
       after its last seed, so the layout keeps the release's grid. The
       lane's limit is 0.75%.
     - sign-off's ``ir`` check at the lane
     - open
   * - S8
     - Sign-off read a top hold end 0.1 ps under zero at SS that the flow's
       two-corner session read at +1.6 ps.
     - ``u_cfg_bridge.mirror_deskew[62]``, a ``cfg_clk`` register that takes
       a ``core_clk`` bit, at -0.09 ps in ``func`` and ``shift``.
     - medium
     - The power recovery's last step mends hold on the extracted wires: each
       register input under 3 ps gets a buffer, placed and routed
       incrementally with the nets around it.
     - sign-off's ``slack`` at the top (run record "Power recovery after
       routing", section "Hold mend")
     - fixed. Six buffers, and the top's worst hold is +3.0 ps at SS.
   * - S9
     - Timing-driven placement rebuffered ``scan_en`` through clock
       inverters, which the design check did not accept.
     - 15 clock gates of the corrector took their test enable through a
       ``CKINVDCx16`` pair.
     - low
     - The design check takes the kit's clock inverters in pairs, as the
       floorplan check does.
     - the global placement stage's design check
     - fixed

Review of the changes of release 1.6
------------------------------------

Release 1.6 mends the register slave of release 1.5 and rebuilds the top
through every mask layer. A1 and A2 are the slave's faults, and A3 to A6 came
from building the revision and running its checks. The statuses are those of
the release run of release 1.6 (run record "Release 1.6").

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 7 27 12 6

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - A1
     - A write or read whose master withdrew its valids before the handshake
       was carried out.
     - RELEASE_PERIOD at 0x300, a write of 0x400 offered, the readies rise,
       and ``cfg_rst_n`` falls before the next edge with the master's
       valids. The slave, still out of reset at that edge, wrote 0x400 and,
       after a 300 ps pulse, answered a write that was never issued.
     - high
     - WRITE_OFFER and READ_OFFER return to idle unless the valids are still
       high, so an access is carried out only at its handshake.
     - ``test=axi`` (16 ``cfg_rst_n`` trials), ``make unit-axi_regs``
     - fixed
   * - A2
     - A waiting response stayed offered for one edge after the slave
       entered reset.
     - ``axi_bvalid`` high with ``axi_bready`` low when ``cfg_rst_n`` falls.
       The readies fell after the edge at which the ``cfg`` logic enters
       reset, but ``axi_bvalid`` stayed high at the next edge, so a master
       out of reset completed the handshake with a slave in reset.
     - medium
     - ``axi_bvalid`` and ``axi_rvalid`` are gated with the synchronized
       reset, as the readies are.
     - ``test=axi`` and its monitor, ``make unit-axi_regs``
     - fixed
   * - A3
     - The rebuilt top took 143 more hold buffers than release 1.5.
     - 732 hold buffers, 5.34% of cell area, against 589 (4.55%). At the
       clock tree stage the deskew SRAMs' read clocks stood about 100 ps
       ahead of the output pipe's registers at SS, against 60 to 75 ps in
       release 1.5, and the repairs buffered SRAM read paths (80 buffers
       drive ``held_high`` inputs, against none) that end with 64 to 82 ps of
       hold slack at SS once the offsets are trimmed after routing.
     - low
     - None in this revision, which keeps release 1.5's flow. The share is
       under the specification's 10%. Repairing the SRAM read paths only
       after the offsets are trimmed would avoid it.
     - ``make check-hold-buffers``
     - open
   * - A4
     - The top's hold at SS is thinner than the hold mend's floor.
     - ``u_cfg_bridge.mirror_events[11]`` at +2.2 ps in sign-off, which the
       mend's two-corner session read at +3.6 ps, above its floor of 3 ps.
     - low
     - None. The slack is positive in every mode and corner, and the
       difference is the one that S8 describes.
     - sign-off's ``slack`` at the top
     - open
   * - A5
     - Sign-off's new draw at the top left mutant 0 of the search alive.
     - Bit 0 of the expected end stuck at 1 in the comparison of position
       32, after the register slave's change redrew the mutants.
     - low
     - The mutant is equivalent, since an even position can differ only from
       an odd bound. The ``errors`` run also gained line slips of every
       locked lane, which the change of every comparison fails.
     - ``make mutant-proof-top0``, ``test=errors``
     - proved equivalent
   * - A6
     - Mutant 20 of the new draw keeps ``axi_rdata`` after the R handshake.
     - Read data stays on ``axi_rdata`` between responses instead of 0.
     - low
     - None. The read data has no meaning without ``axi_rvalid`` in the AXI
       protocol or the interface manual, so the mutant cannot be told apart
       at the ports (run record "Mutant runs of both levels").
     - written argument
     - survives
