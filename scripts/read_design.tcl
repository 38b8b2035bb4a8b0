# Liberty, netlists, constraints and parasitics of one corner, for the timing checks

# Kit cells of the corner
set kit $::env(KIT_DIR)
set suffix [dict get {slow SS fast FF typical TT} $::env(CORNER)]
foreach vt $::env(CELL_VTS) {
  set flavor [dict get {R RVT L LVT SL SLVT} $vt]
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${suffix}_nldm_*]
  }
}

# The SRAM models have one view, used at every corner
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(BLOCK_LIBERTY)] && $::env(BLOCK_LIBERTY) ne ""} {
  read_liberty $::env(BLOCK_LIBERTY)
}

# Netlists, linked from Liberty alone
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN_TOP)

# A cell without a timing model is linked as an empty box and its paths vanish
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes]} {
  error "[llength $boxes] cells have no timing model, such as [lindex $boxes 0]"
}

# Parasitics: pairs of instance and SPEF file, "." for the level read
set parasitics_read 0
foreach {instance spef} $::env(PARASITICS) {
  if {![file readable $spef]} {
    error "no parasitics for $instance: $spef"
  }
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
  incr parasitics_read
}

# Constraints of the committed SDC, clocks through the built trees. They come
# after the parasitics, since the port budgets count from the register nearest
# the mean clock arrival, which is chosen when the SDC is read.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Drivers left without parasitics; one that drives no load needs none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set partly_annotated 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partly_annotated"}]
    continue
  }
  set name [string trim $line]
  if {$section eq "" || $name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  # An open output, such as a spare cell's, drives no net at all
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
    continue
  }
  incr $section
}
