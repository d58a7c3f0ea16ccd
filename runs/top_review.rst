Top-level timing after release 1.1
==================================

The top's setup slack at SS fell from +98.2 ps in release 1.0 to +44.9 ps in
release 1.1. Its worst setup paths run inside two 16-bit counters,
``u_sysref_align.counter`` and ``u_release_ctrl.accumulator``, and the
generated table of worst paths shows each with a skew of about -52 ps between
launch and capture. This record traces that loss on the routed top of
release 1.1 (the build of commit ``303cb6c``) and on that of release 1.0 (the
build of commit ``0e5d598``), each timed alone in the router from its
``6_final.odb`` and the SPEF of its final stage, in ``func`` at SS with the
lane's SS view, as the level's sign-off times it.

Counter paths
-------------

The counters' flops share their clock leaf. In release 1.1, 15 of the 16 flops
of ``u_sysref_align.counter`` hang on ``clkbuf_leaf_25_core_clk`` and the
16th on ``clkbuf_leaf_22_core_clk``, all 16 of ``u_release_ctrl.accumulator``
hang on ``clkbuf_leaf_21_core_clk``, and the late arrivals at their clock pins
lie within 1.1 ps and 0.6 ps of each other. Neither counter carries a
scheduled offset, and no offset's gate or delay cell lies on their branches.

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
``3_2_place_detail.v``), although no path missed its target there. In
release 1.1 the same repair left it as synthesized. The path was then the
worst of the top at +47.1 ps, and with a setup margin of 0 the repair aims
only about 1% of the period beyond zero, so it had no reason to touch it.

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

The clock tree is therefore not the cause of the lower slack, and no change
to it would recover the 52 ps, which timing already gives back.
