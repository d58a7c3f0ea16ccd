Extraction against sign-off
===========================

The flow's extraction now gives the same parasitics as sign-off's, so the
flow's slacks of the routed levels predict sign-off's. Until commit
``55aed4d`` the routed layouts were extracted by the router's own extractor,
and the level timing of ``make skew-report`` read slacks up to 13 ps from
sign-off's on the worst paths. Since then ``flow/extract.tcl`` runs OpenROAD's
extractor on the DEF that the final stage writes, as sign-off does, and
sign-off's five worst setup and hold paths of each level read within 0.9 ps
in the flow, apart from the timer differences listed under Residuals.

Cause
-----

Sign-off reads the DEF that it is given, sets each cut layer's resistance in
the database (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7,
6.3 for V8), chooses model 0 of ``rcx_patterns.rules`` with
``define_process_corner`` and runs OpenROAD's ``extract_parasitics`` with its
defaults. The flow ran the router's ``extract_parasitics`` with the same rules
file on its database. On the release layouts the two SPEF files hold the same
nets, but the router's gave the lane 9.3% more capacitance (32,559 fF against
29,777 fF, 14% more on the median net) and 1.9% less resistance, and the top
6.5% more capacitance and 1.3% less resistance. The router also keeps more of
the capacitance as ground: on short nets it lists no coupling at all. The
table below compares nets of the worst paths.

Nets of the worst paths, release layouts, router's extraction against
sign-off's (resistance in ohm with the number of resistors, capacitance in fF):

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Net (level, role)
     - Resistance
     - Ground C
     - Coupling C
     - Total C
     - Total C difference
   * - ``clknet_0_core_clk`` (lane, clock root)
     - 1339 (29) / 1343 (6)
     - 6.227 / 5.076
     - 1.831 / 2.982
     - 8.058 / 8.058
     - +0.0%
   * - ``clknet_3_4_0_core_clk`` (lane, capture branch, worst hold)
     - 2120 (54) / 2143 (37)
     - 7.159 / 5.907
     - 4.561 / 5.712
     - 11.719 / 11.618
     - +0.9%
   * - ``clknet_4_5__f_core_clk`` (lane, launch branch, worst hold and setup)
     - 2346 (67) / 2377 (48)
     - 7.490 / 5.668
     - 3.445 / 4.975
     - 10.935 / 10.643
     - +2.7%
   * - ``clknet_leaf_73_core_clk`` (lane, launch leaf, worst hold)
     - 1594 (54) / 1632 (55)
     - 2.586 / 2.045
     - 0.466 / 0.870
     - 3.051 / 2.915
     - +4.7%
   * - ``u_rs_decoder.u_symbol_buffer._341_`` (lane, SRAM read gate to ``rclk``)
     - 96 (3) / 98 (3)
     - 0.282 / 0.203
     - 0.000 / 0.066
     - 0.282 / 0.269
     - +4.9%
   * - ``u_rs_decoder.u_symbol_buffer._015_`` (lane, ``read_address[5]`` output)
     - 156 (5) / 159 (5)
     - 0.218 / 0.095
     - 0.000 / 0.092
     - 0.218 / 0.187
     - +16.8%
   * - ``net715`` (lane, to ``raddr_in[5]``, worst hold)
     - 2654 (70) / 2678 (41)
     - 6.747 / 5.901
     - 11.110 / 12.004
     - 17.857 / 17.905
     - -0.3%
   * - ``u_rs_decoder.u_chien_forney._02864_`` (lane, data, worst setup)
     - 668 (20) / 676 (14)
     - 2.072 / 1.215
     - 1.821 / 2.461
     - 3.893 / 3.676
     - +5.9%
   * - ``clknet_0_core_clk`` (top, clock root)
     - 1534 (34) / 1540 (8)
     - 11.925 / 11.637
     - 0.394 / 0.387
     - 12.320 / 12.024
     - +2.5%
   * - ``clknet_2_0__f_core_clk`` (top, branch, worst hold)
     - 2932 (71) / 2952 (26)
     - 16.989 / 16.372
     - 9.307 / 11.572
     - 26.296 / 27.944
     - -5.9%
   * - ``clknet_5_0_0_core_clk`` (top, branch, worst hold)
     - 3602 (84) / 3627 (36)
     - 24.385 / 24.645
     - 3.275 / 3.702
     - 27.659 / 28.347
     - -2.4%
   * - ``clknet_leaf_9_core_clk`` (top, launch leaf, worst hold)
     - 1479 (56) / 1517 (55)
     - 2.140 / 1.484
     - 0.213 / 0.505
     - 2.353 / 1.989
     - +18.3%
   * - ``skew_trim_deskew_gates_42036`` (top, deskew gate offset)
     - 58 (2) / 60 (3)
     - 0.039 / 0.018
     - 0.000 / 0.012
     - 0.039 / 0.029
     - +32.9%
   * - ``u_deskew3._107_`` (top, SRAM write gate to ``wclk``)
     - 100 (3) / 102 (3)
     - 0.310 / 0.228
     - 0.000 / 0.100
     - 0.310 / 0.328
     - -5.5%
   * - ``u_deskew3._055_`` (top, ``beat_data[15]`` output)
     - 171 (6) / 174 (6)
     - 0.285 / 0.200
     - 0.000 / 0.037
     - 0.285 / 0.237
     - +20.4%
   * - ``u_deskew3._161_`` (top, to ``wdata_in[15]``, worst hold)
     - 119 (4) / 121 (4)
     - 0.309 / 0.213
     - 0.000 / 0.027
     - 0.309 / 0.241
     - +28.6%

