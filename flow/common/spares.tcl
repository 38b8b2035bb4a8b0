# Spare cells for later metal-only changes
# Each cluster stands at the centre of a group of the named module's placed
# cells, found by their instance names. Every input is tied low through the
# cluster's own tie cells and every output is left open. Spare flops get their
# clock, scan enable and scan input tied too, so they are no sinks of the tree
# and in no chain until a change uses them. Gates and ties are dont_touch; the
# flops are not, since the tree builder stops on a dont_touch flop.
proc spare_kind {master_name} {
  return [string tolower [regsub {_ASAP7_75t_\w+$} $master_name ""]]
}

# The module's placed instances, split along its longer side into count groups
proc spare_groups {prefix count} {
  set block [ord::get_db_block]
  set points {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] < $count} {
    error "spare cells: [llength $points] placed cells under $prefix, fewer than $count clusters"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set size [expr {double([llength $points]) / $count}]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $points [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members]}]
    lappend centres [list $x $y]
  }
  return $centres
}

proc add_spare_clusters {clusters cells tie_cell ties} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set tie_master [$db findMaster $tie_cell]
  set tie_output [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  set total 0
  set gates {}
  foreach {prefix count} $clusters {
    set module [regsub {^u_} $prefix ""]
    set index 0
    foreach centre [spare_groups $prefix $count] {
      lassign $centre x y
      set x [expr {($x / $site_width) * $site_width}]
      set y [expr {($y / $row_height) * $row_height}]
      set cluster "spare_${module}_$index"

      # Tie cells, the flops and the clock gate on the last one
      set low_nets {}
      for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master ${cluster}_tielo$tie]
        set net [odb::dbNet_create $block ${cluster}_low$tie]
        [$inst findITerm $tie_output] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend low_nets $net
        lappend gates $inst
        incr total
      }

      set serial {}
      foreach cell $cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
          error "spare cells: no cell $cell in the kit"
        }
        set kind [spare_kind $cell]
        dict incr serial $kind
        set inst [odb::dbInst_create $block $master ${cluster}_${kind}_[expr {[dict get $serial $kind] - 1}]]
        set sequential [expr {[$master isSequential] || [string match ICG* $cell]}]
        set net [lindex $low_nets [expr {$sequential ? [llength $low_nets] - 1 : 0}]]
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            [$inst findITerm [$mterm getName]] connect $net
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
          lappend gates $inst
        }
        incr total
      }
      incr index
    }
  }
  global_connect
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  puts "Spare cells: $total in [expr {[llength $clusters] ? [tcl::mathop::+ {*}[lmap {prefix count} $clusters {set count}]] : 0}] clusters"
}

# After legalization the spares stay where they are
proc fix_spare_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}
