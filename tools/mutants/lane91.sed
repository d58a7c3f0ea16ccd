# jrx_lane mutant 91: the next value of active stuck at 1 out of reset
/^  \/\/ codeword tracking$/,/^  end$/s/^    end$/      active <= 1'b1;\n    end/
