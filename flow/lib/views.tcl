# Abstract and timing view of a placed hardened block, one corner a session
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. [flow_env LEVEL cre_antenna] setup.tcl]
set_thread_count $threads
set corner [flow_env VIEW_CORNER slow]
set stage [flow_env VIEW_STAGE place]
set out_dir [file join $build_dir abstract]
file mkdir $out_dir

flow_read_libraries [list $corner]
read_db [file join $build_dir $stage.odb]

# The driving cell of the inputs would be counted into every arc of the view, so the
# constraints are read without it.
set in [open $sdc_file]
set out [open [file join $out_dir views.sdc] w]
foreach line [split [read $in] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $out $line }
}
close $in
close $out
# A routed block is timed on its extracted wires, through its built tree
if {$stage eq "final"} { set ::clock_tree_built 1 }
read_sdc [file join $out_dir views.sdc]
source $kit(flow_platform)/setRC.tcl
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef [file join $build_dir final_$corner.spef]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $out_dir ${design}_$corner.lib]
if {$corner eq "slow"} {
  set lef [file join $out_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The grid pin layer holds only the supply straps, which stay in the view as pins, so its
  # blanket obstruction is taken out: the next level may route between the straps.
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set skip 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} { set in_obs 1 }
    if {$in_obs && $word eq "LAYER"} { set skip [expr {[lindex [string trim $line] 1] eq $grid_pin_layer}] }
    if {$in_obs && $word eq "END"} { set in_obs 0; set skip 0 }
    if {!$skip} { lappend kept $line }
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
}
