source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_stage place
set_routing_layers -signal [join $signal_layers -]

# Tree
# The partitions' timing views give the insertion delay behind their clock pins, which the
# tree balances against the top's own registers, the port registers among them.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_slew $cts_max_slew -max_skew $cts_max_skew -apply_ndr none
flow_read_constraints_after_tree
estimate_parasitics -placement
report_clock_skew -digits 3
flow_report_clock_arrivals clock_tree [concat $sram_masters $hard_blocks]

# clk_reg's tree is far shorter than clk_core's, which the partitions lengthen. The scan
# modes run both as one clock, so clk_reg's tree is delayed to match.
flow_balance_clock clk_reg clk_core $clock_delay_cell

# The table strips' data outputs are caught under their pins too.
source [file join $flow_root flow/lib/macro_clock.tcl]
flow_pull_macro_clocks $sram_masters $macro_clock_lead

# Repair behind the tree
repair_design -slew_margin $design_margin -cap_margin $design_margin
estimate_parasitics -placement
flow_repair_timing $sram_masters
detailed_placement
check_placement -verbose

estimate_parasitics -placement
flow_read_constraints_after_tree
report_clock_skew -digits 3
flow_report_clock_arrivals clock [concat $sram_masters $hard_blocks]
flow_report_timing clock
flow_save_stage clock
