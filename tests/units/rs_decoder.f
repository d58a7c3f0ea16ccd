rtl/jrx_pkg.sv
tests/units/rs_bench_pkg.sv
models/fakeregfile_128x64.sv
rtl/sram_2p_128x64.sv
rtl/clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/symbol_buffer.sv
rtl/rs_syndrome.sv
rtl/rs_key_equation.sv
rtl/rs_chien_forney.sv
rtl/rs_corrector.sv
rtl/rs_decoder.sv
tests/units/rs_decoder_tb.sv
