# jrx_lane mutant 103: primed stuck at 1
s/^  assign output_group = start ? primed && !first : running;$/  assign output_group = start ? 1'b1 \&\& !first : running;/
