tests/units/lane_source_pkg.sv
rtl/gearbox.sv
rtl/sh_search.sv
rtl/boundary_shifter.sv
tests/units/boundary_shifter_tb.sv
