rtl/jrx_pkg.sv
tests/units/rs_bench_pkg.sv
rtl/rs_key_equation.sv
tests/units/rs_key_equation_tb.sv
