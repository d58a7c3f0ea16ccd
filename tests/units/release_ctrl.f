rtl/clock_gate.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models/fakeregfile_128x64.sv
rtl/sram_2p_128x64.sv
rtl/deskew_buffer.sv
rtl/sysref_align.sv
rtl/release_ctrl.sv
rtl/output_pipe.sv
tests/units/release_ctrl_tb.sv
