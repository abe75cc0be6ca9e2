source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_stage place
set_routing_layers -signal [join $signal_layers -]

# Tree
# The kit's fanout limit of 8 holds on clock nets too, so the leaf clusters stay at 8.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -apply_ndr none
flow_read_constraints_after_tree
estimate_parasitics -placement
report_clock_skew -digits 3
flow_report_clock_arrivals clock_tree $sram_masters

# The banks' data outputs are caught right under their pins, so a bank must not be
# clocked after its capture flops: any bank pin late of the mean is pulled forward.
source [file join $flow_root flow/lib/macro_clock.tcl]
flow_pull_macro_clocks $sram_masters $macro_clock_lead

# Repair behind the tree, with the wider hold margin into the banks
repair_design
estimate_parasitics -placement
flow_repair_timing $sram_masters
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_read_constraints_after_tree
report_clock_skew -digits 3
flow_report_clock_arrivals clock $sram_masters
flow_report_timing clock
flow_save_stage clock
