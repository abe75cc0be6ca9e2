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

# Supply taps in the channels. The two TopMetal1 straps of each channel are widened outwards, and
# each rail's taps feed its own strap there from both long edges: a TopMetal2 stub runs from the
# edge along the strap, with TopVia2 arrays onto it at every strap row that it crosses, so a tap's
# current reaches the whole height of the grid on the wide TopMetal1 strap rather than through one
# TopMetal2 strap. The other rail's straps are cut around a stub.
set block [ord::get_db_block]
set die [$block getDieArea]
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set stub_half [expr {round($tap_width * $dbu / 2)}]
set stub_length [expr {round($tap_stub_length * $dbu)}]
set clearance [expr {round($tap_spacing * $dbu)}]
set widen [expr {round(($tm1_channel_width - $tm1_strap_width) * $dbu)}]
set pin_depth [expr {round($tap_pin_depth * $dbu)}]
set edge_inset [expr {round($feed_edge_inset * $dbu)}]

proc cut_span {x_min x_max gaps} {
  set pieces {}
  set start $x_min
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gap_min gap_max
    if {$gap_max <= $start || $gap_min >= $x_max} { continue }
    if {$gap_min > $start} { lappend pieces [list $start $gap_min] }
    set start [expr {max($start, $gap_max)}]
  }
  if {$start < $x_max} { lappend pieces [list $start $x_max] }
  return $pieces
}

# The channels' TopMetal1 straps, west one first
set channel_straps {}
for {set i 0} {$i < [llength $block_boxes] - 1} {incr i} {
  set west [[lindex $block_boxes $i] xMax]
  set east [[lindex $block_boxes [expr {$i + 1}]] xMin]
  set found {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm1} { continue }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre > $west && $centre < $east && [$box dy] > [$die dy] / 2} {
          lappend found [list [$box xMin] $net $box]
        }
      }
    }
  }
  if {[llength $found] != 2} { error "pdn: channel $i has [llength $found] TopMetal1 straps, not 2" }
  lappend channel_straps {*}[lsort -integer -index 0 $found]
}

# Widen the straps between the partitions, west one to the west and east one to the east, and put
# the stubs on them. The bands keep their straps as they are, for the cells' routing around them.
# A stub's gap in the other rail's straps reaches only the rows that the stub crosses.
# TopMetal1 wider than 30 um needs slits (the kit's Slt.c.TM1), so the widening is a strap of its
# own beside the grid's, a gap apart inside the same outline, and the rail's TopMetal2 rows join the
# two with TopVia2 arrays. Short TopMetal1 bridges across the gap join them at a fixed pitch along
# the strap, so that the two carry the current as one: each bridge is shorter than 30 um along the
# strap, so no part of the joined shape is over 30 um wide both ways.
set band_y_min [[lindex $block_boxes 0] yMin]
set band_y_max [[lindex $block_boxes 0] yMax]
set gap [expr {round($tm1_channel_gap * $dbu)}]
set bridge_length [expr {round($tm1_bridge_length * $dbu)}]
set bridge_pitch [expr {round($tm1_bridge_pitch * $dbu)}]
if {$bridge_length >= round(30.0 * $dbu) || $bridge_length >= $bridge_pitch} {
  error "pdn: bridges of $tm1_bridge_length um at a pitch of $tm1_bridge_pitch um would leave TopMetal1 over 30 um wide"
}
set bridges 0
set feeds [dict create VDD {} VSS {}]
set stubs [dict create VDD {} VSS {}]
set side_straps {}
set side -1
# A stub is narrower by this much on the side that faces the channel's other strap.
set stub_inset [expr {max(0, round(($tap_stub_spacing - $tm1_strap_spacing) * $dbu / 2.0))}]
foreach entry $channel_straps {
  lassign $entry - net box
  set swire [$box getSWire]
  # The channel's west strap faces east, and the east one west.
  set facing_east [expr {$side < 0}]
  if {$side < 0} {
    set side_min [expr {[$box xMin] - $widen}]
    set side_max [expr {[$box xMin] - $gap}]
  } else {
    set side_min [expr {[$box xMax] + $gap}]
    set side_max [expr {[$box xMax] + $widen}]
  }
  if {$side_max - $side_min > round(30.0 * $dbu)} { error "pdn: a side strap of over 30 um needs slits" }
  odb::dbSBox_create $swire $tm1 $side_min $band_y_min $side_max $band_y_max STRIPE
  lappend side_straps [list $net $swire $side_min $side_max]
  if {$side < 0} {
    set gap_min $side_max
    set gap_max [$box xMin]
  } else {
    set gap_min [$box xMax]
    set gap_max $side_min
  }
  for {set y [expr {$band_y_min + ($bridge_pitch - $bridge_length) / 2}]} \
      {$y + $bridge_length <= $band_y_max} {incr y $bridge_pitch} {
    odb::dbSBox_create $swire $tm1 $gap_min $y $gap_max [expr {$y + $bridge_length}] STRIPE
    incr bridges
  }
  set side [expr {-$side}]

  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set stub_min [expr {$x - $stub_half + ($facing_east ? 0 : $stub_inset)}]
  set stub_max [expr {$x + $stub_half - ($facing_east ? $stub_inset : 0)}]
  set x [expr {($stub_min + $stub_max) / 2}]
  foreach edge_y [list [$die yMin] [$die yMax]] inward {1 -1} {
    set far [expr {$edge_y + $inward * $stub_length}]
    odb::dbSBox_create $swire $tm2 $stub_min [expr {min($edge_y, $far)}] \
      $stub_max [expr {max($edge_y, $far)}] STRIPE
    dict lappend stubs $net [list $stub_min $stub_max \
      [expr {min($edge_y, $far)}] [expr {max($edge_y, $far)}] $swire]
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    set pin_y [expr {$edge_y + $inward * $pin_depth}]
    odb::dbBox_create $pin $tm2 $stub_min [expr {min($edge_y, $pin_y)}] \
      $stub_max [expr {max($edge_y, $pin_y)}]
    $pin setPlacementStatus FIRM
    dict lappend feeds $net [list $x [expr {$edge_y + $inward * $edge_inset}]]
  }
}

