# Partition power grid: M1/M2 rails, M5 and M6 straps, M6 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The top's M7 straps land on the M6 straps, so these are the supply pins.
lassign $::env(STRAP_M5) m5_width m5_spacing m5_pitch
lassign $::env(STRAP_M6) m6_width m6_spacing m6_pitch
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Bank macros
# Each macro's supply pins are M4 rails across its width; M5 straps over it tie
# them to the M6 straps above.
lassign $::env(MACRO_STRAP_M5) macro_width macro_spacing macro_pitch
define_pdn_grid -name bank_macro -voltage_domains CORE -macro -cells fakeram_256x128 -grid_over_boundary
add_pdn_stripe -grid bank_macro -layer M5 -width $macro_width -spacing $macro_spacing -pitch $macro_pitch -offset [expr {$macro_pitch / 2}]
add_pdn_connect -grid bank_macro -layers {M4 M5}
add_pdn_connect -grid bank_macro -layers {M5 M6}

pdngen

# Every supply shape, macro rails included, joins its net
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "supply net $net is not connected"
  }
}
