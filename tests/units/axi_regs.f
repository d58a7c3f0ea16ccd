rtl/reset_sync.sv
rtl/axi_regs.sv
rtl/cfg_bridge.sv
tests/units/axi_regs_tb.sv
