source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_stage pdn
set_routing_layers -signal [join $signal_layers -]

# First placement, for the scan order
global_placement -density $place_density -skip_io
source [file join $flow_root flow/scan/stitch.tcl]
global_connect

global_placement -density $place_density -timing_driven -skip_initial_place
flow_place_finish
