# ECO 1: the nets whose pins changed are routed again on release 1.3's wires, and the change stage's
# repair then keeps the slew, capacitance and timing margins. Cells of release 1.3 are held as they are.
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_routed_stage eco1_placed
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]
set db [ord::get_db]

# The global router sees the wires of release 1.3 as they stand and counts the new wires among the table strips
# beyond its capacity (1,366 tracks over, nearly all between x 3,000 and 3,800 um above the table stack), where
# the detailed router has room on the tracks between them. Here its overflow is reported and the detailed
# router judges, whose violations must come to none.
proc flow_global_route {stage} {
  set_routing_layers -signal [join $::signal_layers -]
  foreach {layer share} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -congestion_report_file [file join $::build_dir $stage.congestion.rpt] -allow_congestion -verbose
}

set file [open [file join $build_dir eco1_nets.txt]]
set names [split [string trim [read $file]] \n]
close $file

# A diode beside each partition input whose net changed and each new gate that a partition drives, as the
# release's placement put them, since the partition's abstract carries no antenna values
set diode_master [$db findMaster $antenna_cell]
set diodes 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set has_diode 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} { set has_diode 1 }
  }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { continue }
    set places {}
    if {[$iterm isInputSignal] && !$has_diode} {
      set places [list $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match eco1_* [[$load getInst] getName]] &&
            [[[$load getInst] getMaster] getName] ne $antenna_cell} { lappend places $load }
      }
    }
    foreach place $places {
      lassign [$place getAvgXY] found x y
      if {!$found} { continue }
      set diode [odb::dbInst_create $block $diode_master "eco1_block_antenna_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
puts "eco: $diodes diode cells beside the partitions' pins and the new gates they drive"
if {$diodes} {
  global_connect
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco1_block_antenna_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Wires of the touched nets go, and the router joins the new pins to what stands. With eco_route_scope "all"
# every signal wire goes, and the level is routed again from its placement.
set rerouted 0
if {$eco_route_scope eq "all"} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    lappend names [$net getName]
  }
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
flow_global_route eco1_route
detailed_route -output_drc [file join $build_dir eco1_route.drc.rpt] \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
check_antennas -report_file [file join $build_dir eco1_route.antenna.rpt]

# Repair rounds as in the release's change stage, held to the ECO: every cell of release 1.3 and every net
# that the edits left alone is kept as it is, so the repair can only resize the new cells and buffer the
# touched nets. Release 1.3's own nets were signed off as they stand.
set kept {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && [[$inst getMaster] isCore]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set touched [dict create]
foreach name $names { dict set touched $name 1 }
set kept_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} { continue }
  $net setDoNotTouch 1
  lappend kept_nets $net
}
set setup_margin $eco_setup_margin
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed [flow_eco_repair $eco_design_margin 1]
  flow_extract_for_timing
  set violators [flow_limit_violators]
  puts "eco: round $round changed $changed cells and leaves [llength $violators] pins over their limits: [lrange $violators 0 5]"
  if {$changed == 0} { break }
}

foreach inst $kept { $inst setDoNotTouch 0 }
foreach net $kept_nets { $net setDoNotTouch 0 }

# Saved ahead of the extraction, which drops the router's patches
flow_save_stage eco1_route
flow_extract_for_timing
flow_report_timing eco1_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir eco1_route.electrical.rpt]
