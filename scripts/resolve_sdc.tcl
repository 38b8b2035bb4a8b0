# Hand-off copy of a committed SDC, with the mean clock arrival resolved to its
# reference register on the layout loaded in this session

proc write_resolved_sdc {source target} {
  set input [open $source]
  set lines [split [string trimright [read $input] \n] \n]
  close $input

  set output [open $target w]
  puts $output [lindex $lines 0]
  puts $output "# Written by make handoff from $source on the final layout. Every clock is\n# propagated, and the port budgets of each clock count from the register named\n# below, whose arrival is nearest the clock's mean at [join $::env(CORNERS) {, }]."
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
      puts $output "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
      set words [at_mean_arrival $clock]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "no reference register for $clock: $words"
      }
      set pin [get_full_name [lindex $words 3]]
      puts $output "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } elseif {[regexp {mean_clock_arrival|at_mean_arrival|/signoff/} $line]} {
      error "$source: no resolution for the line '$line'"
    } else {
      puts $output $line
    }
  }
  close $output
}
