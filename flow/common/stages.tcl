# Procedures shared by the stages from the clock tree on

# Routed wires extracted to a SPEF file
# The router's own extractor read 14% more capacitance and 4% less resistance
# than the sign-off extraction, and hold at FF 3 to 4 ps better (run 024), so
# the DEF goes to OpenROAD's extractor, which gives the sign-off figures.
proc extract_routed {spef} {
  set def [file rootname $spef].extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -no_init -threads 1 -exit flow/common/extract.tcl \
    > [file rootname $spef].extract.log 2>@1
  file delete $def
}

# Extracted parasitics handed to the timer
proc read_extraction {spef} {
  extract_routed $spef
  read_spef $spef
}

# Worst and total negative slack of each corner, setup and hold, in ps
proc report_corner_slack {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts $out [format "%-6s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" [$scene name] {*}$figures]
  }
  close $out
}

# Hold cells against the standard-cell area (taps, fill and macros left out)
proc report_hold_share {file} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set out [open $file w]
  puts $out [format "hold cells %d, %.1f um2 of %.1f um2 standard-cell area (%.1f%%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  close $out
}

# Insertion and skew of each corner, registers and bank macros apart. Insertion
# is the late arrival of the rising edge; skew is the spread of the midpoints
# between early and late arrival, as the port budgets count them.
proc report_clock_arrivals {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set late {registers {} macros {}}
    set middle {registers {} macros {}}
    set pins {}
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend pins macros [get_pins [$inst getName]/clk]
        dict set macros [[$inst getMaster] getName] 1
      }
    }
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![dict exists $macros $master] && ![string match ICG* $master]} {
        lappend pins registers $pin
      }
    }
    foreach {group pin} $pins {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early_time late_time]} {
        dict lappend late $group $late_time
        dict lappend middle $group [expr {($early_time + $late_time) / 2}]
      }
    }
    foreach group {registers macros} {
      set times [lsort -real [dict get $late $group]]
      set middles [lsort -real [dict get $middle $group]]
      if {![llength $times]} continue
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      puts $out [format "%-6s %-9s %4d pins: late insertion %.1f to %.1f ps, midpoints %.1f to %.1f (mean %.1f, skew %.1f ps)" \
        [$scene name] $group [llength $times] [lindex $times 0] [lindex $times end] \
        [lindex $middles 0] [lindex $middles end] $mean [expr {[lindex $middles end] - [lindex $middles 0]}]]
    }
  }
  close $out
}
