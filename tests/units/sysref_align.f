rtl/sysref_align.sv
tests/units/sysref_align_tb.sv
