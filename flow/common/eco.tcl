# Procedures of the ECO stage on a routed database

# Hold cells on the setup paths that fall short of the target are stepped down
# to the next smaller hold cell, down to the smallest, as long as every hold
# path through the cell keeps its margin. Hold repair pads in steps
# of a whole cell, and one cell often serves several endpoints, so some paths
# carry more hold delay than their worst endpoint needs; at the slow corner that
# delay costs about 2.7 times what it buys at the fast one. Each change is
# written to the log with the path's slacks before and after.
proc trim_hold_cells {setup_target hold_margin hold_cells log} {
  set out [open $log w]
  puts $out [format "%-14s %-40s %-20s %-20s %9s %9s %9s %9s" instance endpoint from to \
    setup_before setup_after hold_before hold_after]
  set changes 0
  set ends [find_timing_paths -path_delay max -slack_max $setup_target \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    # The endpoint is a pin or an output port; both give their slack
    set end_object [get_property $end endpoint]
    set endpoint [get_full_name $end_object]
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set step [lsearch -exact $hold_cells $master]
      if {$step < 0 || ![string match hold* $name] || [get_property $pin direction] ne "output"} {
        continue
      }
      while {$step > 0} {
        set setup_before [get_property $end_object slack_max]
        if {$setup_before >= $setup_target} {
          break
        }
        set hold_before [get_property $pin slack_min]
        set smaller [lindex $hold_cells [expr {$step - 1}]]
        replace_cell $cell $smaller
        set hold_after [get_property [get_pins $name/Y] slack_min]
        if {$hold_after < $hold_margin} {
          replace_cell $cell $master
          break
        }
        puts $out [format "%-14s %-40s %-20s %-20s %9.1f %9.1f %9.1f %9.1f" $name $endpoint $master $smaller \
          $setup_before [get_property $end_object slack_max] $hold_before $hold_after]
        set master $smaller
        incr step -1
        incr changes
      }
    }
  }
  puts $out "changes $changes"
  close $out
  return $changes
}

# Instances that moved or changed master since a snapshot, and the nets on their pins
proc snapshot_instances {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# Cells changed or added since the snapshot are legalised with the rest locked,
# and the nets on their pins are routed again
proc place_and_route_changes {before route_layers drc_report} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $changed] cells changed or added, [dict size $nets] nets routed again"

  global_route -end_incremental
  detailed_route {*}$route_layers -output_drc $drc_report
  set violations [detailed_route_num_drvs]
  puts "Router violations: $violations"
  if {$violations} {
    error "$violations router violations left"
  }
}
