rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/elastic_fifo.sv
tests/units/elastic_fifo_tb.sv
