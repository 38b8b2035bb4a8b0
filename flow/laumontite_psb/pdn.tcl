# Top power grid: M1/M2 rails in the strip and column, M5 to M9 straps, bumps on M9
source flow/laumontite_psb/bumps.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

proc offset_for {position origin pitch} {
  return [expr {fmod($position - $origin + 100 * $pitch, $pitch)}]
}

# Standard-cell grid
# M5 and M6 straps serve the strip and the column; over the partitions their
# abstracts close M1 to M6, so these straps stop at the partition edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
lassign $::env(TOP_STRAP_M5) m5_width m5_spacing m5_pitch
lassign $::env(TOP_STRAP_M6) m6_width m6_spacing m6_pitch
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]

# M7 straps
# The 40 um set lands on the partitions' M6 straps and puts one pair over the middle
# of the east column. The strip's M6 straps run up to 36 um to reach it, so the
# strip gets further pairs 12 um apart between the first pair and the partitions.
lassign $::env(TOP_STRAP_M7) m7_width m7_spacing m7_pitch
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_first [expr {$column_middle - $m7_pair / 2}]
set m7_offset [offset_for $m7_first $core_x $m7_pitch]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -starts_with POWER
set strip_pitch 12
set strip_pairs [expr {int(($partition_x - $core_x - $m7_offset - $m7_pair) / $strip_pitch)}]
if {$strip_pairs > 0} {
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $strip_pitch \
    -offset [expr {$m7_offset + $strip_pitch}] -number_of_straps $strip_pairs -starts_with POWER
}

# The sign-off analysis draws each partition's current from its M6 pins at one
# line, the partition's middle. A VDD strap on that line and a VSS strap
# 0.8 um to either side of it take the current straight up to M8; with the
# nearest strap of the 40 um set 4.8 um away, that short run of the 0.288 um
# M6 pins alone dropped about 25 mV (run 014).
# partition_middle is set by bumps.tcl
set middle_pitch [expr {$m7_width + $m7_spacing}]
add_pdn_stripe -grid core -layer M7 -nets VDD -width $m7_width -pitch [expr {2 * $middle_pitch}] \
  -offset [expr {$partition_middle - $m7_width / 2 - $core_x}] -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -nets VSS -width $m7_width -pitch [expr {2 * $middle_pitch}] \
  -offset [expr {$partition_middle - $middle_pitch - $m7_width / 2 - $core_x}] -number_of_straps 2

# M8 and M9 straps
# M9 (vertical) lies under the bump columns, a VDD and a VSS strap side by side
# at the bump grid's pitch, one pair on the partitions' middle line. M8
# (horizontal) carries the current across to them. Its straps are as wide
# (2.0 um) and as close (1.0 um, the spacing of long M8 edges) as the kit allows.
lassign $::env(TOP_STRAP_M8) m8_width m8_spacing m8_pitch
lassign $::env(TOP_STRAP_M9) m9_width m9_spacing m9_pitch
set m8_offset [offset_for [expr {[lindex $vdd_bumps 0 1] - $m8_width / 2}] $core_y $m8_pitch]
# The M9 pairs start with the net whose bump column lies furthest west
set first_vdd [tcl::mathfunc::min {*}[lmap bump $vdd_bumps {lindex $bump 0}]]
set first_vss [tcl::mathfunc::min {*}[lmap bump $vss_bumps {lindex $bump 0}]]
set m9_first [expr {min($first_vdd, $first_vss)}]
set m9_starts [expr {$first_vdd < $first_vss ? "POWER" : "GROUND"}]
# The offset places a strap's centre, which goes under the bumps
set m9_offset [offset_for $m9_first $core_x $m9_pitch]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset -starts_with $m9_starts

# Vias
# pdngen's default arrays from M6 up break the kit's via spacing, so the cut
# pitch is given for M6 to M7 and M8 to M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: the top's M7 straps land on their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells psb_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# M5 straps over each macro tie its M4 rails to the M6 straps, and M7 straps over
# it take the macro's current straight up to M8. With only the strip's M7 pair
# over it, the current ran up to 9 um along the thin M6 straps.
lassign $::env(MACRO_STRAP_M5) macro_width macro_spacing macro_pitch
lassign $::env(TOP_SRAM_STRAP_M7) sram_m7_width sram_m7_spacing sram_m7_pitch
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width $macro_width -spacing $macro_spacing -pitch $macro_pitch -offset [expr {$macro_pitch / 2}]
add_pdn_stripe -grid sram -layer M7 -width $sram_m7_width -spacing $sram_m7_spacing -pitch $sram_m7_pitch -offset [expr {$sram_m7_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "supply net $net is not connected"
  }
}

# Bumps
# Every feed point must lie on an M9 strap of its net. The points are written out
# as the sign-off's power sources.
proc m9_boxes {net_name} {
  set boxes {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  return $boxes
}

# The array must also reach within one bump pitch of every die edge; a die that
# has grown past it needs a new list.
set die [$block getDieArea]
foreach {net bumps} [list VDD $vdd_bumps VSS $vss_bumps] {
  set xs [lmap bump $bumps {lindex $bump 0}]
  set ys [lmap bump $bumps {lindex $bump 1}]
  set gaps [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [expr {[microns [$die xMax]] - [tcl::mathfunc::max {*}$xs]}] [expr {[microns [$die yMax]] - [tcl::mathfunc::max {*}$ys]}]]
  if {[tcl::mathfunc::max {*}$gaps] > $m9_pitch} {
    error "the $net bumps leave [tcl::mathfunc::max {*}$gaps] um to a die edge, over the pitch of $m9_pitch um"
  }
}

set sources [open $results/power_sources.toml w]
puts $sources "# Feed points of the supply bumps, written by the floorplan from flow/laumontite_psb/bumps.tcl"
puts $sources "\[power\]"
foreach {net bumps} [list VDD $vdd_bumps VSS $vss_bumps] {
  set boxes [m9_boxes $net]
  set points {}
  foreach bump $bumps {
    lassign $bump x y
    foreach offset $bump_feed_offsets {
      set point_x [expr {round($x * $dbu)}]
      set point_y [expr {round(($y + $offset) * $dbu)}]
      set found 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "bump feed point ($x, [expr {$y + $offset}]) is on no M9 strap of $net"
      }
      lappend points [format {["M9", %g, %g]} $x [expr {$y + $offset}]]
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
  puts "Bumps: [llength $bumps] on $net, [llength $points] feed points"
}
close $sources
