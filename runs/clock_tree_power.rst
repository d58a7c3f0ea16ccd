Clock tree power
================

In release 1.1 the lane's ``core_clk`` tree is six levels deep, from a
``BUFx24`` at the east-edge pin through a trunk of ``BUFx12f`` and ``BUFx16f``
to 239 ``BUFx12f`` leaves, each driving a cluster of up to 24 flops. The
``rx_clk`` tree has three levels and 29 leaves, and all 303 buffers are LVT.
Release 1.1's sign-off gave the tree 4.45 mW and the clock group 4.49 mW of the
lane's 17.9 mW without the SRAMs, and the 6,054 flops 9.4 mW.

Every trial was built from release 1.1's placed lane, which the flow reproduces
bit for bit, with ``make build/jrx_lane/5_1_grt.odb PNR_THREADS=4
SYNTH_THREADS=4`` and judged with ``make tree-report-jrx_lane``, which reads
power at TT with the activity of release 1.1's sign-off run. Slack, arrivals
and hold buffers are the flow's stage reports on estimated wires.

Leaf cells
----------

The tree report of release 1.1 at global routing:

.. code-block:: text

   core_clk level 5:  239 BUFx12f_ASAP7_75t_L
   core_clk 246 driven sink groups, fanout min 1 median 24 max 24, half-perimeter 4316 um
   core_clk largest clock slew: registers 28.5 ps, macros 47.7 ps
   TT power clock           4.713 mW (internal 1.981, switching 2.731, leakage 0.0016)
   TT power core_clk level 4       27 cells   0.634 mW
   TT power core_clk level 5      239 cells   3.607 mW

The leaves take 3.6 of the 4.7 mW, about half of it in their own internal
power. A leaf's load of about 14 fF is switched by a ``BUFx12f`` with 20 to
28 ps of slew at SS, against sign-off's 60 ps limit at TT, so the leaves were
twice as strong as needed. ``BUFx12f`` was the smallest cell in the tree's
list, because the kit's leaf setting was never passed to the tree builder.

The tree builder now gets the level's leaf cell for the buffers that drive the
sink clusters. A ``BUFx6f`` has half the internal energy and input load of a
``BUFx12f`` and switches 19 fF (32 flops and their wire) with about 50 ps of
slew at SS, so the lane's clusters were raised to 32 flops. Larger clusters
need a larger leaf, so beyond 32 the leaf power per flop stops falling. The
trials at global routing:

===========================================================  =======  ========  =======  ====================  ====================  ============
Leaf, cluster                                                Buffers  Clock mW  Skew ps  Mean, max arrival ps  Setup SS, hold FF ps  Hold buffers
===========================================================  =======  ========  =======  ====================  ====================  ============
``BUFx12f``, 24 (release 1.1)                                303      4.713     46.2     226.8, 251.6          +39.2, +12.1          456
``BUFx6f``, 24                                               302      3.690     42.3     241.7, 263.1          +50.8, +7.3           396
``BUFx4f``, 24                                               322      3.428     34.6     234.3, 250.2          +40.3, +8.7           410
``BUFx4f``, 24, ``BUFx6f`` and ``BUFx8`` in the tree's list  322      3.414     38.2     226.4, 244.7          +41.3, +9.0           412
``BUFx6f``, 32 (chosen)                                      233      3.410     34.7     226.9, 248.3          +41.3, +8.6           458
RVT ``BUFx6f``, 32                                           235      3.350     40.4     237.9, 260.2          +27.4, +7.1           471
===========================================================  =======  ========  =======  ====================  ====================  ============

``BUFx4f`` leaves need 89 more buffers, because the builder splits their
clusters to a median of 22 flops, and it did not use the smaller trunk cells
(about 30 um of wire a net). RVT leaves save 0.06 mW for 14 ps of setup and
11 ps of insertion. The chosen tree keeps release 1.1's mean insertion, so the
top's balance is unchanged.

Tree through the clock gates
----------------------------

Synthesis now also gates 3,838 of the lane's 6,054 flops behind 276 ``ICGx1``
gates (run record "Clock gating of register banks"). The builder places each
gate on the level of the leaves and sizes and retypes the gates so that gated
branches arrive with the others. Of the 276, 236 became SLVT and 47 became
``ICGx6p67DC`` or ``ICGx8DC``. On the routed lane with its extracted
parasitics:

.. code-block:: text

   clock gates 276 with registers behind them, 3838 registers; gate to farthest register median 8.7 um, max 65.7 um
   clock gates with a register over 20 um away: 55
   clock gates: their registers' mean arrival follows the gate's clock pin by 24.1 to 51.5 ps, median 34.5
   core_clk gated    registers  3838 arrival min  204.3 mean  216.7 max  230.6 ps
   core_clk ungated  registers  1619 arrival min  206.8 mean  213.4 max  229.5 ps
   gate enable setup at SS: slack 213.5 ps at u_rs_decoder.u_chien_forney.clockgate$_2/ENA

The 55 distant gates serve banks spread across the key-equation array and the
Chien search, and 39 of them are ``ICGx6p67DC`` or ``ICGx8DC``. Four changes to
the gated tree were tried at global routing, where the release 1.1 activity
counts the gated nets as always open:

