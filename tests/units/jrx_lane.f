rtl/jrx_pkg.sv
tests/units/lane_source_pkg.sv
models/fakeregfile_128x64.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_2p_128x64.sv
rtl/rx_capture.sv
rtl/elastic_fifo.sv
rtl/gearbox.sv
rtl/sh_search.sv
rtl/boundary_shifter.sv
rtl/rs_syndrome.sv
rtl/symbol_buffer.sv
rtl/rs_key_equation.sv
rtl/rs_chien_forney.sv
rtl/rs_corrector.sv
rtl/rs_decoder.sv
rtl/descrambler.sv
rtl/lane_status.sv
rtl/jrx_lane.sv
tests/units/jrx_lane_tb.sv
