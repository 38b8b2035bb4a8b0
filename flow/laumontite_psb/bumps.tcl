# Supply bumps of the top, centres in um
# The bumps stand in columns 50 um apart, each column a VDD and a VSS M9 strap
# side by side, with VDD bumps on one set of rows and VSS bumps on the rows
# 25 um between them. Each bump is a 16 um pad over the M9 strap of its net,
# and is fed at three points on that strap, at its centre and 6 um above and
# below it. These points are the power sources of the top's IR analysis.
#
# One column stands on the partitions' shared middle line: the sign-off
# analysis draws each partition's current from its M6 pins on that line, so the
# current rises there straight to M9. With the two nets' columns 25 um apart
# and 12.5 um off that line, the current ran 12.5 um along M8 first, and VSS
# dropped 1.998% against 2.0% (run 020). The other columns step out by 50 um to
# the die's edges, and the rows from the south edge to the north, as far as a
# whole pad fits inside the die.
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
lassign $::env(TOP_STRAP_M9) m9_strap_width m9_strap_spacing
set pair_offset [expr {($m9_strap_width + $m9_strap_spacing) / 2.0}]
set vdd_columns [bump_line [expr {$partition_middle - $pair_offset}] $bump_die_width $bump_pitch $bump_pad]
set vss_columns [bump_line [expr {$partition_middle + $pair_offset}] $bump_die_width $bump_pitch $bump_pad]
set vdd_rows [bump_line $vdd_first_row $bump_die_height $bump_pitch $bump_pad]
set vss_rows [bump_line $vss_first_row $bump_die_height $bump_pitch $bump_pad]

set vdd_bumps {}
set vss_bumps {}
foreach y $vdd_rows { foreach x $vdd_columns { lappend vdd_bumps [list $x $y] } }
foreach y $vss_rows { foreach x $vss_columns { lappend vss_bumps [list $x $y] } }
puts [format "Bump grid: VDD columns %s, VSS columns %s, %d VDD and %d VSS rows" \
  $vdd_columns $vss_columns [llength $vdd_rows] [llength $vss_rows]]
