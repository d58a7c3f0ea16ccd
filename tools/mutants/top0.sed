# gazelle_jrx mutant 0 of release 1.6's draw: bit 0 of expected_end stuck at 1 in position 32's comparison
s/^\(      after_expected\[position\] = position > int'(\)expected_end);$/\1position == 32 ? {expected_end[5:1], 1'b1} : expected_end);/
