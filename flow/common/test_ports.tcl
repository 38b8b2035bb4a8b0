# Repair of the test ports' nets (scan_en, test_mode)
# Sign-off holds these nets to the slew limit although the functional
# constraints hold them still by case analysis. The stages lift the case
# analysis around the repair; the router may need an option of its own for
# such nets, which the tool settings pass in PNR_PORT_REPAIR_OPTIONS.
proc test_port_repair_options {} {
  if {[info exists ::env(PNR_PORT_REPAIR_OPTIONS)]} {
    return $::env(PNR_PORT_REPAIR_OPTIONS)
  }
  return {}
}
