# One mode's constraints written from the routed database, with the port budgets as numbers
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. [flow_env LEVEL cre_antenna] setup.tcl]
set_thread_count $threads
set mode [flow_env SIGNOFF_MODE func]
set out_dir [file join $build_dir constraints]
file mkdir $out_dir

flow_read_libraries
read_db [file join $build_dir final.odb]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $build_dir final_$corner.spef]
}

# The SDC goes in after the wires, as sign-off reads it, so that each port budget takes the
# register nearest the mean clock arrival of the built tree as its reference pin.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc -digits 6 [file join $out_dir ${design}_$mode.sdc]

# Worst slacks under the level's own SDC, for the check of the written file
set file [open [file join $out_dir ${design}_$mode.slack] w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $file "$corner $side [format %.6f [sta::worst_slack -$side -corner $corner]]"
  }
}
close $file
