# cells
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
set port_buffer BUFx2_ASAP7_75t_R

# tracks and pins
set pin_pitch 0.048
set pin_layer_horizontal M4
set pin_layer_vertical M5

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# scan
set scan_enable_port scan_en
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_skip_pattern {*.hold_stage*}
set scan_sync_pattern {*.first_stage*}
set scan_band 10.0
# transparent while its clock is low
set scan_lockup_latch DLLx1_ASAP7_75t_R
set clock_gate_pattern ICG*
set clock_gate_test_pin SE

# clock tree
# Clock wires are estimated on M5, where the tree is routed, instead of at the platform's default resistance.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R
# offset trim after global routing, slowest first
set trim_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# An SRAM clock pin loads its gate with 25 fF, which the wrapper's ICGx1 drives with a slew of 160 ps.
set sram_gate_cell ICGx5_ASAP7_75t_SL

# hold repair stays under the specification's share of cell area
set hold_buffer_percent 10

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# routing
set route_time_limit 300
