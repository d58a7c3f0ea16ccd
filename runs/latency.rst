Latency across resets and relock
================================

The top releases each lane at release points that SYSREF and RELEASE_OFFSET
fix, so a lane's PHY-to-output latency must come out the same after every
reset and every relock. The top-level testbench measures it as the
integration notes define it, from the first payload bit of a codeword at the
PHY pin to the ``core_clk`` edge at which the ``out_frame_start`` beat carrying
that bit leaves.

Cause
-----

Until commit ``e8e611b`` each reset run printed only lane 0's latest release.
``reset_cfg`` ended after 18 codewords, before any codeword at a release point
after the ``cfg_rst_n`` reset, so its figure of 481.37 core cycles was that of
the release before the reset. The checker's comparison of each codeword with
the same codeword of an earlier period met no codeword after that reset. In
``drift`` the lane that relocks was never measured after its return. In
``reset_core`` and ``reset_rx`` lane 0's figure did come from after a reset,
but the latency check compared it only with the workload's, and lanes 1 to 3
were not printed at all.

Fix
---

The output checker now keeps each lane's latency at its latest release point,
that is of every codeword that lies whole periods of 18 after the one on which
the lane was released. Before each event the bench keeps that figure for the
lanes the event touches. After it, the bench waits for the first codeword at
a release point from a given codeword on: the one on which the lane must
return after a ``core`` or ``rx`` reset, the one on which lane 1 returns after
the drift, and the one at the next release point after the ``cfg`` reset. It
prints the figure beside the one before, and the run fails when they differ by
more than 0.01 core cycles, the resolution of the printed figures.

.. code-block:: text

   PHY-to-output latency: 481.37 core cycles at the release point after the cfg reset, lane 0 on codeword 27, 481.37 before
   PHY-to-output latency: 476.82 core cycles at the release point after the relock, lane 1 on codeword 45, 476.82 before

``reset_cfg`` now waits for codeword 27 and runs two codewords more, so the
checker also compares codewords 28 and 29, output after the reset, with
codewords 10 and 11. The latency check (commit ``160aee7``) requires every
figure after an event, equal to the one before it, and lane 0's equal to the
workload's. ``drift`` now prints lane 0's figure too and joins the runs it
reads.

Results
-------

The runs were made with ``make bench-NAME`` in the simulator and with ``make
check-latency`` at commit ``160aee7``. Every figure after an event equals the
one before it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 26 20

   * - Run
     - Event in mid-traffic
     - Lanes, codeword after
     - Latency (cycles)
   * - ``reset_core``
     - ``core_rst_n`` for 20 ``cfg_clk`` cycles, SYSREF on the grid
     - 0 to 3, codeword 45
     - 481.37, 476.82, 476.49, 476.52
   * - ``reset_core``
     - three ``core_rst_n`` pulses of 300 ps, SYSREF on the grid
     - 0 to 3, codeword 117
     - 481.37, 476.82, 476.49, 476.52
   * - ``reset_cfg``
     - ``cfg_rst_n`` for 10 ``cfg_clk`` cycles
     - 0 to 3, codeword 27
     - 481.37, 476.82, 476.49, 476.52
   * - ``reset_rx``
     - ``rx_rst_n0`` and then ``rx_rst_n1``, each alone
     - 0 and 1, codeword 27
     - 481.37, 476.82
   * - ``reset_rx``
     - ``rx_rst_n2`` and then ``rx_rst_n3``, each alone
     - 2 and 3, codeword 63
     - 476.49, 476.52
   * - ``drift``
     - lane 1 drifts out, slips the FIFO and relocks
     - 1, codeword 45
     - 476.82

.. code-block:: text

   PASS: latency across resets, 481.37 core cycles in every run, 17 figures after resets and a relock unchanged

Sign-off's bench check in its own simulation (``signoff run
signoff/gazelle_jrx.toml --only lock,design,bench -j 4`` at commit
``160aee7``) passed all eleven runs, with lanes 0 to 3 at 477.65, 480.74,
473.70 and 473.56 core cycles before and after every event. From commit
``c0362fd`` on they are one core cycle higher (see `SYSREF and the PHY
words`_).

