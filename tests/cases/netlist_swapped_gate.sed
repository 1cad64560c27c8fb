# Turns the first two-input NAND of a synthesized netlist into a NOR, which the equivalence check must catch
0,/sg13g2_nand2_1 /s/sg13g2_nand2_1 /sg13g2_nor2_1 /
