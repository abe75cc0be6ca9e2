# Leaf nets of the clock trees of a routed layout at one corner: for each net that reaches a
# register's, a macro's or a partition's clock pin, its driver, sinks, routed length and the
# worst slew at its clock pins, by the flow's own extraction of that corner.
#
# Run in the router's shell from the project's root:
#   STAGE_DIR=<level's build folder> BLOCK_DIR=<partition's build folder> CORNER=typ \
#   LEVEL=cre_top OUT=<file> <router> -exit scripts/clock_leaves.tcl
# It writes one line a leaf net to OUT and a summary to the log, and stops with an error where
# the stage, its SPEF or the corner's libraries are missing.
foreach name {STAGE_DIR CORNER LEVEL OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "clock_leaves: $name is not set" }
}
set ::env(BUILD_DIR) $::env(STAGE_DIR)
if {[info exists ::env(BLOCK_DIR)]} { set ::env(BLOCK_BUILD_DIR) $::env(BLOCK_DIR) }
source [file join [pwd] flow/lib/common.tcl]
source [file join [pwd] flow $::env(LEVEL) setup.tcl]
set corner $::env(CORNER)
set stage [flow_env STAGE final]
set spef [file join $::env(STAGE_DIR) ${stage}_$corner.spef]
if {![file exists $spef]} { error "clock_leaves: no $spef" }
flow_read_libraries $corner
read_db [file join $::env(STAGE_DIR) $stage.odb]
flow_read_constraints_after_tree
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { error "clock_leaves: clock pin [get_full_name $pin] has no net" }
  dict lappend leaves [get_full_name $net] $pin
}

set out [open $::env(OUT) w]
puts $out "# net driver master driver_x driver_y sinks bbox_w bbox_h routed_um worst_slew_ps worst_pin pin_cap_pf centroid_um"
set rows {}
foreach name [dict keys $leaves] {
  set pins [dict get $leaves $name]
  set dbnet [$block findNet $name]
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} { error "clock_leaves: leaf net $name is not routed" }
  set length [expr {[$wire getLength] / double($dbu)}]
  set driver ""
  foreach iterm [$dbnet getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    set dname "port"; set dmaster "-"
    set bterm [lindex [$dbnet getBTerms] 0]
    set dbox [[lindex [$bterm getBPins] 0] getBBox]
    set dx [expr {([$dbox xMin] + [$dbox xMax]) / 2.0 / $dbu}]
    set dy [expr {([$dbox yMin] + [$dbox yMax]) / 2.0 / $dbu}]
  } else {
    set dinst [$driver getInst]
    set dname [$dinst getName]
    set dmaster [[$dinst getMaster] getName]
    set loc [$dinst getLocation]
    set dx [expr {[lindex $loc 0] / double($dbu)}]
    set dy [expr {[lindex $loc 1] / double($dbu)}]
  }
  set xs {}; set ys {}
  set worst 0.0; set worst_pin ""
  foreach pin $pins {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [$box xMin]; set y [$box yMin]
    }
    lappend xs $x; lappend ys $y
    set slew [get_property $pin slew_max]
    if {$slew eq "" || ![string is double -strict $slew]} {
      error "clock_leaves: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  # Sinks' pin capacitance, as the timer counts it on the net
  with_output_to_variable text [list report_net -digits 5 $name]
  if {![regexp {Pin capacitance:\s*([0-9.]+(?:[eE]-?[0-9]+)?)(?:-([0-9.]+(?:[eE]-?[0-9]+)?))?} $text -> low high]} {
    error "clock_leaves: no pin capacitance for $name"
  }
  set pin_cap [expr {$high ne "" ? $high : $low}]
  # Distance from the driver to the middle of its sinks' pins
  set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0 / $dbu}]
  set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0 / $dbu}]
  set centroid [expr {abs($cx - $dx) + abs($cy - $dy)}]
  set w [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set h [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  # The library's time unit is ns.
  set slew_ps [expr {$worst * 1000.0}]
  lappend rows [list $name $dname $dmaster [format %.1f $dx] [format %.1f $dy] [llength $pins] \
    [format %.1f $w] [format %.1f $h] [format %.1f $length] [format %.1f $slew_ps] $worst_pin $pin_cap [format %.1f $centroid]]
}
set rows [lsort -real -decreasing -index 8 $rows]
foreach row $rows { puts $out [join $row " "] }
close $out

set lengths {}
set slews {}
foreach row $rows { lappend lengths [lindex $row 8]; lappend slews [lindex $row 9] }
set count [llength $rows]
set over {}
foreach limit {200 300 400 500} {
  set n 0
  foreach l $lengths { if {$l > $limit} { incr n } }
  lappend over "$n over $limit um"
}
puts "clock_leaves: $::env(LEVEL) $stage $corner: $count leaf nets, longest [lindex $lengths 0] um, [join $over {, }]"
set top [lindex [lsort -real -decreasing -index 9 $rows] 0]
puts "clock_leaves: worst clock pin slew [lindex $top 9] ps at [lindex $top 10] (net [lindex $top 0], [lindex $top 8] um)"
