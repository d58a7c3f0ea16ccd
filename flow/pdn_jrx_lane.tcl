# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins on M4
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_y] \
  -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