The router splits a wire into more resistors (29 against 6 on the lane's clock
root), with a total within 3% of sign-off's. Its capacitance is 5 to 30% off on
the short data and gate nets that decide hold at SRAM inputs, where it finds no
coupling, and within 6% on the clock branches above the leaves.

The other suspects were ruled out on the same layouts:

- Cut resistance. In the flow's sessions the kit's ``setRC.tcl`` runs after
  the Liberty files, whose resistance unit is the kilohm, so its via values
  already put 17.2 ohm on V1 in the database. The flow's SPEF matches a run
  of the router's extractor with the cuts set by hand to sign-off's values
  within 0.001% (10,447,117 ohm against 10,447,210 ohm in all). This is why
  giving the via layers the kit's resistance did not move the flow's figures.
- Process corner. With and without ``define_process_corner -ext_model_index
  0`` the router's SPEF is the same, and the rules file holds one model.
- Layout. The router's extraction of the final DEF read back equals that of
  the database, and OpenROAD's extraction of the final DEF is sign-off's SPEF
  byte for byte, apart from the date line.
- Timing set-up. The flow's level timing (``scripts/level_paths.tcl``) on
  sign-off's SPEF gave sign-off's slacks on its five worst paths of each
  level within 0.9 ps (lane setup at SS -0.9 ps, top hold at FF within
  0.02 ps), and OpenSTA with sign-off's libraries, layout and constraints on
  the flow's SPEF gave the flow's figures (lane hold at FF +9.07 ps in both).
- Sign-off's Liberty. Sign-off times with copies of the SEQ libraries whose
  ``ICG*`` cells have no ``when`` on the CLK to GCLK arcs, so that a gate
  with its enable tied still passes the clock. The flow and sign-off time the
  same endpoints (24,971 slack rows at the lane and 7,366 at the top, func at
  FF), and the worst lane hold path, which passes an ``ICGx5`` gate, read the
  same with either set.
- Corners. In the router, reading the SPEF once for both loaded corners or
  once for each gave the same final report (top hold at FF +5.4 ps in both, on
  the build of ``55aed4d``). The final report now reads it for each corner,
  which OpenROAD needs.

Fix
---

