source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_routed_stage clock

# Diodes at the partitions' edges, ahead of routing
flow_block_antennas $hard_blocks $antenna_cell
global_connect
detailed_placement
check_placement -verbose

# Global route, then repair on its wires
flow_global_route groute
estimate_parasitics -global_routing
global_route -start_incremental
flow_repair_timing $sram_masters
detailed_placement
global_route -end_incremental

# Antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file [file join $build_dir groute.antenna.rpt]

estimate_parasitics -global_routing
flow_report_timing groute
flow_save_stage groute