In every reset run the PHY sources drive a new word at each ``rx_clk`` edge,
so data is offered in the first cycle after each reset ends. An AXI read of
LANE_CTRL is offered at each reset's release (see `First AXI access after a
reset`_).

Only ``reset_cfg`` runs longer, by 442 core cycles, and the eleven runs
together go from 154,845 to 155,287 core cycles (0.3%). Other jobs loaded the
machine while the runs were timed. Sign-off's compiled bench, run three times
in turn before and after the change, took 21.2 to 22.3 s and 19.7 to 22.0 s
for the eleven runs, so the change is below the noise.

First AXI access after a reset
------------------------------

Up to commit ``916d9f3`` the simulator took the read after the ``core`` and
``cfg`` resets at the 7th ``cfg_clk`` edge, as the interface manual's table
gives, and sign-off's simulation took it at the 6th.

The cause lay in the bench. It released ``core_rst_n`` and ``cfg_rst_n`` with
a nonblocking assignment just after a rising ``cfg_clk`` edge, in the time step
of that edge, which is also a rising ``core_clk`` edge. Verilator runs a
nonblocking assignment in an initial block, or in a task called from one, as a
blocking assignment and says so in its INITIALDLY warning, which the bench's
build log gives for 13 assignments of the bench and one of the PHY source. The
pin therefore changed before the clocked processes of that edge ran, and the
first flop of the synchronizer (``u_core_reset``, or the top's ``cfg``
synchronizer) took the released pin at that edge. In the simulator the
assignment takes effect after the flops of the edge have sampled, so the first
flop took it one edge later. A bench of one flop and a pin released in this way
splits in the same way. The flop takes the new value in Verilator 5.046 and the
old one in the simulator and in Icarus Verilog 13. The RTL plays no part,
because every clocked process there uses nonblocking assignments. The bench
released ``rx_rst_nN`` in the same way at a rising ``rx_clk`` edge.

Commit ``0ebd3b9`` moves every reset pin of the bench off the clock edges.
``core_rst_n`` and ``cfg_rst_n`` change at the falling ``core_clk`` edge after
the ``cfg_clk`` edge that they followed before, and at start-up 1 ps after the
rising ``core_clk`` edge, clear of every lane's ``rx_clk`` grid. Each
``rx_rst_nN`` changes 1 ps after its rising ``rx_clk`` edge, and 1 ps later
again where that lands on a rising ``core_clk`` edge, because ``core_clk``
samples that pin too. Each pin reaches its synchronizer at the edge at which
the simulator took it before, so the simulator's output of all eleven runs is
unchanged, line for line. With that commit alone sign-off's simulation already
took both reads at the 7th edge.

Commit ``94716f3`` makes the check exact. The read is offered in the time step
of the release and held, the ``cfg_clk`` edges are counted from there, and the
run fails at any edge other than the 7th after ``core_rst_n`` and ``cfg_rst_n``
and the 2nd after each ``rx_rst_nN``. Neither the interface manual nor the
specification gives a figure for ``rx_rst_nN``. Such a reset leaves the AXI
slave open, because the slave resets with ``cfg_rst_n`` and closes only on
``core_rst_n``, so the read is taken at the edge after the one that first sees
it, as the interface manual states for an open slave. A release in the time
step of a ``core_clk`` edge also fails the run, because the count is not
defined there. Before, a run failed only when the read was taken before the
3rd edge, counted from the first falling ``cfg_clk`` edge after the release.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Simulator at ``916d9f3``
     - Simulator at ``94716f3``
     - Sign-off at ``916d9f3``
     - Sign-off at ``94716f3``
   * - ``reset_core``
     - 7th edge
     - 7th edge
     - 6th edge
     - 7th edge
   * - ``reset_cfg``
     - 7th edge
     - 7th edge
     - 6th edge
     - 7th edge
   * - ``reset_rx``, each lane
     - 2nd edge
     - 2nd edge
     - 2nd edge
     - 2nd edge

The runs were made with ``make bench-reset_core``, ``make bench-reset_cfg``
and ``make bench-reset_rx`` in the simulator and with ``signoff run
signoff/gazelle_jrx.toml --only lock,design,bench -j 4``, which passed all 19
items of its bench check at both commits. The lines below come from commit
``94716f3``, the simulator's first and then sign-off's. Their times differ
because the two simulators draw other random phases from the same seed, as
their latency figures do.

.. code-block:: text

   4922775 ps: first access after the core reset accepted at cfg edge 7
   2317491 ps: first access after the cfg reset accepted at cfg edge 7

   4920993 ps: first access after the core reset accepted at cfg edge 7
   2315709 ps: first access after the cfg reset accepted at cfg edge 7

No latency figure moved. At commit ``94716f3`` ``make check-latency`` printed
the line below, and sign-off's runs still give lanes 0 to 3 at 477.65, 480.74,
473.70 and 473.56 core cycles before and after every event, with
``bench_latency_cycles`` at 481. In ``reset_rx`` the read is now offered at the
release, one ``cfg_clk`` cycle earlier than before for three of the four lanes,
which moves only the printed times of those reads and of the lanes' return. In
sign-off's simulation the ``rx`` resets at start-up now end one ``rx_clk`` edge
later, as they do in the simulator, so the codeword ages at the first release
point move by one beat (26 to 32 beats become 25 to 31 in ``workload``) and
``drift`` counts 14 FIFO slips instead of 15.

.. code-block:: text

   PASS: latency across resets, 481.37 core cycles in every run, 17 figures after resets and a relock unchanged

SYSREF and the PHY words
------------------------

Up to commit ``75ba148`` the bench drove SYSREF and the PHY words as it had
driven the reset pins before commit ``0ebd3b9``. SYSREF rose and fell with a
nonblocking assignment just after a rising ``core_clk`` edge, in the time step
of that edge, and each PHY source drove its word with a nonblocking assignment
in the process and time step of its rising ``rx_clk`` edge. The simulator took both at the next rising edge. Sign-off's simulation
runs these assignments as blocking ones, so its ``sysref_align`` took SYSREF
at the same edge and each lane captured each word one ``rx_clk`` edge early.
Its release points therefore came one ``core_clk`` cycle before the grid that
the bench computes from SYSREF, and every lane's latency was one core cycle
lower than the same stimulus gives in the simulator.

Commit ``c0362fd`` moves SYSREF to the falling ``core_clk`` edge after the
rising edge at which it moved before, or leaves it where it is when the bench
is already between edges. Each PHY source still computes its word at the rising
``rx_clk`` edge, which keeps the source's record of the capture edges and its
random draws where they were, and drives it at the falling edge. The next
rising edge then takes SYSREF and each word in both simulators. Commit
``c4d8cf5`` fails the run when an input of the design moves in the time step
of a rising edge of a clock that samples it, in either order, which covers
SYSREF, ``core_rst_n`` and each ``rx_rst_nN`` against ``core_clk``,
``cfg_rst_n`` and the AXI inputs against ``cfg_clk``, and each ``phy_dataN``
and ``rx_rst_nN`` against its own ``rx_clk``. No run trips it. ``make
lint-bench`` (commit ``7e94be2``) runs the lint of sign-off's simulator over
the bench and fails on the warnings that mark a nonblocking assignment in an
initial block or another race between processes. It found five such
assignments at commit ``75ba148``, four of SYSREF and one of the PHY word, and
none at commit ``c4d8cf5``. The warnings that stay, and why none of them is a
race with the design, are listed in the tools' README.

The runs were made at commit ``75ba148`` with ``make bench-NAME`` for each
run and with ``signoff run signoff/gazelle_jrx.toml --only lock,design,bench
-j 4``, and at commit ``c4d8cf5`` with ``make bench``, ``make check-latency``
and the same sign-off command. All eleven runs passed in both simulators at
both commits, and sign-off's bench check passed all 19 of its items. The
simulator's output of the eleven runs is the same at both commits byte for
byte, and ``make check-latency`` printed the line below, as it did at commit
``94716f3``. Sign-off's output at ``c0362fd`` is that of ``c4d8cf5`` apart
from run times and one line number.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 18 18

   * - Figure
     - Simulator at ``75ba148``
     - Simulator at ``c4d8cf5``
     - Sign-off at ``75ba148``
     - Sign-off at ``c4d8cf5``
   * - Lanes 0 to 3, before and after every event (core cycles)
     - 481.37, 476.82, 476.49, 476.52
     - 481.37, 476.82, 476.49, 476.52
     - 477.65, 480.74, 473.70, 473.56
     - 478.65, 481.74, 474.70, 474.56
   * - Largest of any lane and codeword, ``workload``
     - 481.48
     - 481.48
     - 480.85
     - 481.85
   * - ``bench_latency_cycles``
     - none
     - none
     - 481
     - 482
   * - Codeword ages at the first release point, ``workload``
     - 26 to 31 beats
     - 26 to 31 beats
     - 25 to 31 beats
     - 24 to 31 beats
   * - First access after ``core_rst_n`` and ``cfg_rst_n``
     - 7th edge
     - 7th edge
     - 7th edge
     - 7th edge
   * - First access after each ``rx_rst_nN``
     - 2nd edge
     - 2nd edge
     - 2nd edge
     - 2nd edge
   * - FIFO slips of lane 1 in ``drift``
     - 15
     - 15
     - 14
     - 14

.. code-block:: text

   PASS: latency across resets, 481.37 core cycles in every run, 17 figures after resets and a relock unchanged
   figures: bench_latency_cycles=482 bench_decode_cycles=136.52

In sign-off's simulation the release point now comes one core cycle later,
which adds 0.85 beats to each age, and each word is captured one ``rx_clk``
cycle later, which takes 1.51 beats off. The lowest age falls from 25 to 24
beats, and every latency rises by exactly one core cycle.

The two simulations still print different figures, because they draw other
lane phases and skews from the same seed. To compare them on the same
stimulus, scratch copies of commits ``75ba148`` and ``c4d8cf5`` were given
fixed phases and lead bits in place of the random draws. The copies were run
with ``make bench-NAME`` and with the bench built by hand in sign-off's
simulator with the options of its bench log, which at ``c4d8cf5`` without the
change reproduced sign-off's figures (478.65 core cycles, ages 24 to 31). At
``c4d8cf5`` all eleven runs print the same lines in both, apart from the
counts of random symbol errors and a blank in one message of ``axi``. At
``75ba148`` most lines differ, as below for ``workload``, and the ``axi`` run's
clear sweep of the events kept 5 and cleared 19 in the simulator against 4 and
20 in sign-off's. The simulator printed the same at both commits.

.. code-block:: text

   simulator at 75ba148 and c4d8cf5, and sign-off's simulation at c4d8cf5
   1645232 ps: lane 0 released on codeword 9
   1720521 ps: release point with codeword ages 25 to 31 beats, running 1111
   PHY-to-output latency: 481.64 core cycles at the release point

   sign-off's simulation at 75ba148
   1644341 ps: lane 0 released on codeword 9
   1720521 ps: release point with codeword ages 26 to 31 beats, running 1111
   PHY-to-output latency: 480.64 core cycles at the release point

Failure on bad inputs
---------------------

Each new check was run once on a scratch copy with a deliberate fault, the
handshake check on copies of commit ``94716f3``, the input check on copies of
commit ``c4d8cf5`` or of ``75ba148`` with the check added, and ``make
lint-bench`` on copies of ``75ba148`` and ``c4d8cf5``. None of these changes
was committed.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Change in the scratch copy
     - Run
     - Result
   * - kept figure raised by 0.02 cycles
     - ``reset_core``, ``reset_cfg``, ``reset_rx``, ``drift``
     - 8, 4, 4 and 1 checks failed, ``BENCH FAIL``
   * - RTL whose release counter starts at 1 on each SYSREF after the first,
       so the release point after a ``core`` reset comes one cycle early
     - ``reset_core``
     - every lane one cycle lower on codewords 45 and 117, 40 checks failed
       with the checker's own comparisons
   * - ``cfg`` comparison from a codeword three periods later
     - ``reset_cfg``
     - no codeword at a release point within two periods, ``BENCH FAIL``
   * - figure kept before lane 1 was first released
     - ``drift``
     - no latency to keep, ``BENCH FAIL``
   * - ``cfg`` comparison removed
     - latency check
     - no figure of lanes 0 to 3 after the ``cfg`` reset, ``FAIL``
   * - kept figure raised by 0.02 cycles, resolution widened to 1 cycle
     - latency check
     - all 17 figures differ from the one before, ``FAIL``
   * - both figures raised by 0.02 cycles
     - latency check
     - lane 0 differs from the workload's in four events, ``FAIL``
   * - drift's event renamed, one ``cfg`` figure printed twice
     - latency check
     - a figure twice, one not expected and one missing, ``FAIL``
   * - ``core_rst_n`` released one ``cfg_clk`` period before the count starts
     - ``reset_core``
     - read at the 6th edge, ``BENCH FAIL``, the simulator exits 1
   * - ``cfg_rst_n`` released one ``cfg_clk`` period after the count starts
     - ``reset_cfg``
     - read at the 8th edge, ``BENCH FAIL``
   * - read offered one ``cfg_clk`` period after each ``rx`` reset's release
     - ``reset_rx``
     - read at the 3rd edge on every lane, 4 checks failed, ``BENCH FAIL``
   * - ``core_rst_n`` and ``cfg_rst_n`` driven with ``<=`` at a ``cfg_clk``
       edge, as before commit ``0ebd3b9``
     - ``reset_core``, ``reset_cfg``, both simulators
     - release at a clock edge reported in both, then the 8th edge counted in
       the simulator and the 7th in sign-off's, ``BENCH FAIL`` and sign-off's
       bench check failed
   * - input check added to ``75ba148``, with SYSREF and the PHY words
       still driven at their edges
     - ``workload``, both simulators
     - every PHY word reported from the first, 17,141 checks failed in the
       simulator and 17,139 in sign-off's, ``BENCH FAIL``
   * - SYSREF raised and dropped with ``<=`` at its ``core_clk`` edge, as
       before commit ``c0362fd``
     - ``workload``, both simulators
     - both moves of SYSREF reported, 2 checks failed, ``BENCH FAIL``
   * - AXI request of the held response offered at the rising ``cfg_clk``
       edge instead of 1 ps after it
     - ``axi``
     - AXI input reported, 4 checks failed, ``BENCH FAIL``
   * - ``rx_rst_nN`` driven at its ``rx_clk`` edge, without the 1 ps step
     - ``reset_rx``
     - every move reported, 8 checks failed, ``BENCH FAIL``
   * - ``make lint-bench`` on the tree of ``75ba148``
     - lint
     - five warnings printed, ``FAIL``
   * - bench file list naming a file that does not exist
     - lint
     - lint did not run, ``FAIL``

.. code-block:: text

   ERROR 6517665 ps: lane 0 latency 480.37 core cycles after the core reset, 481.37 before
   ERROR 8807535 ps: lane 0 left no codeword from 81 on at a release point after the cfg reset
   FAIL: latency across resets: reset_cfg printed no latency of lane 0 after the cfg reset; ...
   ERROR 4922775 ps: read held from the core reset's release accepted at cfg edge 6, expected 7
   ERROR 2319273 ps: read held from the cfg reset's release accepted at cfg edge 8, expected 7
   ERROR 2298780 ps: the cfg reset was released at a clock edge, so its handshake edge cannot be counted
   ERROR 3162 ps: phy_data0 moved in the time step of a rising rx_clk0 edge
   ERROR 1551231 ps: sysref moved in the time step of a rising core_clk edge
   ERROR 267300 ps: an AXI input moved in the time step of a rising cfg_clk edge
   ERROR 2311050 ps: rx_rst_n0 moved in the time step of a rising rx_clk0 edge
   FAIL: race warnings in tb/ (see build/lint/bench.log)

Not checked
-----------

The ``skew`` run resets lane 1 alone too, but its figures are not printed,
because that run places its lanes differently from the others. In ``missing``
lane 2 is first released late and has no figure before. The words offered in
the first ``rx_clk`` cycles after an ``rx`` or ``core`` reset may be flushed
under the specification's rule for the FIFO, so the bench sees them only
through the codeword on which the lane returns.

The input check judges the pins of the design only. The bench's own monitors
sample at falling edges or 1 ps after them, and the AXI ready monitor
may read ``core_rst_n`` in the time step of its release at start-up, where that
monitor's check is not yet armed, so either value gives the same result. The
two simulations were compared on fixed phases in scratch copies only, because
the committed runs keep their random phases.

``make checks`` was not run, because its other parts need routed layouts. Its
latency part runs only the RTL bench and was run as shown above.
