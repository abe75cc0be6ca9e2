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
    if {![$master isCore] || [flow_is_fill $master]} { continue }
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
  set cells [flow_count_core_cells]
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

  # Every switching port meets a buffer first. buffer_ports leaves out the inputs under
  # case analysis (the scan controls), which get theirs one by one.
  buffer_ports -inputs -outputs -buffer_cell $::port_buffer_master
  flow_buffer_held_inputs $::port_buffer_master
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

# Constraints again once the tree stands, so that the port budgets count from the
# registers' mean clock arrival, as sign-off reads them.
proc flow_read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set_dont_use $::dont_use
}

proc flow_load_routed_stage {stage} {
  flow_load_stage $stage
  flow_read_constraints_after_tree
}

# Clock arrival at each macro clock pin against the mean of the rising-edge registers,
# per corner, for the clock stage's report
proc flow_report_clock_arrivals {stage masters} {
  set file [open [file join $::build_dir $stage.clock.rpt] w]
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    set low 1e9
    set high -1e9
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set inst [$pin instance]
      if {[get_property $inst is_macro]} { continue }
      set at [flow_pin_arrival $pin $corner]
      if {$at eq ""} { continue }
      set sum [expr {$sum + $at}]
      incr count
      set low [expr {min($low, $at)}]
      set high [expr {max($high, $at)}]
    }
    if {$count == 0} { continue }
    set mean [expr {$sum / $count}]
    puts $file "$corner registers $count mean [format %.3f $mean] min [format %.3f $low] max [format %.3f $high]"
    puts "clock: $corner registers $count mean [format %.3f $mean] min [format %.3f $low] max [format %.3f $high] ns"
    foreach name [flow_macro_clock_pins $masters] {
      set at [flow_pin_arrival [get_pins $name] $corner]
      if {$at eq ""} { continue }
      puts $file "$corner $name [format %.3f $at] ([format %+.3f [expr {$at - $mean}]])"
    }
  }
  close $file
}

proc flow_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Clock pins of the macros of the given masters, by full name
proc flow_macro_clock_pins {masters} {
  set names {}
  foreach inst [flow_macros $masters] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} { continue }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [sta::is_clock $pin]} { lappend names [get_full_name $pin] }
    }
  }
  return $names
}

# Global route with the level's capacity adjustments. A route that ends with overflow
# stops the run: its congestion report and map are kept for a look first.
proc flow_global_route {stage} {
  set_routing_layers -signal [join $::signal_layers -]
  foreach {layer share} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  set report [file join $::build_dir $stage.congestion.rpt]
  if {[catch {global_route -congestion_report_file $report -verbose} message]} {
    puts "global route: $message"
    write_db [file join $::build_dir $stage.failed.odb]
    error "global route did not converge; see $report"
  }
}

# Setup, then hold with the wider margin into the macros' clock pins, in this session only
proc flow_repair_timing {macro_masters} {
  repair_timing -setup -setup_margin $::setup_margin
  flow_repair_hold [flow_macro_clock_pins $macro_masters]
}

# Hold repair with the wider margin into the given macro clock pins, in this session only. Clocks that are
# asynchronous in function run as one in the scan modes, where their crossings have a hold check; their
# exceptions are lifted for the repair.
proc flow_repair_hold {pins} {
  if {[llength $pins]} {
    set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin - $::hold_margin}] [get_pins $pins]
  }
  # A level that sets port_hold_margin repairs the registers that its data inputs reach to that margin
  set port_pins [flow_port_register_clock_pins]
  if {[llength $port_pins]} {
    puts "hold: [llength $port_pins] registers behind the data inputs repaired to $::port_hold_margin ns"
    set_clock_uncertainty -hold [expr {0.05 + $::port_hold_margin - $::hold_margin}] $port_pins
    foreach pin $port_pins { lappend pins [get_full_name $pin] }
  }
  if {[info exists ::hold_joined_clocks]} {
    foreach {from to} $::hold_joined_clocks {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
  # Resets that the scan modes time like data get their removal check for the repair, as those modes set it
  if {[info exists ::hold_timed_resets]} {
    foreach {port clock} $::hold_timed_resets {
      unset_path_exceptions -hold -from [get_ports $port]
      set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
    }
  }
  repair_timing -hold -hold_margin $::hold_margin
  if {[llength $pins]} { unset_clock_uncertainty -hold [get_pins $pins] }
  if {[info exists ::hold_joined_clocks] || [info exists ::hold_timed_resets]} { read_sdc $::sdc_file }
}

# Clock pins of the standard-cell registers that the data inputs reach, clocks and the inputs named in
# port_hold_skip aside; none where the level sets no port_hold_margin
proc flow_port_register_clock_pins {} {
  if {![info exists ::port_hold_margin]} { return {} }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} { continue }
    set skip 0
    foreach pattern $::port_hold_skip { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend inputs $port }
  }
  set clock_pin [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pin [get_full_name [$pin instance]] $pin
  }
  set found [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} { continue }
    set name [get_full_name $inst]
    if {[dict exists $clock_pin $name]} { dict set found $name [dict get $clock_pin $name] }
  }
  return [dict values $found]
}

