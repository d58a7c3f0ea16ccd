rtl/jrx_pkg.sv
tests/units/rs_bench_pkg.sv
rtl/rs_corrector.sv
tests/units/rs_corrector_tb.sv
