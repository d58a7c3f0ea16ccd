models/fakeregfile_128x64.sv
rtl/sram_2p_128x64.sv
tests/units/sram_2p_128x64_tb.sv
