# the first AND2 of the netlist becomes an OR2
0,/^  sg13g2_and2_1 /s//  sg13g2_or2_1 /
