# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR PARTITION_LIB RTL_FILES..
# PARTITION_LIB is the slow timing view of cre_antenna for the top, or "-" to leave the partitions untimed.

lassign $argv level out_dir partition_lib
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 4

# Libraries at the slow corner: cells first, then the SRAMs, then the hardened partition
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
if {$level eq "cre_top"} {
    lappend macros RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
if {$level eq "cre_top" && $partition_lib ne "-"} {
    read_liberty $partition_lib
}

# Technology and cell abstracts, for the wire estimate
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells
# Scan flops are swapped in after the floorplan, so synthesis maps plain flops that have a scan twin.
set_dont_use -quiet {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_IOPad*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Registers keep their names and polarity, and equal or constant ones stay, so the netlist pairs one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $level -ignore_assertions $rtl_files
if {$level eq "cre_top"} {
    read_rtl -blackbox cre_antenna
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Instantiated clock gates stay as written, also where an enable is constant in the top's wiring
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_wns > $out_dir/timing.txt
report_tns >> $out_dir/timing.txt
report_checks -path_count 20 -group_path_count 20 >> $out_dir/timing.txt

# Netlist, register record and the reference for the equivalence check
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
