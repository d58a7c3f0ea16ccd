# gazelle_jrx mutant 6: '!write_full' stuck at 1 in the write enable of memory
s/^    if (wr_rst_n && !write_full) begin$/    if (wr_rst_n \&\& 1'b1) begin/
