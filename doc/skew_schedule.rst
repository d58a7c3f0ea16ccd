Skew schedule
=============

``core_clk`` reaches every register of both levels through one balanced tree,
and the specification allows 100 ps of skew among the sinks that carry no
scheduled offset. Two groups of sinks are clocked earlier on purpose: the
clock gates of the lane's four symbol buffer SRAMs and those of the top's four
deskew SRAMs. Each SRAM clock pin (``rclk`` and ``wclk``) is driven by a gate of
its own, so a gate clocked at the balanced arrival would clock its SRAM one
gate delay later than the registers that feed it, about 50 ps at SS. The SRAM
inputs need 50 ps of hold, 66 ps with the margin of the macro's typical-only
view, so a late SRAM clock would cost hold buffers on every address, data and
enable input and shorten the read to the first register. Clocking the gates
early gives that time back.

Schedule
--------

The schedule is kept in ``flow/skew_schedule.tcl`` and holds two early
offsets. The specification bounds each offset at 120 ps and its routed
arrival at 15 ps from the plan.

.. list-table::
   :header-rows: 1
   :widths: 18 8 18 10 22 24

   * - Offset
     - Level
     - Sinks
     - Planned
     - Paths served
     - Paths that pay
   * - ``symbol_buffer_gates``
     - lane
     - read and write gates of the four symbol buffer SRAMs
     - 60 ps early
     - hold at the SRAM inputs, setup of the SRAM read to the first register
     - setup of the writes into the SRAM and of the gate enables, hold of the SRAM read to the first register
   * - ``deskew_gates``
     - top
     - read and write gates of the four deskew SRAMs
     - 110 ps early
     - the same at the deskew SRAMs
     - the same at the deskew SRAMs

Each offset names the instances that it moves by a pattern on their names.
The flow finds its sinks by matching that pattern against the instances of
its level that have a ``CLK`` pin, so at the top the lane's offset lies in
each of ``u_lane0`` to ``u_lane3``. A register with an offset asks it of the
tree builder as a clock latency on its clock pin. A clock gate is a sink of
one pin, so it is moved after the tree instead. The flow connects it to the
net on its path to the root whose arrival brings it nearest to the mean
arrival of the level's registers without offset less the planned amount, and
then moves it along that path or gives it delay cells while it misses the
target by more than the tolerance (``flow/apply_skew.tcl``). The flow
prints the offset of each level at the tree, global routing and final stages.

Figures
-------

.. include:: skew_schedule_figures.inc

In the run named above both offsets lie within their tolerance, and each is
needed at the SRAM inputs. With an offset cancelled, the hold of the writes
into its SRAMs turns negative at FF, while the read setup that it also serves
keeps over 300 ps either way. The paths that pay keep over 150 ps of setup
and 140 ps of hold. The paths into the SRAM inputs are still among the worst
hold paths of both levels at FF, because the SRAM clock pins there arrive a
few ps after the registers that feed them (run record "Worst paths of the
routed levels").

Method
------

``make skew-report`` reads the routed database ``build/LEVEL/6_final.odb`` of
each level (``CHECK_DB_LEVEL`` names another) and the parasitics that the
final stage extracted into ``build/LEVEL/LEVEL.spef`` (``SKEW_SPEF_LEVEL``
names another). It writes its sessions to ``build/skew`` (``SKEW_BUILD``),
the figures above to ``doc/skew_schedule_figures.inc`` (``SKEW_FRAGMENT``)
and the worst paths into their run record (``SKEW_RECORD``). The router runs
on four threads, one session at a time.

The offsets are timed flat across both levels, as the project's flat timing
check does. The netlist of each level is written from its layout and
extracted again, the top is linked with the lane's netlist as a module, and
the lane's parasitics are read once for each of ``u_lane0`` to ``u_lane3``
(``read_spef -path``). Each mode is read at SS and at FF, in a session of its
own, with clocks propagated. The sinks and arrivals are those of the clock
report: the clock pins of the gates that match an offset's pattern, and the
SRAM clock pins that the gates drive. The routed arrival of a copy is the mean
late arrival of that copy's ``core_clk`` sinks without offset less the mean
late arrival at its gates' clock pins, at SS in ``func``. A copy is one lane or
the top.

Three groups of paths are moved by an offset: the reads from the SRAMs behind
its gates, the writes into those SRAMs' inputs, and the enables into the gates
themselves. The worst slack of each group is taken over every copy of the
offset, for setup at SS and for hold at FF, in both modes. For an early offset
the read setup, the write hold and the enable hold are served, and the others
pay. The hold of the read to the first register is the neighbouring stage at
FF, from which each borrowed picosecond is taken.

Each group is timed a second time with the offset cancelled. The clock pin of
every gate of a copy is made to arrive later by that copy's offset,
measured in the same session: late arrivals by the offset of the late
arrivals, and early arrivals by that of the early ones. The wire from the
driving clock buffer into the gate's clock pin is given that much more delay
with ``set_assigned_delay -net``, scaled once by the shift that the first try
gives, because the 5% derates apply to an assigned delay too. The session
fails if any gate pin then lies more than 0.05 ps from its target. Everything
behind the gate, the gate's own delay and the SRAM clock wire, is left as
extracted. ``set_clock_latency`` on the pin is not used, because on a
propagated clock it replaces the arrival at that pin with an ideal one
instead of adding to it.

Each level is also timed alone on its database and parasitics, the top with
the lane's Liberty view of the same corner, as the level's sign-off does. These
sessions give the worst setup and hold slack of each mode and corner and the
five worst paths of each, which are kept with their causes in the run record
"Worst paths of the routed levels". Hold buffers are the cells that hold
repair inserted under the name ``holdN``, counted as the hold-buffer check
counts them. The slack comes from the flow's extraction, and sign-off's
slack check, which extracts again, read the same layouts up to 12 ps apart
(run record "Worst paths of the routed levels", section "Against sign-off").

The goal fails when a session ends without a ``PASS`` line, when a table or a
column is missing, when a line of a path report cannot be read, when a path's
slack is not the sum of its parts, when a report holds fewer than five paths,
and when the run record lacks the lines that mark its generated part. A figure
outside its limit does not stop the goal, which marks an offset outside its
tolerance as such and leaves the verdicts to the checks and to sign-off.
