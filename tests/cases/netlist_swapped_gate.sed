# Swapped gates
# Every two-input NAND becomes a NOR, so the equivalence check must refuse the netlist.
s/sky130_fd_sc_hd__nand2_1 /sky130_fd_sc_hd__nor2_1 /
