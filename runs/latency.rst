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
473.70 and 473.56 core cycles before and after every event.

In every reset run the PHY sources drive a new word at each ``rx_clk`` edge,
so data is offered in the first cycle after each reset ends. An AXI read of
LANE_CTRL is offered at the first ``cfg_clk`` edge after each reset. It was
taken at the 7th edge after the ``core`` and ``cfg`` resets and at the 2nd
after each ``rx`` reset in the simulator, at the 6th after the ``core`` and
``cfg`` resets in sign-off's simulation.

Only ``reset_cfg`` runs longer, by 442 core cycles, and the eleven runs
together go from 154,845 to 155,287 core cycles (0.3%). Other jobs loaded the
machine while the runs were timed. Sign-off's compiled bench, run three times
in turn before and after the change, took 21.2 to 22.3 s and 19.7 to 22.0 s
for the eleven runs, so the change is below the noise.

Failure on bad inputs
---------------------

Each new check was run once on a scratch copy with a deliberate fault. None of
these changes was committed.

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

.. code-block:: text

   ERROR 6517665 ps: lane 0 latency 480.37 core cycles after the core reset, 481.37 before
   ERROR 8807535 ps: lane 0 left no codeword from 81 on at a release point after the cfg reset
   FAIL: latency across resets: reset_cfg printed no latency of lane 0 after the cfg reset; ...

Not checked
-----------

The ``skew`` run resets lane 1 alone too, but its figures are not printed,
because that run places its lanes differently from the others. In ``missing``
lane 2 is first released late and has no figure before. The words offered in
the first ``rx_clk`` cycles after an ``rx`` or ``core`` reset may be flushed
under the specification's rule for the FIFO, so the bench sees them only
through the codeword on which the lane returns.
