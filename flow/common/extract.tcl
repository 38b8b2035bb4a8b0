# Extraction of a routed DEF in OpenROAD, as the sign-off extraction does it
set kit $::env(KIT_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $::env(CELL_VTS) {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(EXTRACT_DEF)

# Cut resistance
# The technology LEF gives the vias none. The kit's wire values (setRC.tcl)
# give each cut's resistance in kohm, and the extractor reads ohm.
set tech [ord::get_db_tech]
set file [open $kit/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [$tech findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
