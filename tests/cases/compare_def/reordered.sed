/^    - u_inv /{
h
d
}
/^    - u_nand /G
