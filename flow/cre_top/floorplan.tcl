source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_netlist

# Outline from the partitions and the two bands
set site_w 0.48
set row_h 3.78
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[flow_index_of [$inst getName] $block_pattern] >= 0 && [[$inst getMaster] isBlock]} {
    lappend partitions [list [flow_index_of [$inst getName] $block_pattern] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
set block_master [[lindex $partitions 0] getMaster]
set block_w [flow_um [$block_master getWidth]]
set block_h [flow_um [$block_master getHeight]]
# The pitch rounds down to the site grid, since the channels may be at most partition_gap wide
set block_step [expr {floor(($block_w + $partition_gap) / $site_w + 1e-6) * $site_w}]
set channel_w [expr {$block_step - $block_w}]
set core_w [expr {($block_step * ([llength $partitions] - 1)) + ceil($block_w / $site_w) * $site_w}]
set die_w [expr {$core_w + 2 * $core_margin_x}]

# The die is exactly 5:1. The core takes whole rows and starts on a row boundary of the
# die, since the floorplan snaps it there.
set die_h [expr {round($die_w / $die_aspect / 0.005) * 0.005}]
set core_h [expr {floor(($die_h - 2 * $core_margin_y) / $row_h) * $row_h}]
set core_y [expr {floor(($die_h - $core_h) / 2 / $row_h + 1e-6) * $row_h}]
set north_h [expr {ceil($north_band / $row_h) * $row_h}]
set south_h [expr {$core_h - $north_h - $block_h}]
puts "floorplan: [llength $partitions] partitions of $block_w x $block_h um, core [format %.2f $core_w] x [format %.2f $core_h] um,\
  south band [format %.2f $south_h] um, channels [format %.2f $channel_w] um"

initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin_x $core_y [expr {$core_margin_x + $core_w}] [expr {$core_y + $core_h}]]
flow_make_tracks

# Partitions
set block_y [expr {$core_y + $south_h}]
set index 0
foreach inst $partitions {
  flow_place_macro $inst [expr {$core_margin_x + $index * $block_step}] $block_y R0
  flow_halo $inst $macro_halo
  incr index
}

# Table strips in a stack under the channel between the middle partitions
set middle [expr {$core_margin_x + ([llength $partitions] / 2) * $block_step - $channel_w / 2}]
set top $block_y
foreach {pattern orient space} $table_stack {
  set inst ""
  foreach candidate [flow_macros $sram_masters] {
    if {[string match $pattern [$candidate getName]]} { set inst $candidate }
  }
  if {$inst eq ""} { error "no table strip matches $pattern" }
  set height [flow_um [[$inst getMaster] getHeight]]
  set width [flow_um [[$inst getMaster] getWidth]]
  set y [expr {$core_y + floor(($top - $space - $height - $core_y) / $row_h) * $row_h}]
  set x [expr {$core_margin_x + round(($middle - $width / 2 - $core_margin_x) / $site_w) * $site_w}]
  flow_place_macro $inst $x $y $orient
  flow_halo $inst $macro_halo
  flow_block_routing_over $inst $macro_block_layers $macro_pin_side_gap
  if {$top == $block_y} { set channel [list [$inst getBBox] $y $height] }
  set top $y
}

# The channel between the top table strip and the partitions carries the broadcast and the
# returns past the stack, so it is kept for their wires: placement may put only buffers there.
lassign $channel box y height
set channel_box [odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMax] [$box xMax] \
  [flow_dbu [expr {$block_y - $macro_halo}]]]
$channel_box setSoft
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Residual pins stand over the partitions' own pins, so their wires drop straight in.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^res([0-9])_(.*)$} $name -> antenna pin]} { continue }
  set inst [lindex $partitions $antenna]
  set mterm [$block_master findMTerm res_$pin]
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set x [expr {[flow_um [[$inst getBBox] xMin]] + [flow_um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
  set layer [[$shape getTechLayer] getName]
  place_pin -pin_name $name -layer $layer -location [list $x $die_h] \
    -pin_size [list [flow_um [$shape getDX]] [flow_um [$shape getDY]]] -force_to_die_boundary
}

# Other pins by rule
set centre [expr {$die_w / 2}]
set regions {}
foreach {patterns edge span} $pin_rules {
  switch $span {
    over_block { continue }
    centre { lappend regions "$edge:[format %.2f [expr {$centre - $pin_centre_reach}]]-[format %.2f [expr {$centre + $pin_centre_reach}]]" $patterns }
    default { lappend regions "$edge:*" $patterns }
  }
}
flow_constrain_pins $regions [flow_ports_matching {res*} {}]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

source [file join $flow_root flow/scan/swap.tcl]

flow_write_floorplan_metrics floorplan
flow_save_stage floorplan
