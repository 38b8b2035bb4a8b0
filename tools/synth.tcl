# Synthesis of one level at the slow corner, run from the project root:
#   gatesyn tools/synth.tcl LEVEL OUT_DIR RTL_FILES..
set level [lindex $argv 0]
set out [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out

set_thread_count 4

# Standard cells: slow corner, three thresholds; the first file sets ps and fF
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}

# Macros last
read_liberty $lib_dir/fakeram_256x128.lib
if {$level eq "laumontite_psb"} {
  read_liberty $lib_dir/fakeram_256x64.lib
  # The partition's budget view, which make writes from committed files
  read_liberty $::env(PARTITION_LIBERTY)
}

# Cells kept out: the kit's weak cells, flops without a scan twin (DFFHQx4),
# falling-edge flops and latches. Scan flops come with scan insertion, and no
# clock gate is inferred beside those that the RTL places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their names, polarity and number for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources; the partition is a hardened block at the top
if {$level eq "laumontite_psb"} {
  read_rtl -top $level -blackbox psb_partition $rtl_files
} else {
  read_rtl -top $level $rtl_files
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Aim 5% past the sign-off derate, to leave room for placement and scan
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# Threshold mix, counted on the written netlist
set counts [dict create R 0 L 0 SL 0]
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\S+_ASAP7_75t_(R|L|SL)\s} $line -> vt]} {
    dict incr counts $vt
  }
}
close $netlist
set total 0
dict for {vt count} $counts {
  incr total $count
}
set report [open $out/thresholds.txt w]
dict for {vt count} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
close $report
