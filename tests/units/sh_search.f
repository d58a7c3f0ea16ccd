tests/units/lane_source_pkg.sv
rtl/sh_search.sv
tests/units/sh_search_tb.sv
