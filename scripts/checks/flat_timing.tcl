# Flat timing of the top with its partitions linked in as modules, one corner and one mode a session
source [file join [file dirname [info script]] .. .. flow lib common.tcl]

set step [flow_env FLAT_STEP time]
set out_dir [flow_env FLAT_OUT .]
file mkdir $out_dir
set_thread_count [flow_env FLAT_THREADS 1]
flow_kit_files

# Wires of one level from its database, for stages ahead of the final extraction: extracted
# where the level is routed, else estimated. The wires are the same at every corner, so one
# file serves all of them.
if {$step eq "wires"} {
  # The cell library sets the units in which the wire values below are read.
  read_liberty $kit(lib,slow)
  read_db $::env(FLAT_DB)
  source $kit(flow_platform)/setRC.tcl
  set routed 0
  set guided 0
  set unguided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} { continue }
    if {[llength [$net getGuides]]} { incr guided } else { incr unguided }
  }

  # The placement estimate leaves out some nets (about 7% of them on these layouts). Where
  # the database holds global routes for every net, these are taken instead. Behind the
  # clock tree the routes of the placement stage no longer fit the tree's nets, so the
  # placement estimate comes first there and the routes only stand in for the nets it
  # leaves out: the timing session reads the second file over the first.
  if {$routed} {
    extract_parasitics -ext_model_file $kit(flow_platform)/IHP_rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
    puts "FLAT wires extracted"
  } elseif {$guided && !$unguided} {
    estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF)
    puts "FLAT wires estimate_global_routes"
  } elseif {$guided} {
    estimate_parasitics -global_routing -spef_file $::env(FLAT_SPEF_FALLBACK)
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "FLAT wires estimate_placement_over_routes $unguided"
  } else {
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts "FLAT wires estimate_placement"
  }
  exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set netlists [list $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_TOP_NETLIST)]
set tree [flow_env FLAT_TREE 0]
set parasitics [flow_env FLAT_PARASITICS extracted]
set paths [flow_env FLAT_PATHS 5]
set report [file join $out_dir flat_${mode}_$corner.rpt]

# Kit views of the corner, with every SRAM that either netlist instantiates
set masters {}
foreach netlist $netlists {
  set file [open $netlist]
  foreach master [regexp -all -inline {\mRM_IHPSG13_\w+} [read $file]] {
    if {$master ni $masters} { lappend masters $master }
  }
  close $file
}
read_lef -tech $kit(tech_lef)
read_lef -library $kit(cell_lef)
foreach master $masters {
  read_lef -library $kit(sram_lef)/$master.lef
}
read_liberty $kit(lib,$corner)
foreach master $masters {
  read_liberty [lindex [glob $kit(sram_lib)/${master}_${corner}_*.lib] 0]
}

# The partition is a module of the hierarchy, not a macro, so its wires can be read under
# each instance.
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $top
# Linking gives each copy of the module a name of its own (cre_antenna_u_ant1 and so on).
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set ref [get_property $cell ref_name]
  if {$ref eq $block || [string match ${block}_* $ref]} { lappend instances [get_full_name $cell] }
}
set instances [lsort $instances]
if {![llength $instances]} { error "no instance of $block in $top" }

# Each level may come as a list of files, read in order, each over the one before.
foreach file $::env(FLAT_TOP_SPEF) {
  read_spef $file
}
foreach instance $instances {
  foreach file $::env(FLAT_BLOCK_SPEF) {
    read_spef -path $instance $file
  }
}

# Constraints of the top, with the port budgets counted from the mean arrival once the tree stands
set ::env(SIGNOFF_MODE) $mode
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(FLAT_SDC)
if {$tree} { set_propagated_clock [all_clocks] }

set out [open $report w]
proc note {text} {
  puts $::out $text
  puts "FLAT $text"
}

note "design $top instances [join $instances ,] mode $mode corner $corner"
note "parasitics $parasitics"
note "clocks [expr {$tree ? "propagated" : "ideal"}]"
with_output_to_variable text { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $text -> unannotated
note "unannotated_drivers $unannotated"

# Slack of the whole hierarchy
note "setup_slack [format %.4f [sta::worst_slack -max]]"
note "setup_tns [format %.4f [sta::total_negative_slack -max]]"
note "hold_slack [format %.4f [sta::worst_slack -min]]"
note "hold_tns [format %.4f [sta::total_negative_slack -min]]"
close $out
report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count $paths -sort_by_slack -format full_clock_expanded -digits 3 >> $report
set out [open $report a]

# Worst paths across each partition's boundary, in and out
proc worst_slack_through {pins side} {
  with_output_to_variable text [list report_checks -through $pins -path_delay $side -group_path_count 1 -format end -digits 4]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# A hierarchical pin is never marked as a clock, so the clock pins are told by the clock
# sources behind them.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}
proc fed_by_clock {pin} {
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_full_name $start] in $::clock_sources} { return 1 }
  }
  return 0
}

