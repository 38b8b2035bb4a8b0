# Partition floorplan: outline, bank-pair row, pins, keep-outs, taps and grid
source flow/common/read_kit.tcl
read_verilog $::env(NETLIST)
link_design psb_partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

# Sizing parameter
set package [open rtl/psb_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {localparam\s+int\s+BANK_PAIRS\s*=\s*(\d+)\s*;} $package_text -> pairs]} {
  error "BANK_PAIRS not found in rtl/psb_pkg.sv"
}

# Bank-pair macros by pair index
# The pair index is the first number in the instance path (g_pair[3]...), and the
# two halves of a pair sort by name.
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "fakeram_256x128"} {
      regexp {(\d+)} [$inst getName] -> index
      lappend macros [list [scan $index %d] [$inst getName] $inst]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [lsort -integer -index 0 [lsort -index 1 $macros]]
if {[llength $macros] != 2 * $pairs} {
  error "[llength $macros] bank macros for BANK_PAIRS = $pairs"
}
for {set pair 0} {$pair < $pairs} {incr pair} {
  if {[lindex $macros [expr {2 * $pair}] 0] != $pair || [lindex $macros [expr {2 * $pair + 1}] 0] != $pair} {
    error "bank macros do not form pairs 0 to [expr {$pairs - 1}]"
  }
}

# Outline
# One row of pairs up to 8 pairs, else two rows of pairs/2 facing a middle band.
# The core takes the cells and macros at CORE_UTILIZATION, 2:1 where the row allows,
# and always leaves an east column wide enough for taps and the gearboxes.
set master [[lindex $macros 0 2] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set row_height 0.27
set site_width 0.054
set pin_gap $::env(PIN_GAP)
set rows [expr {$pairs > 8 ? 2 : 1}]
set pairs_per_row [expr {$pairs / $rows}]
set pair_width [expr {2 * $macro_width + $pin_gap}]
set row_width [expr {$pairs_per_row * $pair_width}]
set least_width [expr {$row_width + $::env(EAST_COLUMN)}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
if {$rows == 1} {
  set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
  if {$core_width < $least_width} {
    set core_width $least_width
    set core_height [expr {$core_area / $core_width}]
  }
} else {
  set outer_band [expr {ceil($::env(OUTER_BAND) / $row_height) * $row_height}]
  set core_height [expr {2 * ($macro_height + $outer_band) + $::env(MIDDLE_BAND)}]
  set core_width [expr {max($core_area / $core_height, $least_width)}]
}
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set margin $::env(DIE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: %d pairs in %d row(s), core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $pairs $rows $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Bank-pair rows
# A pair is two macros whose pin edges face each other across the pin gap, and
# pairs abut back to back from the west edge. The west macro of a pair is mirrored
# so that its pins face east. In one row, address and controls face the south
# band that carries the write bus. In two rows, the read data (the lower 37 um of
# the macro's pin edge) face the middle band, where the AND-OR tree is placed;
# only address, enables and clock then run the length of the pin gap. Their clock
# pins end at the outer edge, so a few rows are kept beyond each macro row for the
# clock buffers that drive them.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
if {$rows == 1} {
  set row_origins [list [expr {$margin + [snap $::env(SOUTH_BAND) $row_height]}]]
  set row_orients {{R180 MX}}
} else {
  set row_origins [list [expr {$margin + $outer_band}] [expr {$margin + $core_height - $outer_band - $macro_height}]]
  set row_orients {{R180 MX} {MY R0}}
}
# The macro pins are on M4, so each row moves by less than half a track to put
# their centres on M4 tracks; the router finds no access to pins between tracks.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set snapped_origins {}
foreach origin $row_origins orients $row_orients {
  set y [expr {round($origin * $dbu)}]
  if {[lindex $orients 0] in {R180 MX}} {
    set pin_y [expr {$y + [$master getHeight] - $pin_centre}]
  } else {
    set pin_y [expr {$y + $pin_centre}]
  }
  set offset [expr {($pin_y - $track_origin) % $track_pitch}]
  if {$offset > $track_pitch / 2} {
    set offset [expr {$offset - $track_pitch}]
  }
  lappend snapped_origins [expr {double($y - $offset) / $dbu}]
}
set row_origins $snapped_origins

# Bank-pair rows in the layout of record
# The pairs of a row abut from the west edge, and the cells gather east of them.
# The pins are placed against these rows, keep-outs and taps whatever the
# arrangement below, so that the top meets the same pins.
proc place_pair {pair x y} {
  global macros macro_width pin_gap row_orients pairs_per_row
  set row [expr {$pair / $pairs_per_row}]
  foreach side {0 1} {
    set name [lindex $macros [expr {2 * $pair + $side}] 1]
    place_macro -macro_name $name -location [list [expr {$x + $side * ($macro_width + $pin_gap)}] $y] \
      -orientation [lindex $row_orients $row $side] -exact
  }
}
set pair_boxes {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$margin + ($pair % $pairs_per_row) * $pair_width}]
  set y [lindex $row_origins [expr {$pair / $pairs_per_row}]]
  place_pair $pair $x $y
  lappend pair_boxes [list $x $y [expr {$x + $pair_width}] [expr {$y + $macro_height}]]
}

# Keep-outs and taps
# One hard blockage over each pair and its halo keeps cells out of the pin gap.
lassign $::env(MACRO_HALO) halo_x halo_y
proc add_keepouts_and_taps {pair_boxes} {
  global block dbu halo_x halo_y
  foreach box $pair_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBlockage_create $block \
      [expr {round(($x0 - $halo_x) * $dbu)}] [expr {round(($y0 - $halo_y) * $dbu)}] \
      [expr {round(($x1 + $halo_x) * $dbu)}] [expr {round(($y1 + $halo_y) * $dbu)}]
  }
  tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y
}
add_keepouts_and_taps $pair_boxes

# Pins
# From the committed pin file, which holds the released positions: host-side
# ports and the clock on the west edge, channel 0 on the east edge north of
# mid-height and channel 1 south of it.
source flow/common/pins.tcl
place_pin_file $::env(PIN_FILE)

# Bank-pair arrangement
# LOGIC_BLOCK names where the block of standard cells stands beside the rows.
# With west, the rows stand against the east column, and the cells gather
# beside the host pins and the clock. With middle, each row is split into two
# halves of abutting pairs, and the cells gather between them. Keep-outs and
# taps are then made again around the moved pairs.
if {$::env(LOGIC_BLOCK) ni {east west middle}} {
  error "LOGIC_BLOCK is $::env(LOGIC_BLOCK), not east, west or middle"
}
if {$::env(LOGIC_BLOCK) ne "east"} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "TAPCELL_ASAP7_75t_R"} {
      odb::dbInst_destroy $inst
    }
  }
  # The taps cut the rows round the pairs of record, so the rows are made afresh
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  make_rows -site asap7sc7p5t \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set east_start [expr {$margin + $core_width - $::env(EAST_COLUMN) - $row_width}]
  set east_start [expr {$margin + floor(($east_start - $margin) / $site_width) * $site_width}]
  foreach macro $macros {
    [lindex $macro 2] setPlacementStatus UNPLACED
  }
  set pair_boxes {}
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set column [expr {$pair % $pairs_per_row}]
    if {$::env(LOGIC_BLOCK) eq "west" || $column >= $pairs_per_row / 2} {
      set x [expr {$east_start + $column * $pair_width}]
    } else {
      set x [expr {$margin + $column * $pair_width}]
    }
    set y [lindex $row_origins [expr {$pair / $pairs_per_row}]]
    place_pair $pair $x $y
    lappend pair_boxes [list $x $y [expr {$x + $pair_width}] [expr {$y + $macro_height}]]
  }
  add_keepouts_and_taps $pair_boxes
}

# Power grid and scan flops
source flow/psb_partition/pdn.tcl
source flow/psb_partition/scan_swap.tcl

report_design_area
write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
