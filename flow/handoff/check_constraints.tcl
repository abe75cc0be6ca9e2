# A written mode's constraints read alone on the netlist, against the slacks of the level's own SDC
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. [flow_env LEVEL cre_antenna] setup.tcl]
set_thread_count $threads
set mode [flow_env HANDOFF_MODE func]
set dir [file join $build_dir constraints]
set sdc [file join $dir ${design}_$mode.sdc]

# Nothing of the sign-off installation may be left in the file
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(?:source|proc)\s.*$} $text line] || [regexp {\S*(?:at_mean_arrival|mean_clock_arrival|clock_arrival::)\S*} $text line]} {
  error "$sdc still needs the port-arrival procedure: $line"
}

flow_read_libraries
read_verilog [file join $build_dir final.v]
link_design $design
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}
read_sdc $sdc

# write_sdc keeps six digits, so the slacks must agree to well under a picosecond
set file [open [file join $dir ${design}_$mode.slack]]
set own [split [string trim [read $file]] \n]
close $file
if {[llength $own] != 4} { error "[file join $dir ${design}_$mode.slack] holds [llength $own] slacks, expected 4" }
set failed 0
foreach line $own {
  lassign $line corner side expected
  set slack [sta::worst_slack -$side -corner $corner]
  puts [format "constraints %s %s %s: %.4f ns written, %.4f ns own SDC" $mode $corner $side $slack $expected]
  if {abs($slack - $expected) > 0.0001} { set failed 1 }
}
if {$failed} { error "$sdc does not give the worst slacks of the level's own SDC in $mode" }
puts "CONSTRAINTS PASS $design $mode"
