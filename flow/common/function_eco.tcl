# Procedures of a functional ECO on a routed database
#
# The patch script written by scripts/eco_patch.py calls eco_add_cell,
# eco_connect, eco_reconnect and eco_drive_port. A source is one of
#   new CELL PIN      output of a cell that the patch adds
#   pin CELL PIN      output of a cell of the released database
#   port NAME         input port, taken after its port buffer
#   tie MASTER        a new tie cell
# Every net that loses or gains a pin is kept in ::eco_touched_nets, so that
# its wires are routed again.

set ::eco_added {}
set ::eco_removed {}
set ::eco_touched_nets [dict create]
set ::eco_reconnected {}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_touched_nets [$net getName] $net
  }
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name is not in the database"
  }
  return $inst
}

proc eco_find_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: cell $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_add_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [eco_block] $master $name]
  if {$inst eq "NULL"} {
    error "ECO: cell $name could not be created"
  }
  lappend ::eco_added $name
  return $inst
}

# Net of an output pin, created when the pin has none
proc eco_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set name "eco_net_[string map {. _ [ _ ] _ $ _} [$inst getName]]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create [eco_block] $name]
    $iterm connect $net
  }
  eco_touch $net
  return $net
}

proc eco_source_net {source} {
  set kind [lindex $source 0]
  switch -- $kind {
    new -
    pin {
      return [eco_output_net [eco_find_iterm [lindex $source 1] [lindex $source 2]]]
    }
    port {
      set bterm [[eco_block] findBTerm [lindex $source 1]]
      if {$bterm eq "NULL"} {
        error "ECO: no port [lindex $source 1]"
      }
      set net [$bterm getNet]
      # Loads of an input port hang on its port buffer
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
      eco_touch $net
      return $net
    }
    tie {
      set name "eco_tie_[llength $::eco_added]"
      set inst [eco_add_cell $name [lindex $source 1]]
      set pin [expr {[string match TIEHI* [lindex $source 1]] ? "H" : "L"}]
      return [eco_output_net [$inst findITerm $pin]]
    }
  }
  error "ECO: unknown source $source"
}

proc eco_connect {inst_name pin source} {
  set iterm [eco_find_iterm $inst_name $pin]
  if {[$iterm isOutputSignal]} {
    eco_output_net $iterm
    return
  }
  set net [eco_source_net $source]
  $iterm connect $net
  eco_touch $net
}

# A changed endpoint leaves its old driver for the patched cone
proc eco_reconnect {inst_name pin source} {
  set iterm [eco_find_iterm $inst_name $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  set net [eco_source_net $source]
  $iterm connect $net
  eco_touch $net
  lappend ::eco_reconnected "$inst_name/$pin"
}

# A changed output port: its port buffer takes the patched cone
proc eco_drive_port {port source} {
  set bterm [[eco_block] findBTerm $port]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "ECO: output port $port has no port buffer"
  }
  eco_reconnect [[$driver getInst] getName] A $source
}

# Gates that lost every load are removed, back through their inputs. Only cells
# behind a net that the patch touched are looked at, so nothing else of the
# released database can go.
proc eco_sweep {} {
  set work [dict values $::eco_touched_nets]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[catch {$net getName}]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDF*} $master] || [string match {DFF*} $master] || [string match {ICG*} $master]
        || [$inst isBlock] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set out [$iterm getNet]
      if {$out eq "NULL"} {
        continue
      }
      if {[llength [$out getBTerms]] > 0} {
        set loaded 1
      }
      foreach load [$out getITerms] {
        if {[$load isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial]} {
        eco_touch $other
        if {[$iterm isInputSignal]} {
          lappend inputs $other
        }
      }
    }
    lappend ::eco_removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    lappend work {*}$inputs
  }

  # Nets left with no pin at all
  foreach name [dict keys $::eco_touched_nets] {
    set net [dict get $::eco_touched_nets $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      odb::dbNet_destroy $net
      dict unset ::eco_touched_nets $name
    }
  }
}

# New cells start at the mean of the pins they connect to, then are legalised
proc eco_place_new_cells {} {
  set block [eco_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $::eco_added {
      set inst [$block findInst $name]
      set xs 0.0
      set ys 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE" || [$peer getPlacementStatus] eq "UNPLACED"} {
            continue
          }
          set box [$peer getBBox]
          set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
          set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {int($xs / $count)}] [expr {int($ys / $count)}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach name $::eco_added {
    if {[[$block findInst $name] getPlacementStatus] ne "PLACED"} {
      error "ECO: new cell $name has no placed neighbour"
    }
  }
}

# Cells that are not new are locked while the new ones are legalised
proc eco_legalize {before} {
  set locked {}
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Nets of new, moved or resized cells, and every touched net, routed again
proc eco_route_changes {before route_layers drc_report} {
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  set count 0
  foreach net [dict values $::eco_touched_nets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "ECO: $count nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_layers -output_drc $drc_report
  set violations [detailed_route_num_drvs]
  puts "Router violations: $violations"
  if {$violations} {
    error "$violations router violations left"
  }
  return $count
}

# Every change of the stage, for the run record
proc eco_write_changes {before file} {
  set out [open $file w]
  foreach name $::eco_added {
    set inst [[eco_block] findInst $name]
    if {$inst ne "NULL"} {
      puts $out "added $name [[$inst getMaster] getName] [$inst getLocation]"
    }
  }
  foreach entry $::eco_removed {
    puts $out "removed [lindex $entry 0] [lindex $entry 1]"
  }
  foreach pin $::eco_reconnected {
    puts $out "reconnected $pin"
  }
  foreach inst [[eco_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lsearch -exact $::eco_added $name] >= 0} {
      continue
    }
    set old [dict get $before $name]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[lindex $old 2] ne [lindex $now 2]} {
      puts $out "resized $name [lindex $old 2] [lindex $now 2]"
    }
    if {[lrange $old 0 1] ne [lrange $now 0 1]} {
      puts $out "moved $name [lrange $old 0 1] [lrange $now 0 1]"
    }
  }
  foreach name [lsort [dict keys $::eco_touched_nets]] {
    puts $out "net $name"
  }
  close $out
}

# Setup and hold slack at every endpoint that the patch changed
proc eco_endpoint_slacks {patch_report file} {
  set in [open $patch_report]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $file w]
  puts $out [format "%-48s %10s %10s" endpoint setup_ps hold_ps]
  foreach line $lines {
    if {[lindex $line 0] ne "changed" || [llength $line] != 3} {
      continue
    }
    set name "[lindex $line 1]/[lindex $line 2]"
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    puts $out [format "%-48s %10.1f %10.1f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $out
}
