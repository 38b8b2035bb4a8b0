# Clock arrivals at port registers and SRAM clock pins, and the hold-buffer share, one level and corner a session
source scripts/read_design.tcl
set reports $::env(REPORT_DIR)
file mkdir $reports
set summary [open $reports/summary.tsv w]
set detail [open $reports/arrivals.tsv w]
puts $detail "group\tpin\tclock\tearly_ps\tlate_ps"

proc figure {name value} {
  puts $::summary "$name\t$value"
}

figure level $::env(LEVEL)
figure corner $::env(CORNER)
figure parasitics_files $parasitics_read
figure unannotated_drivers $unannotated

# Clock pins: edge-triggered registers, SRAMs apart; clock gates and the
# partition's own model at the top alone are no registers of this level
set register_pins {}
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
    # A spare flop's clock is tied off until a change uses it
    continue
  }
  if {[string match fakeram* $master]} {
    dict set sram_pins [get_full_name $pin] $pin
  } elseif {![string match ICG* $master] && $master ne "psb_partition"} {
    dict set register_pins [get_full_name $cell] $pin
  }
}

# Port registers: every register that a port of the level reaches through logic
# alone, and in the flat design each partition pin too, on either side of it. Scan ports and enables
# reach every flop's scan pins, so they are left out.
proc functional {pins} {
  set kept {}
  foreach pin $pins {
    if {![regexp {(^|/)(scan_en|test_mode|scan_in|scan_out)(\[|$)} [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}
set inputs [functional [all_inputs -no_clocks]]
set outputs [functional [all_outputs]]
foreach partition [get_cells -quiet -filter "ref_name == psb_partition" *] {
  if {[get_property $partition is_hierarchical]} {
    set name [get_full_name $partition]
    foreach pin [functional [get_pins $name/*]] {
      if {[get_full_name $pin] eq "$name/core_clk"} {
        continue
      }
      lappend inputs $pin
      lappend outputs $pin
    }
  }
}
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
  set name [get_full_name $cell]
  if {[dict exists $register_pins $name]} {
    dict set port_registers $name [dict get $register_pins $name]
  }
}

# Arrivals of the rising edge: insertion is the late arrival; skew is the
# spread of the midpoints between early and late, on which the port budgets
# count, within each clock
proc arrivals {group pins} {
  set late {}
  set middle {}
  foreach pin $pins {
    set early_time [get_property $pin arrival_min_rise]
    set late_time [get_property $pin arrival_max_rise]
    set clock [lsort [lmap item [get_property $pin clocks] {get_name $item}]]
    if {![string is double -strict $early_time] || ![string is double -strict $late_time] || [llength $clock] != 1} {
      error "no single clock arrival at [get_full_name $pin]"
    }
    puts $::detail [format "%s\t%s\t%s\t%.1f\t%.1f" $group [get_full_name $pin] $clock $early_time $late_time]
    lappend late $late_time
    dict lappend middle $clock [expr {($early_time + $late_time) / 2}]
  }
  figure ${group}_pins [llength $pins]
  if {![llength $pins]} {
    return
  }
  figure ${group}_insertion_ps [format %.1f [tcl::mathfunc::max {*}$late]]
  set worst 0.0
  dict for {clock times} $middle {
    set times [lsort -real $times]
    set spread [expr {[lindex $times end] - [lindex $times 0]}]
    figure ${group}_skew_ps:$clock [format "%.1f (%d pins, midpoints %.1f..%.1f)" $spread [llength $times] \
      [lindex $times 0] [lindex $times end]]
    set worst [expr {max($worst, $spread)}]
  }
  figure ${group}_skew_ps [format %.1f $worst]
}
arrivals port_registers [dict values $port_registers]
arrivals sram_pins [dict values $sram_pins]
arrivals judged [concat [dict values $port_registers] [dict values $sram_pins]]
arrivals all_registers [dict values $register_pins]

# The clock band: each partition's core_clk registers and the top's own, their
# earliest early and latest late arrival and the mean of their midpoints, and
# each partition's mean less the top's
set band {}
dict for {name pin} $register_pins {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "core_clk"} {
    continue
  }
  set group [expr {[regexp {^(u_partition\d+)/} $name -> instance] ? $instance : "top"}]
  dict lappend band $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set band_means {}
foreach group [lsort [dict keys $band]] {
  set pairs [dict get $band $group]
  set early [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
  set late [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] / [llength $pairs]}]
  dict set band_means $group $mean
  figure band_ps:$group [format "early %.1f late %.1f mean %.1f (%d registers)" $early $late $mean [llength $pairs]]
}
if {[dict exists $band_means top] && [dict size $band_means] > 1} {
  set worst 0.0
  dict for {group mean} $band_means {
    if {$group ne "top"} {
      set offset [expr {$mean - [dict get $band_means top]}]
      figure band_offset_ps:$group [format %+.1f $offset]
      set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
    }
  }
  figure band_offset_ps [format %+.1f $worst]
}

# Hold buffers: the repair names every buffer it adds for hold hold<N>, a
# name that no cell of the pre-tree netlist has. Spare cells (spare_*) are
# counted apart and left out of the cell area, so that they do not dilute the
# hold share.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[regexp {^(fakeram|psb_partition|TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set area [get_property [get_lib_cells -of_objects $cell] area]
  if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [lindex [split [get_full_name $cell] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
figure hold_cells $hold_count
figure hold_area_um2 [format %.1f $hold_area]
figure cell_area_um2 [format %.1f $cell_area]
figure hold_share_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
figure spare_cells $spare_count
figure spare_area_um2 [format %.1f $spare_area]

close $detail
close $summary
