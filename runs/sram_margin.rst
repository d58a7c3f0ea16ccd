SRAM margin
===========

Every figure at a ``fakeregfile_128x64`` pin rests on the macro's typical-only
view, which release 1.4 timed at every corner with a flat 10% derate. Its
tightest figure was the hold of a symbol buffer SRAM's write enable at FF,
+5.5 ps. Release 1.5 replaces the 10% by a margin derived from the kit's own
sequential cells (specification, section "SRAM margin"), in the constraints of
both levels.

Derivation
----------

``scripts/sram_margin.py`` compares ``DFFHQNx1``, ``SDFHx1``, ``DHLx1`` and
``ICGx1`` of the RVT, LVT and SLVT libraries between TT, FF and SS at the same
slews and loads. A first try looked up clock and data slews up to 40 ps and
loads up to 5.76 fF. The first layouts then showed 48 ps at the SRAM clock
pins, up to 124 ps at their data pins and 10.3 fF on ``rdata_out``, so the
points were widened to 80 ps, 160 ps and 11.52 fF. That raised every factor.

=====================  ==========  ==========  ==========================
Macro arc              First try   Committed   Committed, at the pin
=====================  ==========  ==========  ==========================
read, early            0.67        0.66        144 ps (218 ps typical)
read, late             1.61        1.62        353 ps
hold at the inputs     1.20        1.32        66 ps (50 ps typical)
setup at the inputs    1.48        1.61        80.5 ps
=====================  ==========  ==========  ==========================

The timer's path reports show each factor on its arc, here on the committed
lane (read and setup at SS, hold at FF). With the release 1.4 constraints the
same checks read -55.0 and 55.0 ps.

.. code-block:: text

     10.9   11.6  353.2  587.8 ^ u_rs_decoder.u_symbol_buffer.g_bank[0].u_sram.u_macro/rdata_out[41] (fakeregfile_128x64)
                 -80.5  961.6   library setup time
                  66.0  215.6   library hold time

Runs
----

The baseline of commit ``ec51852`` (both levels at 8 threads) stopped at the
lane's detailed routing. All five seeds left three violations (end of line,
spacing and a short to VSS) on the net into ``waddr_in[2]`` of
``g_bank[0]``, whose pin lies in line with the SRAM's own VSS strap on M4. No
baseline layout was therefore signed off, and the "before" figures below come
from the same layouts timed with the release 1.4 constraints.

Both levels were built at 2 threads with the margin. The lane ran into the
same three violations on the same pin. To reach timing, the detailed routing
and the power recovery were run with their violation stop taken out and the
first seed alone. That local change was never committed, and the lane's
layout is not DRC clean. Synthesis against the committed constraints at 2
threads gave a lane netlist whose global placement failed the flow's scan
check (18 clock-gate test enables driven from ``rebuffer`` inverters instead
of ``scan_en``). The lane was therefore laid out from the baseline's own
netlist, which placed cleanly. The top was synthesized and laid out from its
committed sources.

Sign-off was run with ``signoff run ... --only timing -j 2`` into
``build/signoff/sram_lane`` and ``build/signoff/sram_top``. The before and
after figures at the SRAM pins come from an OpenROAD session on sign-off's own
database, parasitics and libraries of the final run, once with the release 1.4
constraints and once with the committed ones. At the top, the lanes' views
carry the margin in both sessions, so only the deskew SRAMs change there.

=====================================  =========  =========  ========  ===============================================
Worst slack at the SRAM pins (ps)      Before     After      Moved     Pin, after
=====================================  =========  =========  ========  ===============================================
lane, SS setup from ``rdata_out``      +307.7     +185.6     -122.1    ``g_bank[0]`` ``rdata_out[41]``
lane, SS setup at write inputs         +232.2     +206.7     -25.5     ``g_bank[3]`` ``wdata_in[24]``
lane, SS setup at read inputs          +431.9     +406.4     -25.5     ``g_bank[2]`` ``ren_in``
lane, FF hold at write inputs          +24.0      +13.0      -11.0     ``g_bank[0]`` ``wdata_in[32]``
lane, FF hold at read inputs           +21.7      +10.7      -11.0     ``g_bank[3]`` ``raddr_in[5]``
lane, FF hold from ``rdata_out``       +202.2     +149.9     -52.3     ``g_bank[2]`` ``rdata_out[0]``
top, SS setup from ``rdata_out``       +413.6     +281.0     -132.6    ``u_deskew3`` ``rdata_out[40]``
top, SS setup at write inputs          +473.9     +448.4     -25.5     ``u_deskew3`` ``waddr_in[6]``
top, SS setup at read inputs           +163.6     +138.1     -25.5     ``u_deskew0`` ``raddr_in[6]``
top, FF hold at write inputs           +12.8      +1.8       -11.0     ``u_deskew2`` ``wen_in``
top, FF hold at read inputs            +27.6      +16.6      -11.0     ``u_deskew1`` ``raddr_in[1]``
top, FF hold from ``rdata_out``        +128.9     +76.5      -52.4     ``u_deskew0`` ``rdata_out[22]``
=====================================  =========  =========  ========  ===============================================

