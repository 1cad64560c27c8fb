# Renames the flop of cfg_read_q, which then matches no register of the RTL
s/ \(\\\?\)cfg_read_q\(\$_[A-Z0-9_]* \)/ \1cfg_read_held\2/