===================================  ==============  ========  =======  ====================  ============
Gated lane, ``BUFx6f`` leaves of 32  Buffers, gates  Clock mW  Skew ps  Setup SS, hold FF ps  Hold buffers
===================================  ==============  ========  =======  ====================  ============
the builder's choice (kept)          153, 284        2.991     42.8     +44.8, +9.3           1,280
no SLVT gates                        179, 284        3.124     42.6     +34.7, +7.9           1,419
no ``DC`` gates                      227, 284        2.879     48.4     +14.6, +7.3           1,237
gate copies allowed                  168, 348        2.965     36.4     +9.7, +11.4           1,049
``BUFx4f`` leaves of 24              179, 284        2.990     39.5     +46.1, +8.4           1,318
===================================  ==============  ========  =======  ====================  ============

Without the ``DC`` gates and with gate copies the builder saved 0.03 to 0.11 mW
but lost 30 to 35 ps of setup. The hold buffers rose from 458 to 1,280 because
gating removes the enable multiplexer from the data input of 3,838 flops. Of
the 1,143 ends under 15 ps of hold at FF before repair, 706 run between flops
of different gates and 263 from an ungated flop into a gated one.

Results
-------

Both lanes were routed with ``make route-jrx_lane PNR_THREADS=4
SYNTH_THREADS=4`` and measured with ``signoff run signoff/jrx_lane.toml --only
power,slack,electrical,clocks -j 4``, the ungated lane at ``f02c32b`` and the
gated one at ``5ef4274``. All four checks passed on both. Power is sign-off's
at TT, on its own workload simulation of each final netlist.

=======================================  =========================  ========================  ===================
Lane                                     Release 1.1 (``303cb6c``)  New leaves (``f02c32b``)  Gated (``5ef4274``)
=======================================  =========================  ========================  ===================
Tree buffers, gates                      303, 8                     233, 8                    151, 284
Clock group (mW)                         4.49                       3.19                      3.26 (gates 1.20)
Flops (mW)                               9.43                       9.36                      6.25
Lane without SRAMs (mW)                  17.87                      16.52                     13.19
Setup SS, hold FF (ps)                   +79.1, +9.5                +69.8, +5.5               +67.6, +4.5
``core_clk`` mean arrival SS, skew (ps)  190.8, 23.4                188.8, 27.2               197.7, 24.7
Clock slew at TT (ps)                    20.8                       34.5                      36.1
Port skew (ps)                           11.1                       6.5                       6.5
Hold buffers, share of cell area         456, 0.63%                 458, 0.70%                1,280, 2.01%
=======================================  =========================  ========================  ===================

In the gated lane the tree's buffers draw 2.06 mW and the gates 1.20 mW, of
which the 45 ``ICGx8DC`` SLVT gates take 0.47 mW. The hold buffers draw
0.19 mW. Flat across both levels, with the gated lane in release 1.1's routed
top (``make check-clocks`` with ``CHECK_DB_gazelle_jrx`` set to that top),
every clock target holds (release 1.1 gave 387.8 ps and 46.0 ps for
``core_clk``):

.. code-block:: text

   core_clk insertion: 393.7 ps, limit 595 ps, ok
   core_clk skew without offset: 46.6 ps, limit 100 ps, ok
   rx_clk0 insertion: 125.9 ps, limit 350 ps, ok
   rx_clk0 skew: 2.9 ps, limit 80 ps, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 58.2 ps, -1.8 ps from plan, ok
   offset deskew_gates in top: 8 pins, planned 110 ps early, measured 107.7 ps, -2.3 ps from plan, ok

``make check-hold-buffers`` and ``make check-slvt`` with
``CHECK_LEVELS=jrx_lane`` pass on the gated lane (2.01% and 2.0%).

Leaves at the top
-----------------

The same leaves were tried at the top, as a trial change of
``flow/gazelle_jrx.tcl`` that was not kept, on the gated lanes with the leaves
above (``make handoff`` at 8 threads and ``signoff run
signoff/gazelle_jrx.toml --only power``). The ``BUFx12f`` column is the gated
top built the same way before the lanes' leaves changed. The top's own clock
power fell from 1.46 to 1.16 mW and its own logic from 4.15 to 3.87 mW, but
its registers came later than the lanes':

============================================  ==========  ==========
Flat ``core_clk`` at SS (``make check-clocks``)  ``BUFx12f``  ``BUFx6f``
============================================  ==========  ==========
mean arrival, the top's own registers (ps)    393.3       429.4
mean arrival, the lanes' registers (ps)       not read    390.8
spread over all sinks (ps)                    not read    85
hold buffers at the top                       778         1,068
============================================  ==========  ==========

Port budgets count from the mean arrival, so flat timing read the ``sysref``
hold 12.3 ps short of zero against the top's own budget, and the flat spread
came near the specification's 100 ps. The top keeps ``BUFx12f`` leaves for
0.28 mW of its 21.1 mW.

Not run and open
----------------

``make check-utilization`` fails on the gated lane at 49.8% against 52% to 54%,
because gating shrank the cells while the outline stayed that of release 1.1.
No whole sign-off was run, so the bench, gate-level simulation, equivalence,
routing, DRC, LVS and IR checks of the new lanes are open, as are the scan
check on the routed gated lane and flat timing. The top's tree keeps ``BUFx12f`` leaves (section above). The gates' sizes are the tree builder's.
Smaller gates behind a buffer, or banks placed closer to their gate, might save
part of the 0.47 mW of the ``ICGx8DC`` gates.
