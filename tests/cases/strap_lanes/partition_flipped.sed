/^    - u_part2 tpg_partition /s/ N ;$/ FS ;/
