rtl/jrx_pkg.sv
tests/units/rs_bench_pkg.sv
rtl/rs_chien_forney.sv
tests/units/rs_chien_forney_tb.sv
