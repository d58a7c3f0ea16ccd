Key-equation launch offset
==========================

On release 1.2's routed lane the five worst setup paths at SS in ``func`` ended
at +11.0 to +11.8 ps (run record "Worst paths of the routed levels"). On each
of them the capture clock came 20.2 to 32.1 ps before the launch once clock
reconvergence pessimism was removed. Four run from the key-equation step's
``gamma`` and ``discrepancy`` registers into ``delta_bank``, and the fifth from
``group_data`` into the syndrome's ``contribution``.

Cause
-----

Release 1.2's lane was built again from commit ``5aa037f`` with release 1.2's
outline (``routed_area`` of 6,529.1 um2), by the flow's stage scripts at four
threads. It has release 1.2's 30,818 cells and 1,340 hold buffers, and the
clock figures of the five paths agree with the record to 0.1 ps. The clock paths of the first path at SS, read
before the power recovery, are:

.. code-block:: text

   launch, late       core_clk 6.6  clkbuf_0 36.9  clkbuf_1_0_0 80.7  clkbuf_2_1_0 106.7  clkbuf_3_2__f 141.5
                      clkbuf_leaf_12 190.1 (BUFx12f, 9 gates)  clockgate$_1 220.2 (ICGx8DC)  gamma[4]/CLK 224.8
   capture, early     core_clk 4.9  clkbuf_0 31.6  clkbuf_1_0_0 69.8  clkbuf_2_0_0 97.1  clkbuf_3_1__f 122.8
                      clkbuf_leaf_5 158.0  clkbuf_leaf_54 187.5 (BUFx6f)  delta_bank[9][3][6]/CLK 188.2

The late arrivals at both clock pins are 224.8 and 224.9 ps, so the tree
builder did balance the gated branch against the free one. The two registers
share only the first 80.7 ps of the tree, however. ``gamma`` is broadcast to
every processing cell of the array, and its clock gate hangs with eight other
gates under one ``BUFx12f`` in another branch of the second level than
``delta_bank[9]``. Pessimism removal gives back only 10.9 ps, and on the
144 ps of clock below the shared part the late launch and the early capture
at SS differ by 25.7 ps. The other key-equation paths are alike: ``gamma``
hangs on ``clockgate$_1``, and the discrepancy with ``swap`` on
``clockgate$_78``. Balancing the branches cannot win this back, since their
late arrivals already agree. The syndrome path is free at both ends, parts
lower in the tree (15.3 ps given back) and loses 20.3 ps in the same way.

====================================================  ===============  ====  ==============
Path (release 1.2 outline, before power recovery)     Launch, capture  CRPR  Capture earlier
====================================================  ===============  ====  ==============
``gamma[4]`` to ``delta_bank[9][3][6]``               224.8, 188.2     10.9  25.7
``gamma[6]`` to ``delta_bank[10][3][4]``              226.1, 188.5     10.9  26.7
``gamma[5]`` to ``delta_bank[6][3][4]``               225.7, 187.5     10.9  27.3
``group_data[5]`` to ``contribution[29][8]``          225.2, 189.6     15.3  20.3
``discrepancy[6]`` to ``delta_bank[4][3][1]``         229.0, 185.9     10.9  32.2
====================================================  ===============  ====  ==============

Clock arrivals are in ps, the launch late and the capture early at SS, and the
last column is what the capture loses after pessimism removal. On the 53%
outline of ``5aa037f`` the same paths lose 12.5 to 22.2 ps.

Launch offset
-------------

The specification names the discrepancy registers as the first candidate for
an early launch, so an offset was tried at commit ``f2240a6``:
``key_equation_launch``, 40 ps early, on ``gamma``, ``discrepancy`` and
``swap`` (21 registers). Registers behind a clock gate were moved with their
gate, and the tree stage hung each gate on the net above its leaf driver,
about 45 ps earlier. A gate was moved only if the offset named every register
behind it. Given a schedule without ``swap``, the stage stopped with ``skew
offset key_equation_launch: u_rs_decoder.u_key_equation.clockgate$_78 also
clocks u_rs_decoder.u_key_equation.swap$_DFFE_PP_``. Two trials came first.
With the registers asking the tree builder for a latency of 25 ps, the whole
tree came 15 ps later and took 600 more hold buffers. With the gates moved for
25 ps, ``gamma`` lay 41 ps early and the discrepancy not early at all, because
the levels of the tree lie about 45 ps apart and a delay cell took over 50 ps.

With 40 ps the lane was built at commit ``517cba3``, whose power recovery
swapped threshold voltages only, with ``make route-jrx_lane PNR_THREADS=4``,
and the top on its views with ``make route-gazelle_jrx``. ``make
check-clocks`` passed:

.. code-block:: text

   core_clk skew without offset: 46.9 ps, limit 100 ps, ok
   offset key_equation_launch in u_lane0: 21 pins, planned 40 ps early, measured 46.2 ps, +6.2 ps from plan, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 57.8 ps, -2.2 ps from plan, ok
   PASS: clock report

