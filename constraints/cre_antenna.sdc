# Partition cre_antenna, every mode (SIGNOFF_MODE: func, bist, shift or capture; func when unset)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set test_mode [expr {$mode in {shift capture}}]

# Clock
if {$test_mode} {
    set core_period 40.0
} else {
    set core_period 8.138
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_mode is static, 1 only in shift and capture
set_case_analysis $test_mode [get_ports scan_mode]
# scan_en is held for the whole mode: 1 while shifting, 0 otherwise
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets outside the partition, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]

if {$test_mode} {
    set res_outside 16.0
    set block_outside 16.0
} else {
    set res_outside 4.0
    set block_outside 5.0
}
# The scan ports carry nothing in func and bist, so they keep their shift share (16 of 40 ns) there too
set scan_outside [expr {0.4 * $core_period}]

# Residual stream
set res_inputs [get_ports -filter "direction == input" res_*]
set res_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$at_core -max $res_outside $res_inputs
set_input_delay {*}$at_core -min 0.0 $res_inputs
set_output_delay {*}$at_core -max $res_outside $res_outputs
set_output_delay {*}$at_core -min 0.0 $res_outputs

# Broadcast, window, correlation return and BIST
set block_inputs [get_ports {bc_* mbist_start}]
set block_outputs [get_ports {win_* corr_* mbist_done mbist_fail*}]
set_input_delay {*}$at_core -max $block_outside $block_inputs
set_input_delay {*}$at_core -min 0.0 $block_inputs
set_output_delay {*}$at_core -max $block_outside $block_outputs
set_output_delay {*}$at_core -min 0.0 $block_outputs

# Scan
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$at_core -max $scan_outside $scan_inputs
set_input_delay {*}$at_core -min 0.0 $scan_inputs
set_output_delay {*}$at_core -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$at_core -min 0.0 [get_ports scan_out*]

# Core reset
if {$test_mode} {
    # The synchronizer passes the reset straight through, so the tester times it like data
    set_input_delay {*}$at_core -max 16.0 [get_ports rst_core_n]
    set_input_delay {*}$at_core -min 0.0 [get_ports rst_core_n]
} else {
    # rst_core_n is asynchronous and only reaches the reset synchronizer, so its recovery is bounded instead
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_core_n]
    # No removal check on the asynchronous reset
    set_false_path -hold -from [get_ports rst_core_n]
}
