Top-level timing after release 1.1
==================================

The top's setup slack at SS fell from +98.2 ps in release 1.0 to +44.9 ps in
release 1.1. Its worst setup paths run inside two 16-bit counters,
``u_sysref_align.counter`` and ``u_release_ctrl.accumulator``, and the
generated table of worst paths shows each with a skew of about -52 ps between
launch and capture. This record traces that loss on the routed top of release
1.1 (the build of commit ``303cb6c``) and on that of release 1.0 (the build of
commit ``0e5d598``), each timed alone in the router from its ``6_final.odb``
and the SPEF of its final stage, in ``func`` at SS with the lane's SS view, as
the level's sign-off times it.

Counter paths
-------------

The counters' flops share their clock leaf. In release 1.1, 15 of the 16 flops
of ``u_sysref_align.counter`` hang on ``clkbuf_leaf_25_core_clk`` and the 16th
on ``clkbuf_leaf_22_core_clk``, all 16 of ``u_release_ctrl.accumulator`` hang
on ``clkbuf_leaf_21_core_clk``, and the late arrivals at their clock pins lie
within 1.1 ps and 0.6 ps of each other. Neither counter carries a scheduled
offset, and no offset's gate or delay cell lies on their branches.

The -52 ps in the table is the late launch arrival less the early capture
arrival, before clock reconvergence pessimism removal. Both flops take the
same path down to the leaf, so the whole difference is the spread between the
late and the early timing of that shared path, and the timer gives it back in
full. Sign-off's own report of the path (``timing/func/SS/setup.rpt`` of the
release run) lists the same figures::

   0.0298    1.2185 ^ clkbuf_leaf_25_core_clk/Y (BUFx12f_ASAP7_75t_L)
   0.0010    1.2196 ^ u_sysref_align.counter[15]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0300    1.1896   clock uncertainty
   0.0521    1.2416   clock reconvergence pessimism
  -0.0367    1.2050   library setup time
             0.0449   slack (MET)

The loss is in the data path. ``counter[0]`` to ``counter[15]`` runs through
the counter's ripple chain, which synthesis gives as one OR3 and twelve OR2
cells in both releases. In release 1.0, repair after placement rebuilt that
chain into OR3 cells (``remap1369`` to ``remap1379`` in
``3_2_place_detail.v``), although no path missed its target there. In release
1.1 the same repair left it as synthesized. The path was then the worst of the
top at +47.1 ps, and with a setup margin of 0 the repair aims only about 1% of
the period beyond zero, so it had no reason to touch it.

.. list-table:: ``counter[0]`` to ``counter[15]``, routed top, SS, ``func``
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - launch clock, late (ps)
     - 368.2
     - 383.3
   * - capture clock, early (ps)
     - 317.6
     - 330.7
   * - clock reconvergence pessimism (ps)
     - +50.8
     - +52.1
   * - skew after pessimism removal (ps)
     - +0.2
     - -0.5
   * - clock to output and logic (ps)
     - 623.7 (10 cells)
     - 777.0 (15 cells)
   * - slack (ps)
     - +198.7
     - +44.8

The clock tree is therefore not the cause of the lower slack, and no change to
it would recover the 52 ps, which timing already gives back.

The top's flow now repairs setup with a margin of 80 ps (``setup_margin`` in
``flow/gazelle_jrx.tcl``), so that repair after placement and after the tree
works on every path within 80 ps of the period. Margins of 60, 80 and 100 ps
were tried on the same placement and gave +88.0, +122.3 and +120.2 ps of setup
on global routes, with 665, 687 and 742 hold buffers, and 80 ps was kept.
Repair now rebuilds the counter's chain (``remap1364`` to ``remap1511``), and
``counter[1]`` to ``counter[15]`` ends at +236.7 ps. The clock tree is built
as before, and the counters' flops still share their leaves (the counter
three, the accumulator one, late arrivals within 4.1 ps).

Scan inputs in flat timing
--------------------------

