# gazelle_jrx mutant 19: pin ENA of g_bank[2].u_write_gate.u_cell stuck at 1
s/^\(      \.enable      (\)\(write_select\[bank\]\)),$/\1bank == 2 || \2),/
