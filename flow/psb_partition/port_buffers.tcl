# Port buffers after repair
# Placement puts a buffer on every port (buffer_ports), so that the top drives
# and loads the partition through one known cell, but timing repair may take
# such a buffer out again: with the 13 um middle band it left prog_valid[0] and
# prog_valid[1] meeting an OR gate and an inverter (run 019). This puts a
# buffer back on every signal input whose net meets a cell other than a buffer
# or an inverter (repair's own pairs of inverters stand for buffers), and on
# every output whose driver is neither. The clock port is left to
# the tree, and ports held by case analysis (test_mode) to their own nets.
proc is_buffer_inst {inst} {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc restore_port_buffers {buffer_cell skipped_ports} {
  set block [ord::get_db_block]
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set port [$bterm getName]
    if {$port in $skipped_ports} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      set inst_is_buffer [is_buffer_inst [$iterm getInst]]
      if {[$bterm getIoType] eq "INPUT" && !$inst_is_buffer} { set bare 1 }
      if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$inst_is_buffer} { set bare 1 }
    }
    if {!$bare} { continue }
    set name [string map {[ _ ] {}} $port]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    lappend restored $port
  }
  puts "Port buffers put back: [llength $restored] ([join $restored {, }])"
}
