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
