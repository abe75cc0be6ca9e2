source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_stage floorplan

# Supplies; the array supply of the SRAMs is joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset [expr {$tm1_strap_centre - $tm1_strap_width / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $tm1_via_columns

# The SRAMs' supply pins run upright on Metal4: Metal5 straps cross them.
# Metal5 straps over the band left the rails unconnected (PDN-0179), so they stay over the strips.
define_pdn_grid -name strips -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid strips -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_connect -grid strips -layers {Metal4 Metal5}
add_pdn_connect -grid strips -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

flow_save_stage pdn
