# Pins from the level's committed pin file (scripts/pin_file.py), by port name
proc place_pin_file {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      error "$path: not seven fields in '$line'"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file

  # Every port has a row and every row a port
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $rows [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  set unknown {}
  foreach port [dict keys $rows] {
    if {[$block findBTerm $port] eq "NULL"} {
      lappend unknown $port
    }
  }
  if {[llength $missing] || [llength $unknown]} {
    error "$path: no row for [llength $missing] ports ([lrange $missing 0 9]), no port for [llength $unknown] rows ([lrange $unknown 0 9])"
  }

  dict for {port row} $rows {
    lassign $row edge layer_name x y width height
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "$path: $port is on $layer_name, which the kit does not have"
    }
    set bterm [$block findBTerm $port]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set x1 [expr {round($x * $dbu)}]
    set y1 [expr {round($y * $dbu)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 [expr {$x1 + round($width * $dbu)}] [expr {$y1 + round($height * $dbu)}]
    $bpin setPlacementStatus FIRM
  }
  puts "Pins from $path: [dict size $rows]"
}
