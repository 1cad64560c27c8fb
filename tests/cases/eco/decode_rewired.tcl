# A copy of release 1.3's routed partition with the offset decode's OR2
# (net _01043_) fed cfg_addr_q[7] in place of its B input, for the mask
# stage to refuse. Reads SOURCE_DB and writes BAD_DB.
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set net [$block findNet _01043_]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
set pin [$gate findITerm B]
$pin disconnect
$pin connect [$block findNet {cfg_addr_q\[7\]}]
puts "rewired [$gate getName] B to cfg_addr_q\[7\]"
write_db $::env(BAD_DB)
