# Hand-off constraints, as the timer holds them after the project's own

proc write_handoff_sdc {source out corner} {
  set written $out.written
  write_sdc -digits 6 $written
  set file [open $written]
  set text [read $file]
  close $file
  file delete $written

  # The driving cell's -library names this corner's cell library, which a
  # session of another corner lacks. Without it the cell is found in
  # whichever library is loaded.
  regsub -all { -library \S+} $text {} text

  set file [open $source]
  set project [read $file]
  close $file
  if {[string match *at_mean_arrival* $project] && ![string match *-reference_pin* $text]} {
    error "$source budgets ports at the mean clock arrival, but no reference register was written"
  }

  set header "# [file tail $source] on the final layout at $corner, written by the timer.\n"
  append header "# Each port budget at the mean clock arrival refers to the register that\n"
  append header "# the project's constraints picked at this corner.\n"
  set file [open $out w]
  puts -nonewline $file $header$text
  close $file
}
