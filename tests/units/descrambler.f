rtl/descrambler.sv
tests/units/descrambler_tb.sv
