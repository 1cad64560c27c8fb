/^    - u_part[0-9] tpg_partition /d
s/^COMPONENTS 4 ;$/COMPONENTS 0 ;/
