# Clock procedures of the top, shared by the stages from the tree on

# Nets of a clock from its port through buffers and inverters, not through gates
proc buffered_clock_nets {port} {
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set nets {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Nets of the core_clk tree that drive only tree cells and partition clock pins
proc clock_trunk_nets {} {
  set nets {}
  foreach net [buffered_clock_nets core_clk] {
    set loads 0
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {$name ne "psb_partition" && ![regexp {^BUF|^INV|^CLKBUF} $name]} {
        set trunk 0
        break
      }
    }
    if {$trunk && $loads > 0} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Clock tree delay inside the partition at its clock pin, from its Liberty: the
# min_clock_tree_path or max_clock_tree_path rise table at the given slew (ps)
proc partition_internal_latency {liberty side slew} {
  set text [read [set channel [open $liberty]]]
  close $channel
  set start [string first {pin("core_clk")} $text]
  set type [expr {$side eq "max" ? "max_clock_tree_path" : "min_clock_tree_path"}]
  set at [string first "timing_type : $type" $text $start]
  set at [string first "cell_rise(" $text $at]
  regexp -start $at {cell_rise\((\w+)\)} $text -> template
  regexp -start $at {values\("([^"]+)"\)} $text -> values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"\)} $text -> index
  set xs [split $index ,]
  set ys [split $values ,]
  if {$slew <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    if {$slew <= $x1 || $i == [llength $xs] - 1} {
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# Early and late arrival of the rising core_clk edge at a pin, in ps
proc rise_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Insertion and skew at each corner: the top's registers, the SRAM clock pins and
# the partitions' registers, whose arrival is that at the partition's clock pin
# plus the tree inside it as its Liberty gives it. Skew is the spread of the
# midpoints between early and late arrival, as the port budgets count them.
proc report_top_clock_arrivals {file liberty_of} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set groups {registers {} srams {} partitions {}}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master eq "fakeram_256x64" || $master eq "psb_partition" || [string match ICG* $master]} {
        continue
      }
      set times [rise_arrival $corner $pin]
      if {[llength $times]} {
        dict lappend groups registers $times
      }
    }
    foreach inst [get_cells -filter "ref_name == fakeram_256x64"] {
      set times [rise_arrival $corner [get_pins [get_full_name $inst]/clk]]
      if {[llength $times]} {
        dict lappend groups srams $times
      }
    }
    set liberty [dict get $liberty_of $corner]
    foreach inst [lsort [lmap cell [get_cells -filter "ref_name == psb_partition"] {get_full_name $cell}]] {
      set pin [get_pins $inst/core_clk]
      set times [rise_arrival $corner $pin]
      if {![llength $times]} {
        continue
      }
      set slew [expr {[get_property $pin slew_max] }]
      lassign $times early late
      set inside_early [partition_internal_latency $liberty min $slew]
      set inside_late [partition_internal_latency $liberty max $slew]
      dict lappend groups partitions [list [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
      puts $out [format "%-6s %-13s pin %.1f:%.1f ps (slew %.1f), inside %.1f:%.1f, registers %.1f:%.1f" \
        $corner $inst $early $late $slew $inside_early $inside_late \
        [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
    }
    set all_middles {}
    foreach group {registers srams partitions} {
      set pairs [dict get $groups $group]
      if {![llength $pairs]} {
        continue
      }
      set lates [lsort -real [lmap pair $pairs {lindex $pair 1}]]
      set middles [lsort -real [lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]]
      lappend all_middles {*}$middles
      set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
      puts $out [format "%-6s %-10s %4d: late insertion %.1f to %.1f ps, midpoints %.1f to %.1f (mean %.1f, skew %.1f ps)" \
        $corner $group [llength $pairs] [lindex $lates 0] [lindex $lates end] \
        [lindex $middles 0] [lindex $middles end] $mean [expr {[lindex $middles end] - [lindex $middles 0]}]]
    }
    set all_middles [lsort -real $all_middles]
    puts $out [format "%-6s flat skew over all groups: %.1f ps" $corner [expr {[lindex $all_middles end] - [lindex $all_middles 0]}]]
  }
  close $out
}

# Flat timing counts the partitions' registers in the mean clock arrival that
# the port budgets start from, and that mean lands some 10 to 35 ps off the one
# over the top's own registers, which this level's constraints use, as the tree
# builder balances the partitions' pins within its skew bound. At FF it came
# early in run 017, where host inputs missed hold flat by 7.3 ps, and 30 ps late
# in run 021, where the top's scan_out and host ready outputs held flat by only
# 1.1 to 7.9 ps. Hold repair therefore gives the core clock's ports on the top's
# own registers more margin than the other paths, each side its own; the
# constraints are read again after the repair.
proc set_port_hold_margin {input_margin output_margin} {
  set inputs [get_ports {host_wr_valid host_wr_data[*] host_wr_tag[*] host_desc_valid host_desc_data[*]
    host_cpl_ready ch*_cmd_ready ch*_data_ready ch*_status_valid ch*_status[*]}]
  set outputs [get_ports {host_wr_ready host_desc_ready host_cpl_valid host_cpl_data[*]}]
  for {set chain 0} {$chain < $::env(TOP_SCAN_CHAINS)} {incr chain} {
    if {$chain != $::env(TOP_APB_SCAN_CHAIN)} {
      lappend outputs [get_ports "scan_out\[$chain\]"]
    }
  }
  set reference [at_mean_arrival core_clk]
  set_input_delay {*}$reference -min -$input_margin $inputs
  set_output_delay {*}$reference -min -$output_margin $outputs
}

# Mean midpoint arrival of the top's registers and of the partitions' registers
# (pin arrival plus the tree inside from the partition's Liberty) at one scene
proc clock_band_means {scene liberty} {
  set middles {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "fakeram_256x64" || $master eq "psb_partition" || [string match ICG* $master]} {
      continue
    }
    set times [rise_arrival $scene $pin]
    if {[llength $times]} {
      lappend middles [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    }
  }
  set top [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set partitions {}
  foreach cell [get_cells -filter "ref_name == psb_partition"] {
    set pin [get_pins [get_full_name $cell]/core_clk]
    lassign [rise_arrival $scene $pin] early late
    set slew [get_property $pin slew_max]
    lappend partitions [expr {($early + [partition_internal_latency $liberty min $slew] +
                               $late + [partition_internal_latency $liberty max $slew]) / 2}]
  }
  set partition [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
  return [list $top $partition]
}

# Whether a tree net reaches a partition clock pin or an SRAM clock pin. The
# balance leaves both where they are: the SRAMs' arrival sets the insertion
# delay, and their paths are timed against the top's registers either way.
proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "psb_partition" || [string match fakeram* $master_name]} {
      return 1
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_partition [$output getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# A buffer between a net's driver and all its loads; the new net is a clock net
proc buffer_clock_net {net master name} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Offsets of the partitions' registers' mean after the top's at each scene, and
# the larger of them in size
proc clock_band_offsets {liberty_of} {
  set offsets {}
  dict for {scene liberty} $liberty_of {
    lassign [clock_band_means $scene $liberty] top partition
    dict set offsets $scene [list $top $partition [expr {$partition - $top}]]
  }
  set worst 0.0
  dict for {scene means} $offsets {
    set offset [lindex $means 2]
    set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
  }
  return [list $worst $offsets]
}

# Balance the top's registers to the partitions' at SS and FF. The tree builder
# places each partition pin by the insertion delay of its Liberty within its
# skew bound, which left the partitions' registers 14 to 18 ps after the top's
# own at SS and 2 to 8 ps at FF in release 1.2, so flat timing counted the host
# ports' budgets from a later mean than the top alone. Each subtree that
# reaches only top sinks gets a delay buffer at its root, whose size leaves
# the smallest offset over both corners, in up to three rounds. Where the top's
# registers come later, the four partition pins are delayed instead.
proc balance_top_to_partitions {liberty_of buffers tolerance report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set out [open $report w]
  set serial 0
  for {set round 0} {1} {incr round} {
    estimate_parasitics -placement
    lassign [clock_band_offsets $liberty_of] worst offsets
    dict for {scene means} $offsets {
      puts $out [format "round %d %-5s top registers %.1f ps, partition registers %.1f ps, offset %+.1f ps" \
        $round $scene {*}$means]
    }
    if {abs($worst) <= $tolerance || $round == 3} {
      break
    }

    # Buffers at the roots of the subtrees on the early side
    set inserted {}
    if {$worst > 0} {
      set roots {}
      foreach net [buffered_clock_nets core_clk] {
        if {![reaches_partition $net]} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            continue
          }
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![reaches_partition [$output getNet]]} {
              lappend roots [$output getNet]
            }
          }
        }
      }
      foreach net [lsort -unique $roots] {
        lappend inserted [buffer_clock_net $net [$db findMaster [lindex $buffers 0]] clock_balance[incr serial]]
      }
    } else {
      foreach cell [get_cells -filter "ref_name == psb_partition"] {
        set iterm [$block findITerm [get_full_name $cell]/core_clk]
        set pin_net [odb::dbNet_create $block clock_balance[incr serial]_pin]
        $pin_net setSigType CLOCK
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $pin_net
        set buffer [odb::dbInst_create $block [$db findMaster [lindex $buffers 0]] clock_balance$serial]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $pin_net
        set box [$iterm getBBox]
        $buffer setLocation [expr {[$box xMin] - 2000}] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend inserted $buffer
      }
    }

    # The size that leaves the smallest offset over both corners, or none where
    # no size leaves a smaller one than before the round
    set best [list "" $worst]
    foreach master_name $buffers {
      foreach buffer $inserted {
        $buffer swapMaster [$db findMaster $master_name]
      }
      estimate_parasitics -placement
      lassign [clock_band_offsets $liberty_of] left offsets
      puts $out [format "  %d buffers of %s: offsets %s ps" [llength $inserted] $master_name \
        [join [lmap {scene means} $offsets {format "%s %+.1f" $scene [lindex $means 2]}] ", "]]
      if {abs($left) < abs([lindex $best 1])} {
        set best [list $master_name $left]
      }
    }
    if {[lindex $best 0] eq ""} {
      foreach buffer $inserted {
        unbuffer_clock_net $buffer
      }
      estimate_parasitics -placement
      puts $out "  kept none: no size leaves a smaller offset"
      break
    }
    foreach buffer $inserted {
      $buffer swapMaster [$db findMaster [lindex $best 0]]
    }
    puts $out "  kept [lindex $best 0]"
  }
  close $out
}

# Takes a buffer out again: its loads back on its input net
proc unbuffer_clock_net {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
