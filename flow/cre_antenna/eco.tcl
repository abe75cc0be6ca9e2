source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_routed_stage route
set_routing_layers -signal [join $signal_layers -]

# Limits with a wider margin on the routed wires. The partition's flow does not run this
# stage while sign-off finds nothing to mend in it.
flow_eco_repair $eco_design_margin

flow_save_stage eco
flow_extract_for_timing
flow_report_timing eco
