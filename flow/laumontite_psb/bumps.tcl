# Supply bumps of the top, centres in um
# VDD and VSS bumps each stand on a 50 um grid, the two grids 25 um apart in x
# and y. Each bump is a 16 um pad over the M9 strap of its net, and is fed at
# three points on that strap, at its centre and 6 um above and below it. These
# points are the power sources of the top's IR analysis.
#
# The columns stand 4 um east of a grid from x = 15 um, so that the VDD column
# at x = 194 um and the VSS column at x = 219 um lie 12.4 and 12.6 um either
# side of the partitions' middle (x = 206.4 um). The sign-off analysis draws
# each partition's current at that line (run 016).
set bump_pad 16
set bump_feed_offsets {-6 0 6}
set bump_pitch 50
set bump_rows 18
set vdd_columns {44 94 144 194 244 294 344}
set vss_columns {19 69 119 169 219 269 319 369}
set vdd_first_row 14
set vss_first_row 39

set vdd_bumps {}
set vss_bumps {}
for {set row 0} {$row < $bump_rows} {incr row} {
  foreach x $vdd_columns { lappend vdd_bumps [list $x [expr {$vdd_first_row + $row * $bump_pitch}]] }
  foreach x $vss_columns { lappend vss_bumps [list $x [expr {$vss_first_row + $row * $bump_pitch}]] }
}

# Columns with a bump every 25 um: the west strip's two (over the SRAMs and the
# top's logic), so that no M8 strap there is more than 12.5 um of M9 from a
# bump, and the two beside the partitions' middle line. The extra bumps take
# the rows of the other net, 25 um from a bump of that net on either side.
set dense_vdd_columns {44 194}
set dense_vss_columns {19 219}
for {set row 0} {$row < $bump_rows} {incr row} {
  foreach x $dense_vdd_columns { lappend vdd_bumps [list $x [expr {$vss_first_row + $row * $bump_pitch}]] }
  foreach x $dense_vss_columns { lappend vss_bumps [list $x [expr {$vdd_first_row + $row * $bump_pitch}]] }
}
