# Fill, the final database, netlist and DEF, and the extracted parasitics of a routed level
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. [flow_env LEVEL cre_antenna] setup.tcl]
set_thread_count $threads
flow_load_routed_stage [flow_env FINISH_FROM route]

# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Saved ahead of the extraction, which drops the router's patches
flow_save_stage final
write_sdc [file join $build_dir final.sdc]

# The kit's rules hold one model, so each corner's SPEF carries the same wires; the
# corners differ in their libraries.
flow_kit_cut_resistances
extract_parasitics -ext_model_file $kit(flow_platform)/IHP_rcx_patterns.rules
foreach corner {slow typ fast} {
  write_spef [file join $build_dir final_$corner.spef]
}
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}
flow_report_timing final
report_clock_skew -digits 3 > [file join $build_dir final.skew.rpt]
flow_report_clock_arrivals final [concat $sram_masters $hard_blocks]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir final.electrical.rpt]
check_antennas -report_file [file join $build_dir final.antenna.rpt]
set file [open [file join $build_dir final.metrics] a]
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [flow_um [[$inst getBBox] getDX]] * [flow_um [[$inst getBBox] getDY]]}]
  }
}
set free [expr {[flow_um [$core dx]] * [flow_um [$core dy]] - $macro_area}]
set cells [flow_std_cell_area]
puts $file "utilization [format %.4f [expr {$cells / $free}]]"
close $file

# A level with blocks hands its own abstract on as well
if {[llength $hard_blocks]} {
  file mkdir [file join $build_dir abstract]
  write_abstract_lef -bloat_occupied_layers [file join $build_dir abstract $design.lef]
}
