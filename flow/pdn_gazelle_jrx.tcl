# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# M8 and M9 carry only power, at 0.4 ohm a square: a pair of straps every 10 um spreads each bump's current over
# the east strip, whose logic and SRAMs draw most of the top's own power. The straps are at the kit's largest width,
# with their centres where the 1.6 um straps of earlier releases had them, so the bumps stand over the same straps.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 10.0 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 10.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these straps break the cut spacing rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes joined at their M5 straps
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}

# deskew SRAM supply pins on M4
# The core's M5 straps cross an SRAM only once or twice, and its 3 mW then dropped 11 mV between the M6 straps and
# its pins. The SRAM gets M5 straps of its own at a fifth of the core's pitch, clear of the pin column on its west edge.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_x] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $sram_strap_offset
# The core's M7 straps pass west of the SRAM, so its current ran up to 8 um east along the thin M6 straps to its own
# M5 straps, about 6 mV on each rail. Two M7 pairs of its own over those M5 straps take it down from M8 instead.
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.128 -pitch 2.16 -offset $sram_strap_offset \
  -number_of_straps 2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
