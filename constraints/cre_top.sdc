# Top level cre_top, every mode (SIGNOFF_MODE: func, bist, shift or capture; func when unset)

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set test_mode [expr {$mode in {shift capture}}]

# Clocks
if {$test_mode} {
    set core_period 40.0
    set reg_period 40.0
} else {
    set core_period 8.138
    set reg_period 32.552
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]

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
set_load 0.050 [get_ports -filter "direction == output" tap_*]
set_max_fanout 8 [current_design]

# Port budgets outside the block, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival clk_core]
set at_reg [at_mean_arrival clk_reg]
set at_tck [at_mean_arrival tck]

if {$test_mode} {
    set res_outside 16.0
    set tap_outside 16.0
} else {
    set res_outside 3.3
    set tap_outside 3.7
}
set reg_outside 16.0
# The scan ports carry nothing in func and bist, so they keep their shift share (16 of 40 ns) there too
set scan_outside [expr {0.4 * $core_period}]

# clk_core: residual streams
set res_inputs [get_ports -filter "direction == input" res*]
set res_outputs [get_ports -filter "direction == output" res*]
set_input_delay {*}$at_core -max $res_outside $res_inputs
set_input_delay {*}$at_core -min 0.0 $res_inputs
set_output_delay {*}$at_core -max $res_outside $res_outputs
set_output_delay {*}$at_core -min 0.0 $res_outputs

# clk_core: tap port
set_input_delay {*}$at_core -max $tap_outside [get_ports tap_ready]
set_input_delay {*}$at_core -min 0.0 [get_ports tap_ready]
set tap_outputs [get_ports {tap_valid tap_data*}]
set_output_delay {*}$at_core -max $tap_outside $tap_outputs
set_output_delay {*}$at_core -min 0.0 $tap_outputs

# clk_core: scan
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$at_core -max $scan_outside $scan_inputs
set_input_delay {*}$at_core -min 0.0 $scan_inputs
set_output_delay {*}$at_core -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$at_core -min 0.0 [get_ports scan_out*]

# clk_reg: register port
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$at_reg -max $reg_outside $reg_inputs
set_input_delay {*}$at_reg -min 0.0 $reg_inputs
set_output_delay {*}$at_reg -max $reg_outside $reg_outputs
set_output_delay {*}$at_reg -min 0.0 $reg_outputs

# tck: TAP, half a period outside; tdo leaves a rising-edge register and is read on the next rising edge
set_input_delay {*}$at_tck -max 25.0 [get_ports {tms tdi}]
set_input_delay {*}$at_tck -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$at_tck -max 25.0 [get_ports tdo]
set_output_delay {*}$at_tck -min 0.0 [get_ports tdo]
# trst_n is the TAP's TRST* (IEEE 1149.1) and releases the TAP's registers directly. The driver raises it
# between tck edges with TMS high, so like TMS it has half a period outside in every mode, and it is timed
# against tck (recovery and removal).
set_input_delay {*}$at_tck -max 25.0 [get_ports trst_n]
set_input_delay {*}$at_tck -min 0.0 [get_ports trst_n]

# Resets
if {$test_mode} {
    # The synchronizers pass each reset straight through, so the tester times it like data
    set_input_delay {*}$at_core -max 16.0 [get_ports rst_core_n]
    set_input_delay {*}$at_core -min 0.0 [get_ports rst_core_n]
    set_input_delay {*}$at_reg -max 16.0 [get_ports rst_reg_n]
    set_input_delay {*}$at_reg -min 0.0 [get_ports rst_reg_n]
} else {
    # The resets are asynchronous and reach only reset synchronizers (the partitions keep their own, and
    # rst_core_n also reaches those of the register port's acknowledge on clk_reg and the TAP's done on tck),
    # so their recovery is bounded instead
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
    # No removal check on the asynchronous resets
    set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
}

# Crossings between clk_core and clk_reg, asynchronous in func and bist only
if {!$test_mode} {
    # Register port request, acknowledge and held fields: two-flop synchronizers, delay bounded
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
    # Register port acknowledge and held read data: two-flop synchronizer, delay bounded
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
    # No hold check between asynchronous clocks
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}

# Crossings between tck and clk_core, asynchronous in every mode
# BIST run level: two-flop synchronizer, delay bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# BIST done level and the fail bits it qualifies: two-flop synchronizer, delay bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
