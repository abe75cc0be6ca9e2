source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_netlist

# Core size
set banks [flow_macros $sram_masters]
set macro_master [[lindex $banks 0] getMaster]
set macro_w [flow_um [$macro_master getWidth]]
set macro_h [flow_um [$macro_master getHeight]]
set site_w 0.48
set row_h 3.78
set column_step [expr {ceil(($macro_w + $strip_gap) / $site_w) * $site_w}]
set core_w [expr {$column_step + ceil($macro_w / $site_w) * $site_w}]
set cell_area [flow_std_cell_area $scan_map]
set macro_area [expr {[llength $banks] * $macro_w * $macro_h}]
set core_h [expr {($util_growth * $cell_area / $util_target + $macro_area) / $core_w}]
set core_h [expr {max($core_h, 2 * $macro_h + $band_min)}]
set core_h [expr {ceil($core_h / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $core_margin_x}]
set die_h [expr {$core_h + 2 * $core_margin_y}]
puts "floorplan: standard cells [format %.0f $cell_area] um2, core [format %.2f $core_w] x [format %.2f $core_h] um"

initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_w}] [expr {$core_margin_y + $core_h}]]
flow_make_tracks

# Strips
# The south row is mirrored, so its pin edge is its top; both pin edges land on row boundaries.
set core_lx $core_margin_x
set core_ly $core_margin_y
set south_y [expr {$core_ly + ceil($macro_h / $row_h) * $row_h - $macro_h}]
set north_y [expr {$core_ly + floor(($core_h - $macro_h) / $row_h) * $row_h}]
foreach inst $banks {
  set bank [flow_index_of [$inst getName] $bank_pattern]
  if {$bank < 0 || $bank > 3} { error "no bank number in [$inst getName]" }
  set x [expr {$core_lx + ($bank % 2) * $column_step}]
  set y [expr {$bank < 2 ? $north_y : $south_y}]
  flow_place_macro $inst $x $y [dict get $bank_orient $bank]
  flow_halo $inst $macro_halo
  flow_block_routing_over $inst $macro_block_layers $macro_pin_side_gap
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
set gap_x1 [expr {$core_lx + $macro_w + 2.0}]
set gap_x2 [expr {$core_lx + $column_step - 2.0}]
set regions {}
foreach {patterns edge span} $pin_rules {
  lappend regions "$edge:[format %.2f $gap_x1]-[format %.2f $gap_x2]" $patterns
}
flow_constrain_pins $regions
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

source [file join $flow_root flow/scan/swap.tcl]

flow_write_floorplan_metrics floorplan
flow_save_stage floorplan
