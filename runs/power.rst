Power at release 1.1
====================

Release 1.2 must draw less power at the same clock, function, outline and
targets, and this record shows where the power of release 1.1 goes. Every
figure comes from the power check of the release run of commit ``303cb6c``
(``make signoff`` in a clean checkout, run record "Release 1.1"): the
testbench's sustained workload at line rate on all four lanes, 7,843 ns in
mode ``func`` at TT. Sign-off counts 30.05 mW for the lane and 141.8 mW for
the top with its four lanes. The SRAM model is typical only, so every figure
that holds an SRAM is an estimate. The lane's sign-off configuration adds
1.4 mW to each of its SRAMs on top of their Liberty power, and the top counts
each lane with the power of the lane's own run.

The tables at the end were written by ``scripts/power_breakdown.py
build/signoff --output runs/power_tables.inc``, with ``build/signoff`` holding
the run folders of that run. The script runs OpenROAD single-threaded
(``scripts/power_breakdown.tcl``) on each level's final database, TT
parasitics, port loads and activity file, and then reads its output beside
sign-off's own instance table. The analysis took 7 minutes for both levels.

Method
------

The first OpenROAD pass repeats sign-off's analysis and must give its
instance figures before anything is split. It gave 24.450 mW at the lane
(sign-off's 30.050 mW less the 5.6 mW added to the SRAMs) and 21.612 mW at
the top without its lanes, both equal to sign-off's table. In the same pass,
every register pin except the clock is then set to zero toggles at its own
duty, so that the flops' internal power left over is that of the clock pin
alone, with the data steady. A second pass reads the SS Liberty files of the
three Vt flavors in the same way and reports leakage only. The SRAM has no SS
view, so its typical leakage stands at both corners.

Sign-off's own lists of clock-network cells and registers decide the groups.
Clock wire is the switching power of every net that a tree buffer or clock
gate drives, pin loads included. The registers group is the rest of the
flops' power, and the port buffers are the other cells on a port's net. Cells that the layout flow added (repair,
hold and remapped gates) take the unit of the net they drive, else of their
loads.

An enable is found where D reaches, within three gates, a gate that takes the
flop's own output back, and the other inputs of that gate's term are the
select. The select's static probability in the activity file gives the hold
probability, and the enable duty is its complement. Flops are grouped by the
select, traced back through buffers and inverters. This finds 4,677 of the
4,680 lane flops that synthesis named with an enable, plus 83 gearbox buffer
bits that its keep mask holds. The polarity agrees with the valid registers
themselves: the syndrome bank reads 0.804 like ``group_valid``, the
key-equation banks 0.701 against 0.696 for ``busy`` (the load adds the rest),
and each FIFO word one write in eight. Where a hold needs two selects (134
lane flops), they are taken as independent.

A register beside a valid toggles while unused when its output toggles more
than its valid explains. Random data changes half its bits at each load, so a
bank loaded only while valid toggles at most half the valid's duty in a cycle,
and the excess is counted with the bank's flops and the cells that only it
feeds.

Reading
-------

The clock takes most of the lane. Register clock pins draw 7.59 mW, the tree
buffers 1.95 mW and the clock wire 2.53 mW, 12.06 mW in all, or 68% of the
17.87 mW that the lane draws besides its SRAMs. The flops' data part adds 1.85
mW and the combinational logic 3.89 mW, of which the repair buffers take 0.43
mW. The four decoder units draw 2.2 to 2.7 mW each. The key equation, Chien
and Forney and the corrector spend most of it in their flops, and the syndrome
unit half. The top's own logic draws 4.42 mW, a third of it in its tree, and
its four lanes bring 71.48 mW besides their SRAMs.

Of the lane's 6,054 flops, 4,760 have an enable, and many of them are rarely
enabled. The error queue of the corrector (30 entries of 49 flops) is written
only when a root is found, the key equation's results (324 flops) once a
codeword, and each of the eight FIFO words one ``rx_clk`` cycle in eight, yet
all are clocked every cycle. The 1,294 flops without an enable are mostly the
Chien and Forney pipeline (661) and the syndrome contributions (300).

The data registers beside a valid do not toggle while unused, because their
sources hold while the valid is low. Two exceptions are small: the top's
``beat_data`` and ``out_data`` (160 bits each) are zeroed on every unpaced
cycle, which adds 15% to their toggles (0.04 mW), and the syndrome's
``start_tag`` is loaded every cycle and used once a codeword (0.004 mW). The
symbol-buffer SRAMs are read and written every cycle, also when the word
carries no valid group. By the stored valid bit, a quarter of their accesses
carry none, which is about 1.5 mW of their internal power a lane. That power
lies with the SRAMs, which the target sets aside.

Leakage is small at the workload's corner. The lane's standard cells leak
13.6 uW at TT and 123 uW at SS, against 0.52 mW for its four SRAMs. SLVT cells
are 1.5% of the lane's cells but draw 6.4 uW of the 13.6 uW at TT.

Fixes in order of payoff
------------------------

The expected savings below are at the workload, against the lane's 17.87 mW
and the top's 75.89 mW set aside. A lane needs 3.57 mW and the top with its
lanes 15.18 mW to reach the target.

#. Clock gating of register banks with a common enable: 4.41 mW a lane
   (25%), 0.31 mW in the top's own logic, 17.96 mW for the top with its
   lanes. The error queue alone gives about 2.4 mW a lane, then the key
   equation's results (0.55 mW), its banks (0.48 mW) and the FIFO words
   (0.40 mW). With the measured cost of a clock gate (1.7 uW for the lane's
   ``ICGx5``) against 1.6 uW of clock pin and leaf wire a flop, a bank pays
   for its gate from 2 flops at a duty near zero, 6 flops at 0.8 and 11 at
   0.9.
#. Smaller leaf buffers in the clock tree: at most 1.70 mW a lane and 0.49 mW
   in the top. Each of the lane's 267 leaf buffers is a ``BUFx12f`` LVT for
   about 23 flops. The figure is their whole internal power, and what a
   smaller cell keeps of it has to be measured on a rebuilt tree.
#. Clock gating of pipeline registers by their valid: 0.43 mW a lane, 0.24 mW
   in the top, 1.97 mW in all. These registers have no enable now, so the
   valid of their stage would become one (Chien and Forney pipeline, syndrome
   contributions, ``error_data``, ``beat_data`` and ``out_data``).
#. Cell sizing: at most 0.43 mW a lane, the power of the 1,322 repair buffers.
#. Activity at the source: 0.005 mW a lane and 0.04 mW in the top, by holding
   ``beat_data`` in the output pipe instead of zeroing it.
#. LVT and SLVT cells to RVT: at most 9 uW a lane at TT, which matters only
   for leakage at SS.

The first and third fixes together give 4.84 mW a lane (27%) and 19.93 mW
for the top with its lanes (26%). By these estimates they would reach the
target at both levels without the bounded items, which a gated layout and its
own sign-off run have to confirm.

Activity at the source
----------------------

Four groups of registers loaded new values in cycles in which nothing read
them. Each now loads under an enable that the design already had. The toggle
rates before are from the release 1.1 activity file, and those after from an
RTL run of the same workload in Verilator (the locked bench with
``+test=workload``, a SAIF dump of ``dut``) at commit ``c71b9e8``. The savings
are estimates from the release 1.1 power of each register and of the logic
that only it feeds, scaled by the fall in its toggle rate.

=====================================================  ===================  ======================================================  ======  =====  ==============
Registers                                              Unit                 Loaded while unused                                     Before  After  Saving
=====================================================  ===================  ======================================================  ======  =====  ==============
``inverse_power``, ``odd_delayed``, ``omega_delayed``  ``rs_chien_forney``  at every search position, read only at a root          0.169   0.001  0.66 mW a lane
``beat_data``, ``out_data``                            ``output_pipe``      zeroed in unpaced cycles, while ``out_valid`` is low    0.394   0.335  0.09 mW
``held_high``, ``held_start``, ``held_half``           ``output_pipe``      on every read, used only by a lane in half mode         0.334   0      0.10 mW
``cor_data``                                           ``rs_corrector``     in parity groups, while ``cor_valid`` is low            0.364   0.346  2 uW a lane
=====================================================  ===================  ======================================================  ======  =====  ==============

Rates are toggles per bit and core cycle. The new enables also become clock
gates, which puts the 440 inversion-stage flops behind 32 gates, ``cor_data``
behind 3 and the held beat behind 8. The interface manual allows the held
output, because ``out_data`` carries meaning only with ``out_valid``, and it
now states that the last beat is held. Every other change leaves each port
unchanged in every cycle.

At commit ``c71b9e8`` the unit benches, the top-level bench's 11 runs, the
model tests, the reset simulation and both levels' equivalence passed, and
sign-off's bench, coverage and mutant checks passed at both levels: the lane
at 99.7% of lines and 98.9% of branches with 30 of 30 mutants (control 18 of
20), the top at 99.7% and 98.8% with 28 of 30 (control 20 of 20). The same
lines and branches stay uncovered as in release 1.1. The draw changed by three
mutants in the new code, all caught, and the survivors are release 1.1's.

Left as they are: the symbol buffer writes and reads every group, valid or
not, and a quarter of its accesses in the workload carry no valid group
(about 1.3 mW of SRAM power a lane). Skipping them needs the valid of each
stored group before its read, which no existing enable gives. The gearbox
shifter recomputes its word also in cycles without a FIFO read, but holding
its shift amount would put a multiplexer on its critical path.

Target
------

At each level the power at the workload with the SRAM macros set aside must
be at least 20% below release 1.1's. The lane's SRAMs count 12.181 mW (four
times 1.645 mW of Liberty power plus the configured 1.4 mW), so the lane's
figure set aside is 17.869 mW and its target 14.295 mW. The top's SRAMs are
its four deskew SRAMs (17.196 mW) and the lanes' (48.723 mW), so its figure
set aside is 75.892 mW and its target 60.714 mW. With the SRAMs at their
release 1.1 figure, the goals to hold are ``power_mw`` at most 26.48 mW in
``signoff/jrx_lane.toml`` and at most 126.63 mW in
``signoff/gazelle_jrx.toml``. The ceilings hold only while the SRAMs draw what
they drew in release 1.1, so release 1.2 is checked on the figure set aside,
which the script prints when it is given both runs (``scripts/power_breakdown.py
OLD NEW``).

Release 1.2 against release 1.1
-------------------------------

Release 1.2 was signed off in the release run of commit ``31c2044`` (run
record "Release 1.2"). The comparison below was generated from the sign-off
run folders of both release runs by ``scripts/power_breakdown.py
build/release_1_1 build/release_1_2 --output runs/power_tables_1_2.inc``. Both
power checks ran the same workload at TT.

=====================================  =========  =========  ===============  ===============
Group (mW)                             Lane 1.1   Lane 1.2   Top and lanes    Top and lanes
                                                             1.1              1.2
=====================================  =========  =========  ===============  ===============
register clock pins                    7.587      3.855      31.986           16.948
clock wire                             2.530      1.952      10.904           8.589
clock tree buffers and inverters       1.947      0.700      8.504            3.549
clock gates                            0.014      0.622      0.073            2.513
registers                              1.846      1.690      7.891            7.187
combinational logic                    3.885      3.116      16.027           12.970
port buffers                           0.060      0.061      0.506            0.476
SRAM macros                            12.181     12.176     65.919           65.904
``power_mw``                           30.050     24.172     141.811          118.136
SRAMs aside                            17.869     11.996     75.892           52.232
=====================================  =========  =========  ===============  ===============

With the SRAMs aside the lane draws 32.9% less and the top with its lanes
31.2% less, against the bound of 20%. The clock gates took half of the
registers' clock-pin power, for 0.62 mW of their own in a lane. The tree
buffers fell by 1.25 mW in a lane, from the smaller leaves and from the 172
buffers of the gated tree instead of 303 (126 of them ``BUFx6f`` leaves). The held datapaths and the enables that the gates replaced gave
the combinational logic 0.77 mW less. The top's own logic fell from 4.42 to
4.25 mW, because only its output pipe has banks that synthesis gates, and its
tree was left as it was (run record "Clock tree power").

Fixes that paid less than expected: the power recovery after routing saved
about 0.09 mW in a lane (run record "Power recovery after routing"), as the
breakdown's bound of 0.43 mW for sizing and 9 uW for threshold voltage
foretold. Registers whose synchronous reset comes from a reset synchronizer
(322 bits in the lane, 250 in the top) and the elastic FIFO's 512 word bits
keep their enable multiplexers and are not gated (run record "Clock gating of
register banks").

Release 1.3
-----------

Release 1.3 was signed off in the release run of commit ``90d0e9f`` (run
record "Release 1.3"). ``scripts/power_breakdown.py build/signoff`` on that
run's sign-off folders gave, with the SRAMs aside, 12.065 mW for the lane
(``power_mw`` 24.243 mW, its SRAMs 12.177 mW) and 52.415 mW for the top with
its lanes (``power_mw`` 118.327 mW, SRAMs 65.913 mW), 32.5% and 30.9% below
release 1.1's 17.869 and 75.892 mW. Release 1.2 had 11.996 and 52.232 mW.
Of the lane's 69 uW more, 37 uW is the setup repair margin that keeps 44 ps
after the power recovery (run record "Power recovery after routing", section
"Setup repair margin"). The rest was not broken down, and the generated
tables were not kept for release 1.3, since release 1.2's run folders were not
at hand for the comparison.

What was not checked
--------------------

- No timing run gave the slack of each cell, so the Vt and sizing savings are
  upper bounds over every such cell.
- The activity comes from a simulation without cell delays, so glitch power
  is left out, as in sign-off.
- The gating savings are estimates from this run's activity. A gated layout
  also loses the enable muxes and changes the tree, which no run has measured.
- The gating savings of the list of fixes were estimates. The table of
  release 1.2 above is measured.
- With one line of a copy of the lane's activity file changed to
  ``{2.79723e+08, 0.498466}``, the script stopped with exit status 1 and
  ``activity/activity.tcl:1000: '2.79723e+08,' is not a number``. Without the
  lane's ``power`` folder it stopped with ``missing or empty file
  .../jrx_lane/power/instances.tsv``. Both stops came before any analysis.

Tables
------

.. include:: power_tables.inc

The tables of release 1.2, with the comparison first:

.. include:: power_tables_1_2.inc
