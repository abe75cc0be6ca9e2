# Procs shared by the layout scripts of both levels

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# The kit's views as the ORFS platform packs them, which sign-off reads too
proc flow_kit_files {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set ::kit(flow_platform) $platform
  set ::kit(tech_lef) $platform/lef/sg13g2_tech.lef
  set ::kit(cell_lef) $platform/lef/sg13g2_stdcell.lef
  foreach corner {slow fast typ} {
    set ::kit(lib,$corner) [lindex [lsort [glob $platform/lib/sg13g2_stdcell_${corner}_1p*V_*C.lib]] 0]
  }
  set ::kit(sram_lef) $platform/lef
  set ::kit(sram_lib) $platform/lib
}

# Macros are read by master name; a hardened block brings its own views.
proc flow_read_libraries {{corners {slow fast}}} {
  flow_kit_files
  if {[llength $corners] > 1} { define_corners {*}$corners }
  read_lef -tech $::kit(tech_lef)
  read_lef -library $::kit(cell_lef)
  foreach master $::sram_masters {
    read_lef -library $::kit(sram_lef)/$master.lef
  }
  foreach block $::hard_blocks {
    read_lef -library [flow_block_view $block lef]
  }
  foreach corner $corners {
    set files [list $::kit(lib,$corner)]
    foreach master $::sram_masters {
      lappend files [lindex [glob $::kit(sram_lib)/${master}_${corner}_*.lib] 0]
    }
    foreach block $::hard_blocks {
      lappend files [flow_block_view $block $corner]
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc flow_block_view {block kind} {
  set dir [file join $::build_root $block abstract]
  if {[info exists ::block_build_dir]} { set dir [file join $::block_build_dir abstract] }
  switch $kind {
    lef     { return $dir/$block.lef }
    default { return $dir/${block}_$kind.lib }
  }
}

proc flow_read_constraints {} {
  read_sdc $::sdc_file
  source $::kit(flow_platform)/setRC.tcl
  set_dont_use $::dont_use
}

proc flow_load_netlist {} {
  flow_read_libraries
  read_verilog [flow_plain_netlist $::netlist]
  link_design $::design
  flow_read_constraints
}

# The netlist reader takes no parameter values on instances. A hardened block's own
# synthesis fixes its parameters, so they are dropped from a copy of the netlist.
proc flow_plain_netlist {netlist} {
  set in [open $netlist]
  set text [read $in]
  close $in
  set count [regsub -all {\s+#\((?:\s*\.\w+\s*\([^()]*\)\s*,?)+\s*\)} $text {} text]
  if {$count == 0} { return $netlist }
  puts "netlist: parameter values dropped from $count instances"
  set copy [file join $::build_dir [file rootname [file tail $netlist]]_plain.v]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

proc flow_load_stage {stage} {
  flow_read_libraries
  read_db [file join $::build_dir $stage.odb]
  flow_read_constraints
}

proc flow_save_stage {stage} {
  set base [file join $::build_dir $stage]
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}

# The kit's cells sit on a 0.48 by 3.78 um site; the lower tracks follow it.
proc flow_make_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc flow_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Bank (or strip) number from an instance name such as u_bank2/u_macro
proc flow_index_of {name pattern} {
  if {[regexp $pattern $name -> index]} { return $index }
  return -1
}

proc flow_macros {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} { lappend found $inst }
  }
  return $found
}

# With a map of masters, cells count at the size of the master that they will become.
proc flow_std_cell_area {{swap {}}} {
  set area 0.0
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} { continue }
    if {[dict exists $swap [$master getName]]} {
      set master [$db findMaster [dict get $swap [$master getName]]]
    }
    set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
  }
  return $area
}

# Routing obstructions over a macro on the listed layers, open on the pin side so
# that the pins stay reachable.
proc flow_block_routing_over {inst layers pin_side_gap} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set box [$inst getBBox]
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  set gap [flow_dbu $pin_side_gap]
  switch [$inst getOrient] {
    R0 { incr y1 $gap }
    MX { incr y2 -$gap }
    R180 { incr y2 -$gap }
    MY { incr y1 $gap }
  }
  foreach name $layers {
    odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
  }
}

proc flow_halo {inst halo} {
  set box [$inst getBBox]
  set d [flow_dbu $halo]
  set die [[ord::get_db_block] getDieArea]
  set x1 [expr {max([$box xMin] - $d, [$die xMin])}]
  set y1 [expr {max([$box yMin] - $d, [$die yMin])}]
  set x2 [expr {min([$box xMax] + $d, [$die xMax])}]
  set y2 [expr {min([$box yMax] + $d, [$die yMax])}]
  odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
}

proc flow_place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [flow_dbu $x] [flow_dbu $y]
  $inst setPlacementStatus FIRM
}

# Setup and hold at placement, written for the run table
proc flow_report_timing {stage} {
  set wns [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set file [open [file join $::build_dir $stage.metrics] w]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} { incr cells }
  }
  puts $file "wns_ns [format %.3f $wns]"
  puts $file "tns_ns [format %.3f $tns]"
  puts $file "hold_ns [format %.3f $hold]"
  puts $file "std_cells $cells"
  puts $file "std_cell_area_um2 [format %.1f [flow_std_cell_area]]"
  close $file
  report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > [file join $::build_dir $stage.setup.rpt]
  report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack \
    > [file join $::build_dir $stage.hold.rpt]
  puts "metrics $stage: wns $wns tns $tns hold $hold cells $cells"
}

# Ports whose names match any of the patterns, less those already taken
proc flow_ports_matching {patterns taken} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    if {[dict exists $taken $name]} { continue }
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

# Regions come as {region patterns} pairs; a port goes to the first that matches, unless
# it is among the ports already placed.
proc flow_constrain_pins {regions {placed {}}} {
  set taken [dict create]
  foreach name $placed { dict set taken $name 1 }
  foreach {region patterns} $regions {
    set names [flow_ports_matching $patterns $taken]
    foreach name $names { dict set taken $name 1 }
    if {[llength $names] == 0} { continue }
    puts "pins: [llength $names] on $region"
    set_io_pin_constraint -pin_names $names -region $region
  }
}

proc flow_write_floorplan_metrics {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [flow_um [[$inst getBBox] getDX]] * [flow_um [[$inst getBBox] getDY]]}]
    }
  }
  set cells [flow_std_cell_area]
  set util [expr {$cells / ($core_area - $macro_area)}]
  set file [open [file join $::build_dir $stage.metrics] w]
  puts $file "die_um [format %.2f [flow_um [$die dx]]] [format %.2f [flow_um [$die dy]]]"
  puts $file "core_um [format %.2f [flow_um [$core dx]]] [format %.2f [flow_um [$core dy]]]"
  puts $file "macro_area_um2 [format %.1f $macro_area]"
  puts $file "std_cell_area_um2 [format %.1f $cells]"
  puts $file "utilization [format %.4f $util]"
  close $file
  puts "floorplan: die [format %.2f [flow_um [$die dx]]] x [format %.2f [flow_um [$die dy]]] um,\
    utilization [format %.3f $util] of the core less macros"
}

# From global placement to a legal, repaired placement and its reports.
# PLACE_STOP=global ends after global placement, as CI does.
proc flow_place_finish {} {
  estimate_parasitics -placement
  flow_report_timing global_place
  if {[flow_env PLACE_STOP ""] eq "global"} {
    flow_save_stage global_place
    return
  }

  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  improve_placement
  check_placement -verbose

  estimate_parasitics -placement
  flow_report_timing place

  # Routability estimate; the log's final congestion report gives the overflow.
  global_route -verbose -allow_congestion
  flow_save_stage place
}
