rtl/jrx_pkg.sv
tests/units/rs_bench_pkg.sv
rtl/rs_syndrome.sv
tests/units/rs_syndrome_tb.sv