# The stubs of each channel, side by side, stand at least tap_stub_spacing apart.
foreach vdd [dict get $stubs VDD] {
  foreach vss [dict get $stubs VSS] {
    if {[lindex $vdd 2] != [lindex $vss 2]} { continue }
    set apart [expr {max([lindex $vdd 0] - [lindex $vss 1], [lindex $vss 0] - [lindex $vdd 1])}]
    if {$apart < round($tap_stub_spacing * $dbu) && $apart < round(50.0 * $dbu)} {
      error "pdn: two stubs stand [flow_um $apart] um apart, under $tap_stub_spacing um"
    }
  }
}
puts "pdn: stubs [flow_um [expr {2 * $stub_half - $stub_inset}]] um wide, narrowed by [flow_um $stub_inset] um on the side that faces the other rail's"

puts "pdn: $bridges TopMetal1 bridges of $tm1_bridge_length um at $tm1_bridge_pitch um between the channel and side straps"

# The outermost straps, whose pieces stay pins
set outer_south [$die yMax]
set outer_north [$die yMin]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box dx] < [$die dx] / 2} { continue }
      set outer_south [expr {min($outer_south, [$box yMin])}]
      set outer_north [expr {max($outer_north, [$box yMax])}]
    }
  }
}

# The gaps that a row at y_min..y_max needs around the other rail's stubs
proc row_gaps {stubs y_min y_max clearance} {
  set gaps {}
  foreach stub $stubs {
    lassign $stub x_min x_max stub_y_min stub_y_max
    if {$y_max > $stub_y_min && $y_min < $stub_y_max} {
      lappend gaps [list [expr {$x_min - $clearance}] [expr {$x_max + $clearance}]]
    }
  }
  return $gaps
}

