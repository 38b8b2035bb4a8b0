# Wire and via values for estimates
source $::env(KIT_DIR)/setRC.tcl
if {[info exists ::env(PNR_PARASITICS_HOOK)]} {
  source $::env(PNR_PARASITICS_HOOK)
}