On the five paths the capture then came 22.5 to 30.4 ps after the launch, and
the step's worst end before the power recovery rose from +81.7 to +134.0 ps
(the lane's from +40.8 to +72.6 ps). ``signoff run signoff/jrx_lane.toml
--only slack,electrical`` passed with ``setup_slack_ns=0.045136
hold_slack_ns=0.004909``, the step at the 44 ps keep.

The offset was taken out again at commit ``5a7d48e``. It cost power: its tree
stage needed 1,652 hold buffers against 1,512, the two gates' clock wires now
start one level up, and with the same 44 ps keep and threshold-voltage swaps
alone the lane drew 24.258 mW at the workload against 24.210 mW (clock
+17 uW, logic +35 uW), although its recovery could swap 2,563 cells against
1,662. Its detailed route also closed under none of eight seeds, five in the
flow and three more by hand, leaving 3 to 9 M4 violations on the read data and
write address nets at the west edge of two symbol buffer SRAMs. The router
keeps the last seed's wires, so the route stage itself passed, and at commit
``f2240a6`` the power recovery's route check stopped on them:

.. code-block:: text

   detailed route with seed 13: 9 violations
   Violations left: 4 Metal Spacing on M4, 3 Lef58SpacingEndOfLine on M4, 2 Short on M4.
     3 at ( 50.92 44.46 ) - ( 50.97 44.56 ): pins or wires hemmed in by obstructions or supply wires

The router stops each seed after 300 s of wall time, and these runs shared a
loaded machine. The lane without the offset, routed under the same load,
left 3 violations with its first seed and closed with the second, so the
route failure is not shown to be the offset's. The step's margin is now held
by the power recovery's keep instead (run record "Power recovery after
routing").

Results
-------

The lane of commit ``5a7d48e`` keeps release 1.2's tree on the 53% outline,
and its power recovery keeps 44 ps. It was built with ``make route-jrx_lane
PNR_THREADS=4 SYNTH_THREADS=4``. The five paths, with the clock figures read
as in the first table and the slack at SS after the power recovery in ps:

====================================================  ===============  ================
Path                                                  Capture earlier  Slack
                                                      1.2, now         1.2, now
====================================================  ===============  ================
``gamma[4]`` to ``delta_bank[9][3][6]``               25.6, 14.0       +11.0, +169.4
``gamma[6]`` to ``delta_bank[10][3][4]``              26.6, 19.7       +11.1, +57.7
``gamma[5]`` to ``delta_bank[6][3][4]``               27.2, 12.5       +11.1, +54.9
``group_data[5]`` to ``contribution[29][8]``          20.2, 20.5       +11.2, +81.8
``discrepancy[6]`` to ``delta_bank[4][3][1]``         32.1, 22.2       +11.8, +57.6
====================================================  ===============  ================

Release 1.2's slack is its sign-off's, the new one the flow's on its own
extraction. The worst end of the step is now +45.0 ps, out of the
discrepancy. ``signoff run signoff/jrx_lane.toml --only slack,electrical -j 4``
passed all 42 slack and 13 electrical items:

=======================  ==========  ==========  ==================================================
Check                    ``func``    ``shift``   Worst end
=======================  ==========  ==========  ==================================================
setup SS                 +42.9 ps    +187.6 ps   ``inverse_power[1][3][4]`` to ``inverse_power[2][3][5]``
                                                 (``func``), elastic FIFO to gearbox (``shift``)
hold FF                  +4.3 ps     +4.3 ps     ``group_start`` to ``wdata_in[41]`` of a symbol buffer SRAM
hold SS                  +31.2 ps    +31.2 ps    ``gamma[4]`` to a scan input
=======================  ==========  ==========  ==================================================

The lane's worst setup end lies in the Chien search and is the routed lane's
own (+40.8 ps in the flow before the power recovery), 1.1 ps under the 44 ps
that the recovery keeps. The 1,512 hold buffers are 2.4% of the cell area, and
``--only power`` gave 24.206 mW at the workload.

The top was built again on this lane's views with ``make route-gazelle_jrx``,
and ``make check-clocks`` passed over both levels:

.. code-block:: text

   core_clk insertion: 399.2 ps, limit 595 ps, ok
   core_clk skew without offset: 40.5 ps, limit 100 ps, ok
   offset symbol_buffer_gates in u_lane0: 8 pins, planned 60 ps early, measured 55.0 ps, -5.0 ps from plan, ok
   PASS: clock report

Release 1.2 read 94.7 ps of skew without offset there. The top's own final
report on these views gives its hold at FF as -1.2 ps, which was not examined
further, since the top was built only for this check.

Not run or open
---------------

- The cause remains: the step's broadcast registers and their captures share
  only the top of the tree, and on the 53% lane the five paths lose 12.5 to
  22.2 ps to the derates.
- The detailed route stage keeps a seed's wires with violations and does not
  fail, so only a later check sees them.
- No whole sign-off was run. Of sign-off, only ``slack``, ``electrical`` and
  ``power`` ran on the final lane, and nothing on the top, which was built
  only for the clock checks. ``make skew-report`` was not run.
- The top's flow reads -1.2 ps of hold at FF on the new lane views.