set crossing {}
foreach instance $instances {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input" && [fed_by_clock $pin]} { continue }
    if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
  }
  dict set ports $instance in $inputs
  dict set ports $instance out $outputs
  foreach way {in out} {
    set pins [dict get $ports $instance $way]
    lappend crossing {*}$pins
    set setup [worst_slack_through $pins max]
    set hold [worst_slack_through $pins min]
    note "boundary $instance $way setup [expr {$setup eq "" ? "none" : $setup}] hold [expr {$hold eq "" ? "none" : $hold}]"
  }
}
close $out
report_checks -through $crossing -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded -digits 3 >> $report
report_checks -through $crossing -path_delay min -group_path_count $paths -sort_by_slack -format full_clock_expanded -digits 3 >> $report
set out [open $report a]

if {!$tree} {
  note "clock_report none, the clocks are ideal ahead of the tree"
  close $out
  puts "FLAT done"
  exit
}

# Clock arrival at every rising-edge register of the hierarchy, midway between early and
# late so that the derates cancel. Macros and clock gates are no registers here.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_early]} { return [expr {($rise_early + $rise_late) / 2}] }
      if {[string is double -strict $fall_early]} { return [expr {($fall_early + $fall_late) / 2}] }
    }
  }
  return ""
}

proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set arrival {}
foreach clock [lmap item [all_clocks] { get_name $item }] {
  set times {}
  set macros {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} { continue }
    set time [rise_arrival [get_full_name $pin] $clock]
    if {$time eq ""} { continue }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      lappend macros [get_full_name $pin] $time
      continue
    }
    dict set arrival $clock [get_full_name $cell] $time
    lappend times $time
  }
  if {![llength $times]} {
    note "clock $clock registers 0"
    continue
  }
  lassign [spread $times] low mean high
  note [format "clock %s registers %d min %.4f mean %.4f max %.4f skew %.4f" $clock [llength $times] $low $mean $high [expr {$high - $low}]]
  foreach {pin time} $macros {
    note [format "macro_clock %s %s %.4f %+.4f" $clock $pin $time [expr {$time - $mean}]]
  }

  # The same per level: the top's own registers, then each partition's
  set levels {}
  dict for {name time} [dict get $arrival $clock] {
    set level top
    foreach instance $instances {
      if {[string match "$instance/*" $name]} { set level $instance; break }
    }
    dict lappend levels $level $time
  }
  dict for {level times} $levels {
    lassign [spread $times] low mean high
    note [format "clock_level %s %s registers %d min %.4f mean %.4f max %.4f" $clock $level [llength $times] $low $mean $high]
  }
}

# Boundary registers: those of the top that launch into or capture from a partition's
# pins, and those of the partition on the other side of the same pins. Pins fed only from
# ports (scan enable, reset) are left out, because they reach every register.
proc registers_of {cells} {
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {$name ne "" && [get_property $cell is_sequential]} { lappend names $name }
  }
  return $names
}

proc inside {name instance} {
  string match "$instance/*" $name
}

foreach instance $instances {
  set top_side {}
  set block_side {}
  foreach pin [dict get $ports $instance in] {
    set launch [registers_of [get_fanin -to $pin -startpoints_only -only_cells]]
    if {![llength $launch]} { continue }
    set capture [registers_of [get_fanout -from $pin -endpoints_only -only_cells]]
    foreach name $launch { if {![inside $name $instance]} { lappend top_side $name } }
    foreach name $capture { if {[inside $name $instance]} { lappend block_side $name } }
  }
  foreach pin [dict get $ports $instance out] {
    set capture [registers_of [get_fanout -from $pin -endpoints_only -only_cells]]
    set outside {}
    foreach name $capture { if {![inside $name $instance]} { lappend outside $name } }
    if {![llength $outside]} { continue }
    set launch [registers_of [get_fanin -to $pin -startpoints_only -only_cells]]
    lappend top_side {*}$outside
    foreach name $launch { if {[inside $name $instance]} { lappend block_side $name } }
  }
  set top_side [lsort -unique $top_side]
  set block_side [lsort -unique $block_side]
  foreach clock [dict keys $arrival] {
    set top_times {}
    set block_times {}
    foreach name $top_side { if {[dict exists $arrival $clock $name]} { lappend top_times [dict get $arrival $clock $name] } }
    foreach name $block_side { if {[dict exists $arrival $clock $name]} { lappend block_times [dict get $arrival $clock $name] } }
    if {![llength $top_times] || ![llength $block_times]} { continue }
    lassign [spread $top_times] top_low top_mean top_high
    lassign [spread $block_times] block_low block_mean block_high
    set worst [expr {max(abs($block_high - $top_low), abs($top_high - $block_low))}]
    note [format "boundary_skew %s %s top %d %.4f block %d %.4f skew %+.4f worst %.4f" $instance $clock \
      [llength $top_times] $top_mean [llength $block_times] $block_mean [expr {$block_mean - $top_mean}] $worst]
  }
}
close $out

report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report
puts "FLAT done"
