rtl/jrx_pkg.sv
models/fakeregfile_128x64.sv
rtl/sram_2p_128x64.sv
rtl/clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/symbol_buffer.sv
tests/units/symbol_buffer_tb.sv
