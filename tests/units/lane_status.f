rtl/lane_status.sv
tests/units/lane_status_tb.sv
