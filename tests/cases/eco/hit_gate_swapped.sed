# Turns the first two-input NAND that the hit counter ECO inserted into a NOR, which the equivalence check must catch
0,/sg13g2_nand2_1 eco_hit_/s/sg13g2_nand2_1 eco_hit_/sg13g2_nor2_1 eco_hit_/