# Standard cells without fill and decap
proc flow_count_core_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore] && ![flow_is_fill [$inst getMaster]]} { incr cells }
  }
  return $cells
}

proc flow_is_fill {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]}]
}

# The blocks' abstracts carry no antenna values, so the router can't see what a wire
# across a block's edge does to the gates at its far end. A diode cell goes beside each
# block input and beside each gate that a block output drives.
proc flow_block_antennas {blocks diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      if {[$iterm isInputSignal]} {
        set places [list $iterm]
      } elseif {[$iterm isOutputSignal]} {
        set places {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] isCore]} { lappend places $load }
        }
      } else {
        continue
      }
      foreach place $places {
        lassign [$place getAvgXY] found x y
        if {!$found} { continue }
        set diode [odb::dbInst_create $block $master "block_antenna_$count"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  puts "antennas: $count diode cells beside the blocks' pins and the gates they drive"
  return $count
}

proc flow_buffer_held_inputs {master} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} { continue }
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set direct 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] || [llength [$net getITerms]] > 1} { set direct 1 }
    }
    if {$direct} {
      # Brackets in an instance name don't survive every netlist and SPEF reader.
      set name "[string map {[ _ ] {}} [$bterm getName]]_port"
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -buffer_name $name
    }
  }
}

# Mean clock arrival of a clock's rising-edge registers, by the flow's pin arrival
proc flow_mean_clock_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    set at [flow_pin_arrival $pin $corner]
    if {$at eq ""} { continue }
    set sum [expr {$sum + $at}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Delay cells at the root of a clock's tree until its registers are clocked with those of
# the reference clock, within half a delay cell at the slow corner
proc flow_balance_clock {clock reference cell} {
  set port_net [[[ord::get_db_block] findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
  for {set step 0} {$step < 16} {incr step} {
    estimate_parasitics -placement
    set own [flow_mean_clock_arrival $clock slow]
    set target [flow_mean_clock_arrival $reference slow]
    puts "clock: $clock at [format %.3f $own] ns, $reference at [format %.3f $target] ns (slow)"
    if {$target - $own < 0.25} { break }
    insert_buffer -net [get_nets [$port_net getName]] -buffer_cell $cell -buffer_name ${clock}_balance
  }
  foreach corner {slow fast} {
    puts "clock: $corner $clock [format %.3f [flow_mean_clock_arrival $clock $corner]] ns, $reference [format %.3f [flow_mean_clock_arrival $reference $corner]] ns"
  }
}

# Repair on a routed database: only new and resized cells move, and only their nets are
# routed again.
proc flow_eco_repair {margin {hold 0}} {
  set block [ord::get_db_block]
  flow_extract_for_timing

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  # Repairs can leave a port straight on logic again; it gets its buffer back first.
  flow_buffer_held_inputs $::port_buffer_master
  # The repairs read the extracted wires only while no incremental global route is open.
  repair_design -slew_margin $margin -cap_margin $margin
  repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap
  # With hold set, hold too, on the extracted wires and with the wider margin into the macros' clock pins
  if {$hold} { flow_repair_hold [flow_macro_clock_pins $::sram_masters] }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  puts "eco: [llength $changed] new or resized cells"
  if {[llength $changed] > 0} { detailed_placement }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  if {[llength $changed] == 0} { return 0 }

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $nets] nets routed again"
  # New guides for every net; the detailed router keeps the sound wires that stand.
  flow_global_route eco
  detailed_route -output_drc [file join $::build_dir eco.drc.rpt] \
    -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end]
  check_antennas -report_file [file join $::build_dir eco.antenna.rpt]
  return [llength $changed]
}

# Slew and capacitance violators on the wires as they stand, macro pins aside
proc flow_limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} { continue }
    set pin [lindex $line 0]
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { continue }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Extraction for the timer. The router's make include may name a command that hands the
# wires to the timer at once; otherwise they go through a SPEF file.
proc flow_extract_for_timing {} {
  flow_kit_cut_resistances
  set rules $::kit(flow_platform)/IHP_rcx_patterns.rules
  set command [flow_env LAYOUT_EXTRACT ""]
  if {$command ne ""} {
    {*}$command -ext_model_file $rules
    return
  }
  extract_parasitics -ext_model_file $rules
  set spef [file join $::build_dir timing.spef]
  write_spef $spef
  read_spef $spef
}

# The platform's estimation script sets each via layer's resistance for placement, a tenth of
# what the kit's technology LEF gives per cut (2 against 20 ohms on Via1 to Via4), and the
# extraction reads the layers' resistance. A level that sets extract_kit_cut_resistance takes
# the LEF's values back before it extracts, as sign-off's extraction does.
proc flow_kit_cut_resistances {} {
  if {![info exists ::extract_kit_cut_resistance] || !$::extract_kit_cut_resistance} { return }
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set in [open $::kit(tech_lef)]
  foreach line [split [read $in] \n] {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          set db_layer [$tech findLayer $layer]
          if {$db_layer ne "NULL"} { $db_layer setResistance [lindex $words 1] }
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $in
}
