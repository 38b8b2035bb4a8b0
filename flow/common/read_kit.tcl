# ASAP7 views for every layout step
set kit $::env(KIT_DIR)
set vts $::env(CELL_VTS)

# Physical views
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeram_256x64.lef

# Timing views, one set a corner
proc corner_liberty_files {corner} {
  global kit vts
  set suffix [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt $vts {
    set flavor [expr {$vt eq "R" ? "RVT" : $vt eq "L" ? "LVT" : "SLVT"}]
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $kit/lib/NLDM/asap7sc7p5t_[format $family $flavor $suffix]
    }
  }
  # The SRAM models have one view, used at every corner
  lappend files $kit/lib/NLDM/fakeram_256x128.lib $kit/lib/NLDM/fakeram_256x64.lib
  return $files
}

set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_liberty_files $corners] {
    read_liberty $file
  }
}