``flow/extract.tcl`` is an OpenROAD session that reads the level's LEF files
and a DEF (``flow/read_def.tcl``, shared with ``scripts/check_floorplan.tcl``),
sets the cuts from the kit's ``setRC.tcl`` in ohms, chooses the single model
of the rules and writes the SPEF. It runs on ``5_2_route.def`` (written by
``flow/write_def.tcl``) for the offset trim and on ``6_final.def`` for the
final report, the timing views and the hand-off. ``flow/final.tcl`` now only
writes the final layout, and ``flow/final_report.tcl`` reads the SPEF for each
corner before the constraints, as the port budgets need. The export of the
checks (``scripts/export_layout.tcl``) writes the DEF of each level and
extracts it the same way. The extractor is ``EXTRACTOR`` in ``flow/flow.mk``
(``openroad``, one thread), and its version is among the settings of the
extracting stages. A ``setRC.tcl`` without
via lines stops the extraction (``Error: extract.tcl, 11 no via resistance in
/tmp/plat/setRC.tcl``, exit 1, tried on a scratch copy of the platform).

The top's views of the lane are written from the new SPEF, so the top was
synthesized and laid out again, and its netlist and layout differ from the
release's. With the new margins (below) the lane's layout came out as in the
release.

Agreement
---------

Each table lists sign-off's five worst endpoints of each check, with the
flow's slack at the same endpoint, and then those of the flow's five worst
that sign-off does not rank there. Hold is the same in ``func`` and ``shift``
at both levels. Sign-off's figures come from ``signoff run signoff/LEVEL.toml
--only slack``, the flow's from the level timing of ``scripts/level_paths.tcl``
(one corner a session, the top with the lane's Liberty view of that corner),
on the same layouts. All slacks are in ps.

Before, on the release layouts (the builds in the working folder of commit
``916d9f3``, identical to release 1.0), with the router's extraction. Lane:

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Check
     - Endpoint
     - Flow
     - Sign-off
     - Difference
   * - setup, SS, ``func``
     - ``u_rs_decoder.u_chien_forney.omega_sum[2][5]/D``
     - +67.1
     - +79.1
     - -12.0
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[3][3]/D``
     - +73.7
     - +82.2
     - -8.5
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[3][7]/D``
     - +74.0
     - +85.0
     - -11.0
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[1][1]/D``
     - +76.7
     - +85.1
     - -8.4
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[1][3]/D``
     - +73.6
     - +86.3
     - -12.7
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[2][0]/D`` (flow's five only)
     - +70.6
     - +87.3
     - -16.8
   * - setup, SS, ``shift``
     - ``u_gearbox.buffer[64]/D``
     - +269.7
     - +276.7
     - -7.0
   * - 
     - ``u_gearbox.buffer[30]/D``
     - +277.5
     - +283.9
     - -6.3
   * - 
     - ``u_gearbox.buffer[80]/D``
     - +283.8
     - +290.4
     - -6.6
   * - 
     - ``u_core_reset.release_stage[0]/RESETN``
     - +292.8
     - +294.7
     - -1.9
   * - 
     - ``u_core_reset.release_stage[1]/RESETN``
     - +292.8
     - +294.7
     - -1.9
   * - 
     - ``u_gearbox.buffer[19]/D`` (flow's five only)
     - +284.9
     - +295.7
     - -10.8
   * - 
     - ``u_gearbox.buffer[38]/D`` (flow's five only)
     - +289.4
     - +296.5
     - -7.2
   * - hold, SS
     - ``u_rs_decoder.u_corrector.entry_data[6][30]/SI``
     - +35.9
     - +35.7
     - +0.2
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][3]/SI``
     - +38.4
     - +38.0
     - +0.4
   * - 
     - ``u_rs_decoder.u_key_equation.lambda[82]/SI``
     - +38.7
     - +38.3
     - +0.3
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][0]/SI``
     - +39.4
     - +39.5
     - -0.2
   * - 
     - ``u_rs_decoder.u_syndrome.syndrome[244]/SI``
     - +41.4
     - +40.6
     - +0.8
   * - 
     - ``u_rs_decoder.u_syndrome.syndrome[6]/SI`` (flow's five only)
     - +40.9
     - +40.9
     - +0.0
   * - hold, FF
     - ``u_rs_decoder.u_symbol_buffer.g_bank[3].u_sram.u_macro/raddr_in[5]``
     - +9.1
     - +9.5
     - -0.5
   * - 
     - ``u_rs_decoder.u_symbol_buffer.g_bank[0].u_sram.u_macro/wdata_in[8]``
     - +11.1
     - +9.9
     - +1.2
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][3]/SI``
     - +11.4
     - +11.4
     - -0.0
   * - 
     - ``u_rs_decoder.u_symbol_buffer.g_bank[2].u_sram.u_macro/wdata_in[7]``
     - +15.0
     - +12.2
     - +2.9
   * - 
     - ``u_rs_decoder.u_syndrome.syndrome[81]/SI``
     - +13.1
     - +12.3
     - +0.8
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][4]/SI`` (flow's five only)
     - +12.2
     - +12.3
     - -0.1

Top:

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Check
     - Endpoint
     - Flow
     - Sign-off
     - Difference
   * - setup, SS, ``func``
     - ``u_deskew2.fill[7]/D``
     - +92.4
     - +98.2
     - -5.7
   * - 
     - ``u_deskew0.fill[7]/D``
     - +105.6
     - +108.5
     - -2.8
   * - 
     - ``u_release_ctrl.lane_out[1]/D``
     - +112.4
     - +116.6
     - -4.2
   * - 
     - ``u_release_ctrl.lane_running[1]/D``
     - +115.8
     - +120.1
     - -4.3
   * - 
     - ``u_deskew0.fill[6]/D``
     - +118.1
     - +120.7
     - -2.6
   * - 
     - ``u_cfg_bridge.bit_reverse[0]/D`` (flow's five only)
     - +106.7
     - +131.5
     - -24.8
   * - 
     - ``u_cfg_bridge.bit_reverse[2]/D`` (flow's five only)
     - +107.0
     - +131.5
     - -24.5
   * - 
     - ``u_cfg_bridge.bit_reverse[3]/D`` (flow's five only)
     - +109.9
     - +134.2
     - -24.3
   * - setup, SS, ``shift``
     - ``u_lane3/core_rst_n``
     - +179.7
     - +186.5
     - -6.8
   * - 
     - ``u_lane2/core_rst_n``
     - +227.4
     - +231.9
     - -4.5
   * - 
     - ``u_lane1/core_rst_n``
     - +303.5
     - +307.3
     - -3.8
   * - 
     - ``u_lane0/core_rst_n``
     - +346.7
     - +349.1
     - -2.4
   * - 
     - ``u_lane2/rx_rst_n``
     - +361.3
     - +432.2
     - -70.8
   * - hold, SS
     - ``u_axi_regs.read_register[2]/D``
     - +24.6
     - +26.4
     - -1.7
   * - 
     - ``u_axi_regs.write_data[9]/D``
     - +28.7
     - +27.3
     - +1.4
   * - 
     - ``u_axi_regs.write_data[15]/D``
     - +23.5
     - +27.5
     - -3.9
   * - 
     - ``u_axi_regs.write_data[10]/D``
     - +28.2
     - +29.7
     - -1.5
   * - 
     - ``u_axi_regs.read_register[4]/D``
     - +30.9
     - +31.0
     - -0.1
   * - 
     - ``u_axi_regs.write_data[3]/D`` (flow's five only)
     - +30.3
     - +31.9
     - -1.7
   * - hold, FF
     - ``u_deskew3.u_sram.u_macro/wdata_in[15]``
     - +5.3
     - +4.7
     - +0.6
   * - 
     - ``u_deskew3.u_sram.u_macro/wdata_in[5]``
     - +5.7
     - +4.8
     - +0.9
   * - 
     - ``u_deskew3.u_sram.u_macro/wdata_in[36]``
     - +5.3
     - +5.0
     - +0.3
   * - 
     - ``u_deskew3.u_sram.u_macro/wdata_in[21]``
     - +5.5
     - +5.2
     - +0.3
   * - 
     - ``u_deskew3.u_sram.u_macro/wdata_in[25]``
     - +6.1
     - +5.4
     - +0.7
   * - 
     - ``u_axi_regs.write_data[15]/D`` (flow's five only)
     - +4.5
     - +7.2
     - -2.7

After, on the build of commit ``d0ec7fe`` (OpenROAD's extraction, hold margins
of 7 ps at the lane and 11 ps at the top), whose lane layout is the release's.
Lane:

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Check
     - Endpoint
     - Flow
     - Sign-off
     - Difference
   * - setup, SS, ``func``
     - ``u_rs_decoder.u_chien_forney.omega_sum[2][5]/D``
     - +78.2
     - +79.1
     - -0.9
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[3][3]/D``
     - +81.8
     - +82.2
     - -0.4
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[3][7]/D``
     - +84.4
     - +85.0
     - -0.5
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[1][1]/D``
     - +84.6
     - +85.1
     - -0.5
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[1][3]/D``
     - +86.1
     - +86.3
     - -0.3
   * - 
     - ``u_rs_decoder.u_chien_forney.omega_sum[2][0]/D`` (flow's five only)
     - +78.2
     - +87.3
     - -9.1
   * - setup, SS, ``shift``
     - ``u_gearbox.buffer[64]/D``
     - +276.2
     - +276.7
     - -0.4
   * - 
     - ``u_gearbox.buffer[30]/D``
     - +283.2
     - +283.9
     - -0.7
   * - 
     - ``u_gearbox.buffer[80]/D``
     - +290.0
     - +290.4
     - -0.4
   * - 
     - ``u_core_reset.release_stage[0]/RESETN``
     - +294.7
     - +294.7
     - -0.0
   * - 
     - ``u_core_reset.release_stage[1]/RESETN``
     - +294.7
     - +294.7
     - -0.0
   * - 
     - ``u_gearbox.buffer[19]/D`` (flow's five only)
     - +290.1
     - +295.7
     - -5.6
   * - hold, SS
     - ``u_rs_decoder.u_corrector.entry_data[6][30]/SI``
     - +35.7
     - +35.7
     - +0.0
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][3]/SI``
     - +38.0
     - +38.0
     - -0.0
   * - 
     - ``u_rs_decoder.u_key_equation.lambda[82]/SI``
     - +38.3
     - +38.3
     - -0.0
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][0]/SI``
     - +39.5
     - +39.5
     - -0.0
   * - 
     - ``u_rs_decoder.u_syndrome.syndrome[244]/SI``
     - +40.6
     - +40.6
     - +0.0
   * - hold, FF
     - ``u_rs_decoder.u_symbol_buffer.g_bank[3].u_sram.u_macro/raddr_in[5]``
     - +9.5
     - +9.5
     - -0.0
   * - 
     - ``u_rs_decoder.u_symbol_buffer.g_bank[0].u_sram.u_macro/wdata_in[8]``
     - +9.9
     - +9.9
     - +0.0
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][3]/SI``
     - +11.4
     - +11.4
     - -0.0
   * - 
     - ``u_rs_decoder.u_symbol_buffer.g_bank[2].u_sram.u_macro/wdata_in[7]``
     - +13.0
     - +12.2
     - +0.8
   * - 
     - ``u_rs_decoder.u_syndrome.syndrome[81]/SI``
     - +12.4
     - +12.3
     - +0.1
   * - 
     - ``u_rs_decoder.u_key_equation.delta_bank[1][0][4]/SI`` (flow's five only)
     - +12.3
     - +12.3
     - -0.1

Top:

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Check
     - Endpoint
     - Flow
     - Sign-off
     - Difference
   * - setup, SS, ``func``
     - ``u_sysref_align.counter[15]/D``
     - +44.8
     - +44.9
     - -0.1
   * - 
     - ``u_sysref_align.release_point/D``
     - +52.6
     - +60.5
     - -7.9
   * - 
     - ``u_release_ctrl.accumulator[15]/D``
     - +80.9
     - +81.0
     - -0.1
   * - 
     - ``u_sysref_align.counter[14]/D``
     - +96.5
     - +96.5
     - -0.1
   * - 
     - ``u_sysref_align.offset_before[13]/D``
     - +110.1
     - +110.2
     - -0.1
   * - setup, SS, ``shift``
     - ``u_lane3/core_rst_n``
     - +168.7
     - +168.9
     - -0.1
   * - 
     - ``u_lane2/core_rst_n``
     - +222.2
     - +222.3
     - -0.0
   * - 
     - ``u_lane1/core_rst_n``
     - +293.1
     - +293.1
     - -0.0
   * - 
     - ``u_lane0/core_rst_n``
     - +338.6
     - +338.6
     - +0.0
   * - 
     - ``u_lane2/rx_rst_n``
     - +361.8
     - +432.0
     - -70.2
   * - hold, SS
     - ``u_axi_regs.write_data[10]/D``
     - +18.5
     - +19.0
     - -0.5
   * - 
     - ``u_axi_regs.write_data[8]/D``
     - +22.5
     - +23.2
     - -0.7
   * - 
     - ``u_axi_regs.write_data[6]/D``
     - +24.3
     - +24.9
     - -0.6
   * - 
     - ``u_axi_regs.write_data[13]/D``
     - +25.4
     - +25.9
     - -0.6
   * - 
     - ``u_axi_regs.write_data[9]/D``
     - +25.8
     - +26.1
     - -0.3
   * - hold, FF
     - ``u_axi_regs.write_data[8]/D``
     - +4.2
     - +4.5
     - -0.3
   * - 
     - ``u_axi_regs.write_data[10]/D``
     - +4.8
     - +5.1
     - -0.3
   * - 
     - ``u_axi_regs.write_data[6]/D``
     - +5.7
     - +6.0
     - -0.3
   * - 
     - ``u_axi_regs.write_data[1]/D``
     - +8.7
     - +9.0
     - -0.3
   * - 
     - ``u_axi_regs.read_register[4]/D``
     - +8.9
     - +9.1
     - -0.2

Residuals
---------

The differences that remain come from the timers, not from the parasitics.
With sign-off's SPEF the flow reads the same within 1.5 ps, or more
pessimistically:

- Conditional arcs of complex gates. Where a cell has several arcs from one
  pin, each under its own ``when``, the router's timer takes a slower one
  than OpenSTA: 94.5 ps against 83.0 ps on an ``AO32x1`` A2 to Y arc in the
  lane, 64.1 ps against 58.5 ps on an ``OA331x1`` A1 to Y arc at the top.
  This puts ``omega_sum[2][0]`` of the lane (-9.1 ps) and
  ``u_sysref_align.release_point`` of the top (-7.9 ps) among the flow's five
  worst setup paths. Over all endpoints with less than 200 ps of slack, the
  flow reads up to 29 ps less than sign-off, and the few such ends examined
  were of this kind.
- The lane's reset pin at the top. In ``shift`` the top's path from
  ``rx_rst_n2`` to ``u_lane2/rx_rst_n`` ends under ``set_max_delay`` on a
  pin of the lane's model. Sign-off applies the model's check there (a
  library setup time of -67 ps on the rising edge) and reads +432.0 ps, the
  flow's timer none and reads +361.8 ps.

Hold margin on global routes
----------------------------

The margin must cover what an end loses between the global-route estimate on
which it is repaired and sign-off's figure on the routed layout, and the
flow's remaining difference from sign-off. Each level's routed database of
the global-route stage was routed globally again and timed on the estimate at
FF and SS with both corners loaded, as the stage times it, and each end's
hold slack there was set against sign-off's at the same end:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Build
     - Ends under 20 ps at FF on global routes
     - Largest loss to sign-off
     - 99th percentile
     - Flow against sign-off, five worst holds
     - Worst hold at sign-off
   * - lane, release layout
     - 1,229
     - 6.0 ps (SRAM ``wdata_in[12]``)
     - 2.3 ps
     - within 0.8 ps
     - +9.5 ps
   * - top, margin 10 ps (flow of ``55aed4d``)
     - 668
     - 5.8 ps (``u_axi_regs.write_data[3]``)
     - 3.9 ps
     - within 0.2 ps
     - +5.3 ps
   * - top, margin 7 ps (trial)
     - 669
     - 10.3 ps (``u_axi_regs.write_data[6]``)
     - 4.1 ps
     - within 0.1 ps
     - +4.7 ps
   * - top, margin 11 ps (``d0ec7fe``)
     - 665
     - 9.8 ps (``u_axi_regs.write_data[13]``)
     - 2.8 ps
     - within 0.3 ps
     - +4.5 ps

No end is under 20 ps of hold at SS on global routes. The lane's margin is
7 ps (6.0 ps lost plus 0.8 ps), up from 5 ps, and with it the lane's layout
came out the same as the release's. The top's margin is 11 ps (10.3 ps lost
plus 0.3 ps), up from 10 ps. The AXI inputs lose the most, because their hold
is spent on the derated ``cfg_clk`` insertion against a budget counted from
the mean arrival. The top's 669 hold buffers take 52.3 um2, 5.05% of its cell
area (641 and 4.83% in the release), and SLVT cells 2.2% of its cells
(``make check-hold-buffers check-slvt``, both passing).

Sign-off on the new build
-------------------------

``signoff run signoff/LEVEL.toml --only slack`` on the build of ``d0ec7fe``:

.. code-block:: text

   jrx_lane     PASS  slack  42 of 42 items passed
                figures: setup_slack_ns=0.079088 hold_slack_ns=0.009538
   gazelle_jrx  PASS  slack  45 of 45 items passed
                figures: setup_slack_ns=0.04488 hold_slack_ns=0.004522

The top's setup slack is 44.9 ps, against 98.2 ps on the release layout,
because the top was synthesized again on the lane's new views. Its worst
setup path, ``u_sysref_align.counter[15]``, was also the worst at 8d7e567
(+45.6 ps in the flow).

Failed or unchecked
-------------------

- A first ``--only slack`` run of the lane on the flow of ``55aed4d`` ended
  without a verdict after the ``func`` corners, with the ``shift`` FF and TT
  sessions left empty. A kill signal sent at that time to every process whose
  command line named a sign-off run of the lane, meant for another run on the
  machine, ended it. The rerun on the build of ``d0ec7fe`` passed.
- No whole sign-off was run. ``make skew-report`` was run on the build of
  ``d0ec7fe`` into a scratch fragment and a scratch copy of
  ``runs/worst_paths.rst`` and passed, but not into ``doc/`` or the generated
  part of the record, whose figures are those of 8d7e567. It measured the
  deskew gate offset at 107.7 ps and each lane's at 62.5 ps, where the
  specification's schedule table cites 106.4 ps and 63.2 ps.
- The builds named "flow of ``55aed4d``" and "trial" were made from the
  working tree before its comments and a shared LEF reader were tidied into
  the commits. The build of ``d0ec7fe`` was made from the commit itself.
- The hold margins rest on one build of the lane and three of the top. The
  AXI inputs lost 5.8 ps in one build and 10.3 ps in another, so their loss
  varies with the layout by more than the flow's remaining difference.
- The timer differences under Residuals are left as they are.
