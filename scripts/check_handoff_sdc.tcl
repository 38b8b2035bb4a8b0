# Hand-off SDC read by the timer alone against the hand-off netlist and Liberty of one corner
set kit $::env(KIT_DIR)
set corner $::env(CORNER)
set suffix [dict get {slow SS fast FF typical TT} $corner]
foreach vt $::env(CELL_VTS) {
  set flavor [dict get {R RVT L LVT SL SLVT} $vt]
  foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[format $family $flavor $suffix]
  }
}

# The SRAM models have one view, used at every corner
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(BLOCK_LIBERTY)] && $::env(BLOCK_LIBERTY) ne ""} {
  read_liberty $::env(BLOCK_LIBERTY)
}

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN_TOP)

# The SDC must read without a single message
set sdc $::env(SDC_FILE)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} problem]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  puts "FAIL [file tail $sdc]: [expr {$failed ? "stopped: $problem" : "messages while reading"}]"
  if {$messages ne ""} {
    puts $messages
  }
  exit 1
}
puts "PASS [file tail $sdc]: read with no message against $::env(DESIGN_TOP) ([file tail [lindex $::env(NETLISTS) end]]) at $corner;\
 clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# The timer's own setup check, for the record
sta::redirect_string_begin
check_setup -verbose
set setup [string trim [sta::redirect_string_end]]
set headlines [lsearch -all -inline -not -regexp [split $setup \n] {^\s}]
puts "check_setup: [expr {$setup eq "" ? "clean" : [join $headlines " "]}]"
if {$setup ne ""} {
  puts $setup
}
