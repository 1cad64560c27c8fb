# A layout database, or a DEF with its LEF views
if {[string match *.def $::env(DATABASE)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
