tests/units/lane_source_pkg.sv
rtl/gearbox.sv
tests/units/gearbox_tb.sv
