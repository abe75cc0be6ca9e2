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
# The TopMetal2 straps run out to the west and east edges, where the chip joins every one of them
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
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points where the chip can reach the straps: both ends of every TopMetal2 strap on the
# west and east edges, and the outermost strap of each long edge along its length. A rail's
# other strap next to a long edge lies behind the outermost one, out of the chip's reach.
set block [ord::get_db_block]
set die [$block getDieArea]
set strap_ys [dict create]
foreach name {VDD VSS} {
  set ys {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} { continue }
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  dict set strap_ys $name [lsort -integer -unique $ys]
}
set all_ys [lsort -integer [concat {*}[dict values $strap_ys]]]
set edge_inset [expr {round($feed_edge_inset * [$block getDbUnitsPerMicron])}]
set file [open [file join $build_dir power_sources.toml] w]
puts $file "# Feed points written by the power grid step of the layout"
foreach name {VDD VSS} {
  set points {}
  foreach y [dict get $strap_ys $name] {
    if {$y == [lindex $all_ys 0] || $y == [lindex $all_ys end]} {
      foreach share $feed_shares {
        set x [expr {[$die xMin] + $share * [$die dx]}]
        lappend points "\[\"TopMetal2\", [format %.2f [flow_um $x]], [format %.2f [flow_um $y]]\]"
      }
    }
    foreach x [list [expr {[$die xMin] + $edge_inset}] [expr {[$die xMax] - $edge_inset}]] {
      lappend points "\[\"TopMetal2\", [format %.2f [flow_um $x]], [format %.2f [flow_um $y]]\]"
    }
  }
  puts $file "sources.$name = \[[join $points {, }]\]"
}
close $file

flow_save_stage pdn