foreach net {VDD VSS} other {VSS VDD} {
  set other_stubs [dict get $stubs $other]
  set cut 0
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box dx] < [$die dx] / 2} { continue }
      set y_min [$box yMin]
      set y_max [$box yMax]
      lappend rows [list $y_min $y_max]
      set gaps [row_gaps $other_stubs $y_min $y_max $clearance]
      if {$gaps eq {}} { continue }
      set shape [$box getWireShapeType]
      set pieces [cut_span [$box xMin] [$box xMax] $gaps]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $tm2 [lindex $piece 0] $y_min [lindex $piece 1] $y_max $shape
      }
      incr cut
    }
  }

  # A stub takes TopVia2 arrays at the other rail's rows that it crosses, where its own strap rows
  # already have the grid's arrays; the arrays are the grid's own, sized to the stub.
  set template ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via getTopLayer] eq $tm2 && [$box dx] >= 2 * $stub_half} { set template $via; break }
    }
    if {$template ne ""} { break }
  }
  if {$template eq ""} { error "pdn: no TopVia2 array of $net to copy" }
  set arrays 0
  foreach stub [dict get $stubs $net] {
    lassign $stub x_min x_max y_min y_max swire
    foreach other_swire [[$block findNet $other] getSWires] {
      foreach box [$other_swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box yMax] <= $y_min || [$box yMin] >= $y_max} { continue }
        if {[$box xMax] < $x_min - $clearance || [$box xMin] > $x_max + $clearance} { continue }
        if {[$box dy] > [$box dx]} { continue }
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[info exists done($net,$x_min,$row_y)]} { continue }
        set done($net,$x_min,$row_y) 1
      }
    }
  }
  foreach key [array names done $net,*] {
    lassign [split $key ,] - x_min row_y
    foreach stub [dict get $stubs $net] {
      lassign $stub stub_x_min stub_x_max - - swire
      if {$stub_x_min == $x_min} { break }
    }
    set params [$template getViaParams]
    set name "stub_[expr {$stub_x_max - $stub_x_min}]_[$params getNumCutRows]x[$params getNumCutCols]"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
      set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
      $params setNumCutCols [expr {($stub_x_max - $stub_x_min - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
      set via [odb::dbVia_create $block $name]
      $via setViaParams $params
    }
    odb::dbSBox_create $swire $via [expr {($stub_x_min + $stub_x_max) / 2}] $row_y STRIPE
    incr arrays
  }

  # The grid made every strap a pin. The taps and the pieces of the outermost straps stay pins.
  set term [$block findBTerm $net]
  foreach pin [$term getBPins] {
    set long {}
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $tm2 && [$box dx] >= [$die dx] / 2} {
        lappend long [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$long eq {}} { continue }
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    foreach rect $long {
      lassign $rect x_min y_min x_max y_max
      if {$y_min != $outer_south && $y_max != $outer_north} { continue }
      foreach piece [cut_span $x_min $x_max [row_gaps $other_stubs $y_min $y_max $clearance]] {
        set cut_pin [odb::dbBPin_create $term]
        odb::dbBox_create $cut_pin $tm2 [lindex $piece 0] $y_min [lindex $piece 1] $y_max
        $cut_pin setPlacementStatus $status
      }
    }
  }
  puts "pdn: $net, $cut straps cut around the other rail's stubs, $arrays TopVia2 arrays added on stubs"
}
# TopVia2 arrays join each side strap to its rail's TopMetal2 rows, sized like the grid's arrays
# on the channel straps.
foreach net {VDD VSS} {
  set template ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [$via getTopLayer] eq $tm2 && [$box dx] >= 2 * $stub_half} { set template $via; break }
    }
    if {$template ne ""} { break }
  }
  if {$template eq ""} { error "pdn: no TopVia2 array of $net to copy" }
  set arrays 0
  foreach side_strap $side_straps {
    lassign $side_strap strap_net swire side_min side_max
    if {$strap_net ne $net} { continue }
    set params [$template getViaParams]
    set name "side_[expr {$side_max - $side_min}]_[$params getNumCutRows]"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
      set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
      $params setNumCutCols [expr {($side_max - $side_min - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
      set via [odb::dbVia_create $block $name]
      $via setViaParams $params
    }
    set rows {}
    foreach row_swire [[$block findNet $net] getSWires] {
      foreach box [$row_swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $tm2 || [$box dy] > [$box dx]} { continue }
        if {[$box xMin] > $side_min || [$box xMax] < $side_max} { continue }
        if {[$box yMin] < $band_y_min || [$box yMax] > $band_y_max} { continue }
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach row_y [lsort -integer -unique $rows] {
      odb::dbSBox_create $swire $via [expr {($side_min + $side_max) / 2}] $row_y STRIPE
      incr arrays
    }
  }
  puts "pdn: $net, $arrays TopVia2 arrays on the channels' side straps"
}

# Rail stacks in the channels
# The channel's rails between the partitions reach their strap through one narrow stack a row, and its
# cuts (20 ohms each on Via1 to Via4) set the drop of a busy cell there: 3.4 mV at 81 uA in layout
# run 41. Each such row takes copies of its stack along the strap, their TopMetal1 landings cut down
# to the array so that they stay inside the strap.
set stacks 0
foreach entry $channel_straps {
  lassign $entry - net box
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set copies {}
  foreach net_swire [[$block findNet $net] getSWires] { foreach shape [$net_swire getWires] {
    set swire $net_swire
    if {[$shape isVia]} {
      lassign [$shape getViaXY] via_x via_y
      set via [$shape getBlockVia]
      if {$via eq "NULL" || $via_x != $x || $via_y <= $band_y_min || $via_y >= $band_y_max} { continue }
      if {[$via getBottomLayer] eq $tm1 || [$via getTopLayer] eq [$tech findLayer TopMetal2]} { continue }
      lappend copies [list via $via $via_y $swire]
    } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$centre != $x || [$shape yMin] <= $band_y_min || [$shape yMax] >= $band_y_max} { continue }
      lappend copies [list fill [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $swire]
    }
  } }
  foreach offset $channel_stack_offsets {
    set shift [expr {round($offset * $dbu)}]
    foreach copy $copies {
      if {[lindex $copy 0] eq "fill"} {
        lassign $copy - layer x_min y_min x_max y_max swire
        odb::dbSBox_create $swire $layer [expr {$x_min + $shift}] $y_min [expr {$x_max + $shift}] $y_max DRCFILL
        continue
      }
      lassign $copy - via via_y swire
      if {[$via getTopLayer] eq $tm1} {
        set name "[$via getName]_landing"
        set landing [$block findVia $name]
        if {$landing eq "NULL"} {
          set params [$via getViaParams]
          $params setXTopEnclosure [$params getYTopEnclosure]
          set landing [odb::dbVia_create $block $name]
          $landing setViaParams $params
        }
        set via $landing
        incr stacks
      }
      odb::dbSBox_create $swire $via [expr {$x + $shift}] $via_y STRIPE
    }
  }
}
puts "pdn: $stacks more rail stacks on the channel straps between the partitions"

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
