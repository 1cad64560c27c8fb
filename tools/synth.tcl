# gatesyn script for one level; words come from tools.mk as name-value pairs
array set option $argv
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# libraries: standard cells first, since the first sets the units, macros last
foreach liberty $option(liberty) {
    read_liberty $liberty
}
foreach lef $option(lef) {
    read_lef $lef
}

# approved cell list
set removed {}
set patterns [open $option(dont_use)]
foreach line [split [read $patterns] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend removed $line
    }
}
close $patterns
set_dont_use $removed

# registers stay as written, so that sign-off's register-by-register check of the RTL can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_options [list -top $option(top) -library_dir $option(rtl)]
foreach parameter $option(parameters) {
    lappend read_options -parameter $parameter
}
foreach box $option(blackboxes) {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options $option(rtl)/$option(top).v

read_sdc -read_dir /opt/signoff $option(sdc)

# A seed other than 0 draws the cells in another order. Only the seed spread
# of the area record uses it; every build takes the default.
set seed [expr {[info exists option(seed)] ? $option(seed) : 0}]
synthesize -stages $out/stages -seed $seed

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 20 > $out/paths.txt
report_checks -group_path_count 200 -format end > $out/endpoints.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt

write_netlist $out/synth.v
write_reference -findings $out/reference.findings $out/reference.v
