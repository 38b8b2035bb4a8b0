# Supply bumps of the top, centres in um
# VDD and VSS bumps each stand on a 50 um grid, the two grids 25 um apart in x
# and y. Each bump is a 16 um pad over the M9 strap of its net, and is fed at
# three points on that strap, at its centre and 6 um above and below it. These
# points are the power sources of the top's IR analysis.
#
# The columns follow the partitions' shared middle line: the sign-off analysis
# draws each partition's current from its M6 pins on that line (run 016), so a
# VDD column stands 12.5 um west of it and a VSS column 12.5 um east. The other
# columns step out by 50 um to the die's edges, and the rows from the south
# edge to the north, as far as a whole pad fits inside the die.
set bump_pad 16
set bump_feed_offsets {-6 0 6}
set bump_pitch 50
set vdd_first_row 14
set vss_first_row 39

set partition_middle {}
set partition_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "psb_partition"} {
    set middle [expr {([microns [[$inst getBBox] xMin]] + [microns [[$inst getBBox] xMax]]) / 2.0}]
    if {$partition_middle ne "" && abs($middle - $partition_middle) > 0.001} {
      error "the partitions do not share one middle line ($partition_middle, $middle)"
    }
    set partition_middle $middle
    set partition_west [microns [[$inst getBBox] xMin]]
  }
}
if {$partition_middle eq ""} { error "no partition is placed" }
set bump_die [$block getDieArea]
set bump_die_width [microns [$bump_die xMax]]
set bump_die_height [microns [$bump_die yMax]]

# Centres from an anchor in steps of the pitch, with the whole pad inside the die
proc bump_line {anchor limit pitch pad} {
  set first [expr {$anchor - floor(($anchor - $pad / 2.0) / $pitch) * $pitch}]
  set line {}
  for {set at $first} {$at + $pad / 2.0 <= $limit} {set at [expr {$at + $pitch}]} {
    lappend line [expr {round($at * 1000) / 1000.0}]
  }
  return $line
}
set vdd_columns [bump_line [expr {$partition_middle - $bump_pitch / 4.0}] $bump_die_width $bump_pitch $bump_pad]
set vss_columns [bump_line [expr {$partition_middle + $bump_pitch / 4.0}] $bump_die_width $bump_pitch $bump_pad]
set vdd_rows [bump_line $vdd_first_row $bump_die_height $bump_pitch $bump_pad]
set vss_rows [bump_line $vss_first_row $bump_die_height $bump_pitch $bump_pad]

set vdd_bumps {}
set vss_bumps {}
foreach y $vdd_rows { foreach x $vdd_columns { lappend vdd_bumps [list $x $y] } }
foreach y $vss_rows { foreach x $vss_columns { lappend vss_bumps [list $x $y] } }

# Columns with a bump every 25 um: those over the west strip (its SRAMs and the
# top's logic), so that no M8 strap there is far from a bump, and the two beside
# the partitions' middle line. The extra bumps take the rows of the other net,
# 25 um from a bump of that net on either side.
set dense_vdd_columns [list [expr {$partition_middle - $bump_pitch / 4.0}]]
set dense_vss_columns [list [expr {$partition_middle + $bump_pitch / 4.0}]]
foreach x $vdd_columns { if {$x < $partition_west} { lappend dense_vdd_columns $x } }
foreach x $vss_columns { if {$x < $partition_west} { lappend dense_vss_columns $x } }
foreach x $dense_vdd_columns {
  set x [expr {round($x * 1000) / 1000.0}]
  foreach y $vss_rows { lappend vdd_bumps [list $x $y] }
}
foreach x $dense_vss_columns {
  set x [expr {round($x * 1000) / 1000.0}]
  foreach y $vdd_rows { lappend vss_bumps [list $x $y] }
}
puts [format "Bump grid: VDD columns %s, VSS columns %s, %d VDD and %d VSS rows" \
  $vdd_columns $vss_columns [llength $vdd_rows] [llength $vss_rows]]