Flat timing of the top with its lanes read +0.5 ps of hold at
``u_deskew1.beat_data[8]$_DFF_P_/SI`` in ``shift`` at FF, on the path from
``scan_in[2]``, where the top's own timing reads +11.8 ps. The two sessions
time the same cells and wires. They differ only in the port budget, which
counts from the mean clock arrival of the ``core_clk`` registers. The top
alone sees the lanes as blocks and takes the mean over its own registers,
228.4 ps at FF. The flat design counts the lanes' registers too, which arrive
earlier, and its mean is 216.9 ps. The budget's reference pin moves with it
(its early arrival is 212.7 ps at the top and 201.3 ps flat), so the scan
input's data launches 11.3 ps earlier in the flat run. At SS the two means are
354.7 ps at the top and 336.6 ps flat. Every ``core_clk`` input is counted
this way, but only the scan inputs came near zero: ``sysref`` reads +5.2 ps
flat in ``shift`` at FF, above the top's own worst hold of +4.5 ps.

The constraints now give the ``core_clk`` scan inputs an earliest input delay
of -20 ps in the layout flow's mode only, the larger of the two gaps rounded
up, so that hold repair leaves them that much more margin. Sign-off's modes
keep the budget at the mean, so no limit changes, and flat timing keeps
counting from its own mean.

Runs
----

Each variant was built in one build folder from a copy of release 1.1's top
and of the lane's final files, with 4 threads. The setup margin is commit
``bf63e0b``, the scan budget commit ``a077e8b``, and the run of both was made
from the files of ``a077e8b``. The first runs kept release 1.1's synthesis and
stages up to global placement (``make -o`` on them) and rebuilt from detailed
placement, which reads the setup margin, to the final stage. The last run of
both changes rebuilt the top from synthesis with the lane's files kept. It
gave release 1.1's netlist again and the same final layout as the run from
detailed placement. Level figures are the flow's final report on its own
extraction, the counter path was timed alone in the router on the final
database, and the flat figures are ``make check-flat-timing`` with the scan
input paths listed from the same session set-up.

.. list-table:: Routed top, release 1.1 against the two changes
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Setup margin
     - Scan budget
     - Both
   * - setup slack at SS (ps)
     - +44.8
     - +131.3
     - +44.8
     - +115.3
   * - hold slack at FF (ps)
     - +4.6
     - +5.6
     - +6.0
     - +4.7
   * - worst path into ``counter[15]`` (ps)
     - +44.8
     - +236.3
     - not timed
     - +236.7
   * - hold buffers
     - 669 (5.0%)
     - 687 (5.1%)
     - 676 (5.1%)
     - 695 (5.1%)
   * - SLVT cells
     - 157 (2.2%)
     - 231 (3.2%)
     - 159 (2.2%)
     - 229 (3.2%)
   * - cell area (um2)
     - 1,036.2
     - 1,042.5
     - 1,037.1
     - 1,043.0
   * - flat hold at the worst ``core_clk`` scan input, ``shift``, FF (ps)
     - +0.5
     - not run
     - +15.7
     - +24.5
   * - the same paths timed at the top alone (ps)
     - +11.8
     - not run
     - +26.6
     - +25.8
   * - worst hold from any input, flat, ``shift``, FF (ps)
     - +0.5
     - not run
     - +5.8
     - +9.0

``signoff run signoff/gazelle_jrx.toml --only slack`` on the layout of both
changes passed with ``setup_slack_ns=0.115077`` and ``hold_slack_ns=0.004724``
(release 1.1: 0.04488 and 0.004522), and ``--only
sdc,constrained,exceptions,clocks,electrical`` passed. ``make
check-hold-buffers check-slvt`` passed (5.12% and 3.2%), and the skew report,
run into scratch copies of its outputs, measured the deskew gates' offset at
107.7 ps routed against 110 ps planned.

The worst setup paths of the top are now the ``cfg_clk`` to ``core_clk``
transfers from ``u_axi_regs.write_strobe[0]`` into ``u_cfg_bridge`` at +115.3
ps, whose 35 ps of skew is real, since the two clocks share no tree. The worst
hold at FF moved from the AXI write data (+4.5 ps) to the write data of
``u_deskew1``'s SRAM (+4.7 ps), which rests on the SRAM's typical-only model
and is an estimate.

Not run
-------

No whole sign-off was run, and the lane was not rebuilt. The setup margin was
tried at three values on one placement draw only. In the build of both changes
the two means lie 0.9 ps apart at FF (218.0 ps flat, 218.8 ps at the top),
against 11.5 ps in release 1.1, because the top's tree came out earlier. The
gap follows the tree from build to build, and the 20 ps budget covers the
largest one measured. The generated worst-path table shows skew before clock
reconvergence pessimism removal, which is how the counters' paths came to be
read as a clock fault. The table and the release's documents were left as they
are.