source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_routed_stage groute
set_routing_layers -signal [join $signal_layers -]
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc [file join $build_dir route.drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -droute_time_limit $route_time_limit

# Repair on the extracted wires, which route again where they change. Sign-off reads the
# slow corner with 12% more capacitance than the kit's nominal rules, so setup keeps a
# margin for that. The router's make include names the command, where the router has
# one; without it the change stage's repair on the routed database stands in.
set rules $kit(flow_platform)/IHP_rcx_patterns.rules
set routed_repair [flow_env LAYOUT_ROUTED_REPAIR ""]
if {$routed_repair ne ""} { eval $routed_repair }
check_antennas -report_file [file join $build_dir route.antenna.rpt]

# Saved ahead of the extraction, which drops the router's patches
flow_save_stage route
flow_extract_for_timing
flow_report_timing route
