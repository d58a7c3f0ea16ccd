Top-level timing after release 1.1
==================================

The top's setup slack at SS fell from +98.2 ps in release 1.0 to +44.9 ps in
release 1.1. Its worst setup paths run inside two 16-bit counters,
``u_sysref_align.counter`` and ``u_release_ctrl.accumulator``, and the
generated table of worst paths shows each with a skew of about -52 ps. The
routed tops of release 1.1 (commit ``303cb6c``) and release 1.0 (commit
``0e5d598``) were each timed alone in the router from ``6_final.odb`` and the
final stage's SPEF, in ``func`` at SS with the lane's SS view.

Counter paths
-------------

Each counter's flops share a clock leaf (``clkbuf_leaf_25_core_clk`` for 15 of
``u_sysref_align.counter``, the 16th on ``clkbuf_leaf_22_core_clk``, and
``clkbuf_leaf_21_core_clk`` for all of ``u_release_ctrl.accumulator``), with
late arrivals within 1.1 ps and 0.6 ps, and no scheduled offset. The -52 ps is
the late launch less the early capture arrival before clock reconvergence
pessimism removal, which gives it back in full. Sign-off's report of the
release run shows the same::

   0.0298    1.2185 ^ clkbuf_leaf_25_core_clk/Y (BUFx12f_ASAP7_75t_L)
   0.0010    1.2196 ^ u_sysref_align.counter[15]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0300    1.1896   clock uncertainty
   0.0521    1.2416   clock reconvergence pessimism
  -0.0367    1.2050   library setup time
             0.0449   slack (MET)

The loss is in the data path. Synthesis gives the counter's ripple chain as one
OR3 and twelve OR2 cells in both releases. In release 1.0, repair after
placement rebuilt it into OR3 cells (``remap1369`` to ``remap1379``), although
no path missed its target. In release 1.1 the path was the top's worst at
+47.1 ps, and with a setup margin of 0 the repair aims only about 1% of the
period beyond zero, so it left the chain as synthesized.

=======================================================  ================  ================
``counter[0]`` to ``counter[15]``, routed, SS, ``func``  Release 1.0       Release 1.1
=======================================================  ================  ================
launch clock, late (ps)                                  368.2             383.3
capture clock, early (ps)                                317.6             330.7
clock reconvergence pessimism (ps)                       +50.8             +52.1
skew after pessimism removal (ps)                        +0.2              -0.5
clock to output and logic (ps)                           623.7 (10 cells)  777.0 (15 cells)
slack (ps)                                               +198.7            +44.8
=======================================================  ================  ================

No change to the clock tree would recover the 52 ps, which timing already gives
back. The top's flow now repairs setup with a margin of 80 ps (``setup_margin``
in ``flow/gazelle_jrx.tcl``). Margins of 60, 80 and 100 ps on the same
placement gave +88.0, +122.3 and +120.2 ps of setup on global routes, with 665,
687 and 742 hold buffers. Repair now rebuilds the chain (``remap1364`` to
``remap1511``), and ``counter[1]`` to ``counter[15]`` ends at +236.7 ps. The
counters' flops still share their leaves (the counter three, the accumulator
one, late arrivals within 4.1 ps).

Scan inputs in flat timing
--------------------------

Flat timing of the top with its lanes read +0.5 ps of hold at
``u_deskew1.beat_data[8]$_DFF_P_/SI`` in ``shift`` at FF, from ``scan_in[2]``,
where the top's own timing reads +11.8 ps. The port budget counts from the mean
clock arrival of the ``core_clk`` registers. The top alone sees the lanes as
blocks and takes its own registers' mean, 228.4 ps at FF, while the flat design
counts the lanes' earlier registers too and gets 216.9 ps. The budget's
reference pin moves with it (early arrival 212.7 ps at the top and 201.3 ps
flat), so the scan data launches 11.3 ps earlier in the flat run. At SS the two
means are 354.7 ps and 336.6 ps. Only the scan inputs came near zero:
``sysref`` reads +5.2 ps flat in ``shift`` at FF, above the top's own worst
hold of +4.5 ps.

The constraints now give the ``core_clk`` scan inputs an earliest input delay
of -20 ps in the layout flow's mode only, the larger of the two gaps rounded
up, so that hold repair leaves them that much more margin. Sign-off's modes
keep the budget at the mean, so no limit changes.

Runs
----

The setup margin is commit ``bf63e0b`` and the scan budget commit ``a077e8b``.
Each variant was built with 4 threads from a copy of release 1.1's top and of
the lane's final files. The single changes kept release 1.1's stages up to
global placement (``make -o``) and were rebuilt from detailed placement. The
run of both, from the files of ``a077e8b``, was rebuilt from synthesis with the
lane's files kept, and gave release 1.1's netlist again and the same final
layout as the run from detailed placement. Level figures are the flow's final
report, the counter path was timed alone in the router, and the flat figures
are ``make check-flat-timing``.

=============================================  ===========  ============  ===========  ==========
Routed top                                     Release 1.1  Setup margin  Scan budget  Both
=============================================  ===========  ============  ===========  ==========
setup slack at SS (ps)                         +44.8        +131.3        +44.8        +115.3
hold slack at FF (ps)                          +4.6         +5.6          +6.0         +4.7
worst path into ``counter[15]`` (ps)           +44.8        +236.3        not timed    +236.7
hold buffers                                   669 (5.0%)   687 (5.1%)    676 (5.1%)   695 (5.1%)
SLVT cells                                     157 (2.2%)   231 (3.2%)    159 (2.2%)   229 (3.2%)
cell area (um2)                                1,036.2      1,042.5       1,037.1      1,043.0
flat hold, worst ``core_clk`` scan input (ps)  +0.5         not run       +15.7        +24.5
the same paths, top alone (ps)                 +11.8        not run       +26.6        +25.8
worst flat hold from any input (ps)            +0.5         not run       +5.8         +9.0
=============================================  ===========  ============  ===========  ==========

``signoff run signoff/gazelle_jrx.toml --only slack`` on the layout of both
changes passed with ``setup_slack_ns=0.115077`` and ``hold_slack_ns=0.004724``
(release 1.1: 0.04488 and 0.004522), and ``--only
sdc,constrained,exceptions,clocks,electrical`` passed. ``make
check-hold-buffers check-slvt`` passed (5.12% and 3.2%), and the skew report,
run into scratch copies of its outputs, measured the deskew gates' offset at
107.7 ps routed against 110 ps planned.

The worst setup paths are now the ``cfg_clk`` to ``core_clk`` transfers from
``u_axi_regs.write_strobe[0]`` into ``u_cfg_bridge`` at +115.3 ps, whose 35 ps
of skew is real, since the two clocks share no tree. The worst hold at FF moved
from the AXI write data (+4.5 ps) to the write data of ``u_deskew1``'s SRAM
(+4.7 ps), which rests on the SRAM's typical-only model and is an estimate.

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
