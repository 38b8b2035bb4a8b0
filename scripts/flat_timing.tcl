# Flat timing of the top and its partitions, one mode and corner a session
source scripts/read_design.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports
set summary [open $reports/summary.tsv w]
set misses {}

proc figure {name value} {
  puts $::summary "$name\t$value"
}

figure mode $::env(MODE)
figure corner $::env(CORNER)
figure parasitics_files $parasitics_read
figure unannotated_drivers $unannotated
figure partly_annotated_drivers $partly_annotated
if {$parasitics_read != [llength $::env(PARASITICS)] / 2 || $unannotated > 0} {
  lappend misses "parasitics incomplete ($parasitics_read files, $unannotated drivers without)"
}

# Whole design
foreach side {max min} check {setup hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  figure ${check}_wns_ps [format %.1f $wns]
  figure ${check}_tns_ps [format %.1f $tns]
  if {$wns < 0} {
    lappend misses "$check WNS [format %.1f $wns] ps"
  }
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
  figure ${check}_failing_endpoints $failing
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/hold_paths.rpt

# Boundary paths: a register on one side of a partition pin, a register on the other
set partitions [get_cells -filter "ref_name == psb_partition" *]
if {![llength $partitions]} {
  lappend misses "no partition instance in the netlist"
}
file delete $reports/boundary_paths.rpt
foreach partition $partitions {
  set name [get_full_name $partition]
  set pins {}
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] ne "$name/core_clk"} {
      lappend pins $pin
    }
  }
  foreach side {max min} check {setup hold} {
    set counts {in 0 out 0}
    set worst {in {} out {}}
    foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      if {[$start is_top_level_port] || [$finish is_top_level_port]} {
        continue
      }
      set start_inside [string match $name/* [get_full_name $start]]
      set finish_inside [string match $name/* [get_full_name $finish]]
      if {$start_inside == $finish_inside} {
        continue
      }
      set direction [expr {$finish_inside ? "in" : "out"}]
      set slack [get_property $end slack]
      dict incr counts $direction
      if {[dict get $worst $direction] eq "" || $slack < [dict get $worst $direction]} {
        dict set worst $direction $slack
      }
    }
    foreach direction {in out} {
      figure boundary_${check}_${direction}_paths:$name [dict get $counts $direction]
      set slack [dict get $worst $direction]
      figure boundary_${check}_${direction}_wns_ps:$name [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
    }
    if {$::env(MODE) eq "func" && ([dict get $counts in] == 0 || [dict get $counts out] == 0)} {
      lappend misses "$check: no boundary path timed in both directions at $name"
    }
    report_checks -through $pins -path_delay $side -group_path_count 1 -format full_clock_expanded \
      -digits 1 >> $reports/boundary_paths.rpt
  }
}

# APB crossing: the words and handshakes bounded by one core period each way
file delete $reports/crossing_paths.rpt
foreach {from to} {apb_clk core_clk core_clk apb_clk} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  figure crossing_${from}_${to}_paths [llength $ends]
  figure crossing_${from}_${to}_wns_ps [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  if {$::env(MODE) eq "func" && ![llength $ends]} {
    lappend misses "no path timed from $from to $to"
  }
  if {$worst ne "" && $worst < 0} {
    lappend misses "$from to $to WNS [format %.1f $worst] ps"
  }
  report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 3 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> $reports/crossing_paths.rpt
}

# Tool's own reports, where the make include names a hook
if {[info exists ::env(FLAT_TIMING_HOOK)] && $::env(FLAT_TIMING_HOOK) ne ""} {
  source $::env(FLAT_TIMING_HOOK)
}

figure misses [llength $misses]
foreach miss $misses {
  figure miss $miss
}
figure verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
close $summary