The margin moved only paths that touch an SRAM. Reads lost 113 ps at FF
(218 x 0.52) and more at SS, where the worst read path is another one. Every
input lost 25.5 ps of setup and 11.0 ps of hold, and the read's early edge
took 52 ps from the hold of the registers that it feeds. None of these became
a level's worst path.

The first top with the committed margin missed hold at FF:

.. code-block:: text

   fail hold/func/FF: -0.001592 ns (at least 0), u_deskew2.beat_data[34]$_DFF_P_/QN to
   u_deskew2.u_sram.u_macro/wdata_in[34]; 3 of 3480 endpoints miss, by 0.00368 ns in all

The flow had left these ends at +11.2 ps on global routes, and detailed
routing took 12 ps from them. The top's hold margin on global routes was raised
from 11 to 14 ps, and the top was built again from its floorplan. Its hold
then passed at every corner.

=========================  ==========================  ======================  ======================
Level, sign-off timing     Release 1.4                 First try, 2 threads    Committed, 2 threads
=========================  ==========================  ======================  ======================
lane setup, SS             +44.6                       +44.1                   +44.5
lane hold, FF              +5.5 (SRAM write enable)    +6.7                    +9.3
top setup, SS              +91.2                       +93.4                   +61.1
top hold                   +6.3                        +4.0                    +0.4 (SS)
=========================  ==========================  ======================  ======================

All figures are in ps and are estimates, since they rest on the typical-only
SRAM view. In the committed runs the lane's worst setup path runs from
``u_chien_forney.omega_term[8][0]`` to ``omega_sum[1][3]`` and its worst hold
lies in the key-equation array (``theta_bank``). The top's worst hold is
``u_cfg_bridge.lane_enable[1]`` to ``mirror_lane_control[1]`` at SS, and its
worst at an SRAM pin is the +1.8 ps above. Slack, corners, clocks, constrained,
exceptions, sdc and parasitics pass at both levels. The sdc check accepts
every factor.

Open
----

- Top setup at SS is +61.1 ps against the +80 ps that the release keeps. The
  path is no SRAM path: ``u_axi_regs.write_strobe[0]`` on ``cfg_clk`` to
  ``u_cfg_bridge.lane_enable[2]`` on ``core_clk``, with three hold delay cells
  (258 ps) in it. It launches at 444 ps of ``cfg_clk`` insertion and captures
  at 371 ps on an early ``core_clk`` leaf. This run's top tree placed the
  ``core_clk`` mean at 428 ps (384 ps in the first try, which gave +93.4 ps),
  so the hold repair between the two clocks spent the setup.
- The lane's layout keeps the baseline's three routing violations at
  ``g_bank[0]`` ``waddr_in[2]``. They are unrelated to the margin.
- The lane's electrical check fails ``port_buffers``, because ``core_rst_n``
  meets the reset synchronizers without a buffer. The baseline's netlist shows
  the same after its own global placement (``buffer_ports`` buffers 70 inputs
  and leaves ``core_rst_n`` out). The first try, on a netlist synthesized at 2
  threads, had the buffer and passed.
- Synthesis against the committed constraints was not carried to a placed
  lane, and nothing was built at 8 threads.
- The slowest SRAM input in the lane ramps at 226 ps at SS, beyond the 160 ps
  of the lookup points. Up to 320 ps the kit's cells ask for 1.67 on setup and
  1.39 on hold, 3 ps and 3.5 ps more than committed. The lane's SRAM inputs
  keep +206.7 ps of setup at SS. The inputs with the least hold ramp at about
  54 ps, where the committed hold covers the spread, but only the worst paths
  were read.
- The margin assumes logic-flavor devices in the macro. The kit's SRAM-flavor
  cells spread about 5% more on the read and up to 9 ps more on setup.
- Only sign-off's timing group ran. DRC, LVS, power, drop and the rest were
  not run on these layouts.
