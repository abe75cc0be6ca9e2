source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_stage floorplan

# Supplies; the array supply of the SRAMs is joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pairs: the pitch divides the partition step, and one pair sits in the
# middle of each channel.
set block [ord::get_db_block]
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} { lappend block_boxes [$inst getBBox] }
}
set block_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $block_boxes]
set first [lindex $block_boxes 0]
set second [lindex $block_boxes 1]
set tm1_strap_pitch [expr {[flow_um [expr {[$second xMin] - [$first xMin]}]] / $tm1_straps_per_step}]
set channel_centre [flow_um [expr {([$first xMax] + [$second xMin]) / 2}]]
set pair_centres [expr {$tm1_strap_width + $tm1_strap_spacing}]
set core_x [flow_um [[$block getCoreArea] xMin]]
set tm1_strap_offset [expr {fmod($channel_centre - $pair_centres / 2 - $core_x, $tm1_strap_pitch)}]
puts "pdn: TopMetal1 pairs of $tm1_strap_width um at [format %.3f $tm1_strap_pitch] um, offset [format %.3f $tm1_strap_offset] um"

# Rails, TopMetal1 straps, and the TopMetal2 mesh that carries the feeds. The rails
# take narrow via stacks, which leave Metal2 to Metal5 open under the wide straps.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -spacing $tm1_strap_spacing -offset $tm1_strap_offset -extend_to_core_ring
# The TopMetal2 straps run out to the west and east edges
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch \
  -offset $tm2_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $tm1_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Table strips: Metal5 straps over their Metal4 supply pins
define_pdn_grid -name tables -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid tables -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

# Partitions bring their own TopMetal1 straps; the mesh joins every one that it crosses.
define_pdn_grid -name partitions -macro -cells $hard_blocks -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The partitions leave their grid pin layer open for the top's signals, so the top's own
# straps on it are kept off them while the grid is built.
set tech [ord::get_db_tech]
set covers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} { continue }
  set box [$inst getBBox]
  lappend covers [odb::dbObstruction_create [ord::get_db_block] [$tech findLayer TopMetal1] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach cover $covers { odb::dbObstruction_destroy $cover }

# Supply taps on the long edges. At each share of the length, both rails get a TopMetal2 stub
# from a strap of their own out to the die edge, so the chip reaches either rail there. The
# outermost strap belongs to one rail, so it is cut around the other rail's stub, and its
# TopVia2 cuts in the gap go with it.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set tm2 [$tech findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box dx] < [$die dx] / 2} { continue }
      lappend straps [list [$box yMin] $name $box]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set half_width [expr {round($tap_width * $dbu / 2)}]
set clearance [expr {$half_width + round($tap_spacing * $dbu)}]
set pin_depth [expr {round($tap_pin_depth * $dbu)}]
set edge_inset [expr {round($feed_edge_inset * $dbu)}]
set feeds [dict create VDD {} VSS {}]
foreach edge {south north} {
  if {$edge eq "south"} {
    set order $straps
    set edge_y [$die yMin]
    set inward 1
  } else {
    set order [lreverse $straps]
    set edge_y [$die yMax]
    set inward -1
  }
  lassign [lindex $order 0] - outer_net outer_box
  foreach entry [lrange $order 1 end] {
    lassign $entry - inner_net inner_box
    if {$inner_net ne $outer_net} { break }
  }
  set outer_swire [$outer_box getSWire]
  set outer_y [list [$outer_box yMin] [$outer_box yMax]]
  set inner_y [list [$inner_box yMin] [$inner_box yMax]]
  set gaps {}
  foreach share $tap_shares {
    set centre [expr {[$die xMin] + round($share * [$die dx])}]
    foreach net [list $outer_net $inner_net] box [list $outer_box $inner_box] side {-1 1} {
      set x [expr {$centre + $side * round($tap_offset * $dbu)}]
      set far [expr {$inward > 0 ? [$box yMax] : [$box yMin]}]
      set y1 [expr {min($edge_y, $far)}]
      set y2 [expr {max($edge_y, $far)}]
      odb::dbSBox_create [$box getSWire] $tm2 [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2 STRIPE
      set pin [odb::dbBPin_create [$block findBTerm $net]]
      set pin_y [expr {$edge_y + $inward * $pin_depth}]
      odb::dbBox_create $pin $tm2 [expr {$x - $half_width}] [expr {min($edge_y, $pin_y)}] \
        [expr {$x + $half_width}] [expr {max($edge_y, $pin_y)}]
      $pin setPlacementStatus FIRM
      dict lappend feeds $net [list $x [expr {$edge_y + $inward * $edge_inset}]]
      if {$net eq $inner_net} { lappend gaps [list [expr {$x - $clearance}] [expr {$x + $clearance}]] }
    }
  }

  # Cut the outermost strap around the inner rail's stubs
  set pieces {}
  set start [$outer_box xMin]
  foreach gap $gaps {
    lappend pieces [list $start [lindex $gap 0]]
    set start [lindex $gap 1]
  }
  lappend pieces [list $start [$outer_box xMax]]
  set shape [$outer_box getWireShapeType]
  odb::dbSBox_destroy $outer_box
  foreach piece $pieces {
    odb::dbSBox_create $outer_swire $tm2 [lindex $piece 0] [lindex $outer_y 0] [lindex $piece 1] [lindex $outer_y 1] $shape
  }

  # The grid made the whole strap a pin too, so that pin is cut the same way
  set outer_term [$block findBTerm $outer_net]
  foreach pin [$outer_term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] ne $tm2 || [$box yMin] != [lindex $outer_y 0] || [$box dx] < [$die dx] / 2} { continue }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      foreach piece $pieces {
        set cut [odb::dbBPin_create $outer_term]
        odb::dbBox_create $cut $tm2 [lindex $piece 0] [lindex $outer_y 0] [lindex $piece 1] [lindex $outer_y 1]
        $cut setPlacementStatus $status
      }
      break
    }
  }

  foreach swire [[$block findNet $outer_net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box yMax] <= [lindex $outer_y 0] || [$box yMin] >= [lindex $outer_y 1]} { continue }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[$via getTopLayer] ne $tm2} { continue }
      foreach gap $gaps {
        if {[$box xMax] > [lindex $gap 0] && [$box xMin] < [lindex $gap 1]} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
  puts "pdn: $edge edge, $outer_net strap cut at [llength $gaps] taps of $inner_net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the drop analysis: the six taps of each rail, just inside the die edge
set file [open [file join $build_dir power_sources.toml] w]
puts $file "# Feed points written by the power grid step of the layout"
foreach name {VDD VSS} {
  set points {}
  foreach point [dict get $feeds $name] {
    lassign $point x y
    lappend points "\[\"TopMetal2\", [format %.2f [flow_um $x]], [format %.2f [flow_um $y]]\]"
  }
  puts $file "sources.$name = \[[join $points {, }]\]"
}
close $file

flow_save_stage pdn
