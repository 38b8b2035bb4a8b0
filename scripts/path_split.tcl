# One setup path at one corner, in full with its clocks, and the parts that it
# loses or gains between the top alone and flat timing
source scripts/read_design.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports
set from [get_ports $::env(PATH_FROM)]
set to [get_pins -of_objects [get_cells $::env(PATH_TO)] -filter "direction == input && name == D"]
if {![llength $from] || [llength $to] != 1} {
  error "no path from $::env(PATH_FROM) to the D pin of $::env(PATH_TO)"
}
report_checks -path_delay max -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/path.rpt

set path [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]
if {$path eq ""} {
  error "the path is not timed"
}
set summary [open $reports/summary.tsv w]
puts $summary "slack_ps\t[format %.1f [get_property $path slack]]"
puts $summary "arrival_ps\t[format %.1f [get_property $path arrival]]"
puts $summary "required_ps\t[format %.1f [get_property $path required]]"

# The port's input delay counts from a register's clock pin
set reference [at_mean_arrival core_clk]
set reference_pin [lindex $reference end]
puts $summary "reference_pin\t[get_full_name $reference_pin]"
puts $summary "mean_midpoint_ps\t[format %.1f [mean_clock_arrival core_clk]]"
close $summary
