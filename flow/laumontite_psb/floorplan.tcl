# Top floorplan: partitions, SRAMs, pins, port buffers, taps and grid
source flow/common/read_kit.tcl
source flow/laumontite_psb/read_partition.tcl
read_verilog $::env(NETLIST)
link_design laumontite_psb
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Blocks by query
# Partitions sort by their index, north (0) to south (3); the SRAMs are told apart
# by the queue that owns them.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "psb_partition"} {
    regexp {u_partition(\d+)} [$inst getName] -> index
    lappend partitions [list $index $inst]
  } elseif {[$master getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName] $inst
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
foreach {name inst} $srams {
  if {[string match *descriptor_queue* $name]} {
    set descriptor_sram $inst
  } elseif {[string match *completion_queue* $name]} {
    set completion_sram $inst
  }
}
if {![info exists descriptor_sram] || ![info exists completion_sram]} {
  error "descriptor and completion SRAMs not found among: [dict keys $srams]"
}

# Outline
# Partitions stack north to south on the east side, one channel apart, with the
# east column beside them and the west strip for the top's own logic. A partition's
# origin lies on 0.064 um in y, so that its M6 pins sit on the top's M6 tracks, and
# on 1.728 um in x, where the sites and the tracks of M1 to M7 all fall in step.
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set margin $::env(DIE_MARGIN)
set row_height 0.27
set site_width 0.054
set partition_x [expr {ceil($::env(TOP_WEST_STRIP) / 1.728) * 1.728}]
set column_x [expr {$partition_x + $partition_width}]
set die_width [expr {$column_x + $::env(TOP_EAST_COLUMN)}]

set partition_y {}
set y [snap $::env(TOP_EDGE) 0.064]
for {set index 3} {$index >= 0} {incr index -1} {
  set partition_y [linsert $partition_y 0 $y]
  set y [snap_down [expr {$y + $partition_height + $::env(TOP_CHANNEL)}] 0.064]
}
set partition_top [expr {[lindex $partition_y 0] + $partition_height}]
set core_width [snap_down [expr {$die_width - 2 * $margin}] $site_width]
set core_height [expr {ceil(($partition_top + $::env(TOP_EDGE) - 2 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set middle [expr {$die_height / 2}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um at x %.3f, west strip %.3f um, east column %.3f um" \
  $die_width $die_height $partition_width $partition_height $partition_x $partition_x [expr {$die_width - $column_x}]]

foreach entry $partitions y $partition_y {
  lassign $entry index inst
  place_macro -macro_name [$inst getName] -location [list $partition_x $y] -orientation R0 -exact
  puts [format "  u_partition%d at (%.3f, %.3f)" $index $partition_x $y]
}
for {set index 0} {$index < 3} {incr index} {
  puts [format "  channel below u_partition%d: %.3f um" $index \
    [expr {[lindex $partition_y $index] - [lindex $partition_y [expr {$index + 1}]] - $partition_height}]]
}

# SRAMs
# Both stand against the west edge of the core at mid-height, pins facing east
# into the strip, with a gap between them for the host write port and the ingress.
# The descriptor queue is the northern one, beside the host_desc_ pins.
set sram_height [microns [[$descriptor_sram getMaster] getHeight]]
set sram_width [microns [[$descriptor_sram getMaster] getWidth]]
set gap $::env(TOP_MACRO_GAP)
set descriptor_y [snap [expr {$middle + $gap / 2}] 0.048]
set completion_y [snap [expr {$middle - $gap / 2 - $sram_height}] 0.048]
place_macro -macro_name [$descriptor_sram getName] -location [list $margin $descriptor_y] -orientation MY -exact
place_macro -macro_name [$completion_sram getName] -location [list $margin $completion_y] -orientation MY -exact

# Taps
# Rows are cut MACRO_HALO beside every block, which keeps the SRAM pins and the
# partitions' edge pins reachable, and TOP_EDGE above and below it, which clears
# the channels and the north and south edges beside the partitions. The east
# column keeps rows of about 11 um, each with a tap.
set halo_x [lindex $::env(MACRO_HALO) 0]
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $::env(TOP_EDGE)

# Ports by name
proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Whether a partition pin drives the net; the command bits that the top ties low
# come from its own tie cells instead, and those nets stay free
proc partition_driven {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "psb_partition" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc pin_centre_y {iterm} {
  set box [$iterm getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins from the committed pin file, which holds the released positions. Channel
# ports and the partitions' chains run straight across to their partition's pin
# on M6, and the host, APB and clock ports stand on the west edge beside the
# queue SRAMs that they feed.
source flow/common/pins.tcl
place_pin_file $::env(PIN_FILE)

# Scan flops, before the port buffers so that scan_en's buffer drives their enables
source flow/laumontite_psb/scan_swap.tcl

# Port buffers
# Every port that switches gets a buffer beside its pin. Inputs held by case
# analysis in the constraints (scan_en, test_mode) are skipped by buffer_ports and
# get theirs by hand, strong ones, as their nets reach all four partitions and
# every clock gate of the strip.
buffer_ports -inputs -outputs -buffer_cell $::env(TOP_PORT_BUFFER)
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $::env(TOP_TEST_PORT_BUFFER) -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# A channel port's buffer stands in the east column on its pin's row. Its wire to
# the partition pin is kept as it is: a buffer that repair puts there cannot mend
# the slew of a block's own output, and only adds a stage.
set column_middle [expr {($column_x + $halo_x + $margin + $core_width) / 2}]
set moved 0
foreach port [ports_named {ch*}] {
  set bterm [$block findBTerm $port]
  set y [expr {$margin + [snap_down [expr {[pin_centre_y [lindex [$bterm getBPins] 0]] - $margin}] $row_height]}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    $inst setLocation [expr {round($column_middle * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {[llength [$net getBTerms]] == 0 && [partition_driven $net]} {
        $net setDoNotTouch 1
      }
    }
    incr moved
  }
}
puts "Channel port buffers in the east column: $moved"

# Power grid
source flow/laumontite_psb/pdn.tcl

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
