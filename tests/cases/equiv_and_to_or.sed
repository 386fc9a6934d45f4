# Gate changed in the netlist

# Turn the first two-input AND into an OR, which the equivalence checker must refuse
0,/AND2x2_ASAP7_75t_L /s//OR2x2_ASAP7_75t_L /
