# Settings of the top, read by every stage and by the floorplan check

set design cre_top
set flow_root [file normalize [file join [file dirname [info script]] ../..]]
set build_root [file join $flow_root build]
set build_dir [flow_env BUILD_DIR [file join $build_root $design]]
set block_build_dir [flow_env BLOCK_BUILD_DIR [file join $build_root cre_antenna]]

# Inputs
set netlist [flow_env NETLIST [file join $build_dir synth $design.v]]
set sdc_file [flow_env SDC [file join $flow_root constraints $design.sdc]]
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set hard_blocks {cre_antenna}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan: partitions west to east over the south band
# The top has no utilization target: the outline is 5:1, and the south band takes what
# the partitions and the north band leave.
set util_range {0.02 0.68}
set site CoreSite
set core_margin_x 10.56
set core_margin_y 11.34
set partition_gap 50.0
set north_band 60.0
set die_aspect 5.0
set block_pattern {u_ant([0-9])}
set macro_halo 3.0
set macro_block_layers {Metal1 Metal2 Metal3 Metal4}
set macro_pin_side_gap 0.6
# Table strips, top to bottom of a stack under the middle channel, with the space above each.
# The finger tables face each other across one pin channel; the user table abuts the second
# one back to back, because a narrow channel there overflowed. The broadcast and the returns
# pass the stack in the channel above it, which overflowed at 20 um.
set table_stack {
  {u_finger_table*u_sram0*} R0 40.0
  {u_finger_table*u_sram1*} MX 50.0
  {u_user_table*} R0 6.0
}

# Routing
set signal_layers {Metal2 TopMetal1}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
# res<a> pins stand right over partition a's own pins; the rest by rule
set port_block_index {^res([0-9])}
set pin_rules {
  {res*} top over_block
  {tap_* clk_core rst_core_n} bottom centre
  {*} left any
}
set pin_centre_reach 300.0

# Power grid: a TopMetal2 mesh over the whole die carries the feeds, and TopMetal1 straps
# in pairs, one pair centred in each channel, take it down through the bands and channels.
# The TopMetal1 pitch is a sixteenth of the partition step.
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 30.24
set m5_strap_offset 8.45
set tm1_strap_width 20.0
set tm1_strap_spacing 3.6
set tm1_straps_per_step 16
set tm1_via_columns 2
# Along each channel strap, between the partitions, each rail row gets two more stacks this far from
# the strap's centre line (um)
set channel_stack_offsets {-6.5 6.5}
set tm2_strap_width 15.0
set tm2_strap_pitch 50.0
set tm2_strap_offset 10.0
set grid_pin_layer TopMetal2
# Supply taps: each channel's two TopMetal1 straps are widened outwards to this width between the
# partitions, by a side strap this gap apart (no TopMetal1 shape wider than 30 um, which would need
# slits), and each rail's taps are the ends of TopMetal2 stubs this long on its own strap, one from
# each long edge. The other rail's straps leave this much room around a stub.
set tm1_channel_width 34.0
set tm1_channel_gap 2.0
# TopMetal1 bridges across that gap: length along the strap (under 30 um) and pitch
set tm1_bridge_length 10.0
set tm1_bridge_pitch 20.0
set tap_width 20.0
set tap_stub_length 200.0
set tap_spacing 2.5
# The two stubs of a channel run side by side over their whole length: each is drawn narrower on
# the side that faces the other, so that they stand at least this far apart (the kit's
# recommendation for wide TopMetal2 lines side by side, TM2.bR).
set tap_stub_spacing 5.0
set tap_pin_depth 2.0
set feed_edge_inset 1.0

# Scan: chain n runs through a first piece of the top's flops, partition n / 4 as its
# chain n % 4, and a second piece. The TAP's flops (tck) stay off the chains.
set scan_domains {clk_core clk_reg}
set scan_chains 16
set scan_balance 0.02
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_keep_out {}
set scan_pair_patterns {*sync*}
set lockup_master sg13g2_dllrq_1
set scan_select_master sg13g2_mux2_1
set scan_band_height 60.0
set scan_order columns
set scan_domain_order {clk_core clk_reg}
set scan_block_segments [list {u_ant*} clk_core [file join $block_build_dir scan_chains.rpt]]
set tie_high_master sg13g2_tiehi
set port_buffer_master sg13g2_buf_2

# Placement
set place_density 0.55
set threads [flow_env LAYOUT_THREADS 4]

# Clock tree and repair
set cts_cluster_size 8
set clock_fanout_limit 8
set cts_max_skew 0.2
# The tree's slew aim and the span of a sink cluster. Left unset, the aim was the libraries' own
# limit of 2.5 ns and clusters were filled by count alone, so that leaf nets spanned up to 240 um
# of sinks, across the table strips, and routed up to 1,036 um (runs/clock_tree.rst).
set cts_max_slew 0.1
set cts_cluster_diameter 60.0
# Table clock pins later than the registers' mean at the clock step go up the tree. A lead
# of 0.15 ns took them up to 0.48 ns ahead, which the write paths into the tables could
# not afford.
set macro_clock_lead 0.0
set setup_margin 0.05
set hold_margin 0.05
set macro_hold_margin 0.1
# Registers behind the data inputs are repaired to a wider hold margin. The port budgets count from
# the mean clock arrival, which the flat timing of the whole block, with every partition register in
# it, puts 0.04 ns or so from the mean that this level's own timing reads, and a reset input left
# +0.009 ns of removal flat in layout run 41. The scan enable reaches every scan flop and is left out.
set port_hold_margin 0.12
set port_hold_skip {scan_en scan_mode}
# Resets with their clocks, whose removal the scan modes check and the flow's own mode does not: the
# hold repair times them as those modes do, so that the reset synchronizers keep the port margin too.
set hold_timed_resets {rst_core_n clk_core rst_reg_n clk_reg}
set clock_delay_cell sg13g2_dlygate4sd3_1
# Clock pairs, as {from to}, whose crossings are held in the scan modes
set hold_joined_clocks {clk_reg clk_core clk_core clk_reg}
# Slew and capacitance limits are kept with a margin, since sign-off reads the slow
# corner with 12% more capacitance than the kit's nominal rules.
set design_margin 15
set eco_design_margin 35
set eco_rounds 5
# Extraction with the kit's per-cut via resistances (flow_kit_cut_resistances)
set extract_kit_cut_resistance 1
# Setup margin of the change stage's repair. Sign-off reads a 6 mm scan input path 0.32 ns
# slower than the routed wires' extraction here (12% more capacitance at its slow corner, and a
# later reference register), so the repair keeps that much above the 0.5 ns of setup slack that
# the block keeps at sign-off. At 0.6 the path ended at +0.27 ns in sign-off.
set eco_setup_margin 0.85

# Routing: capacity kept back per layer, as {layer share}. Signals cross the partitions
# on TopMetal1 only, between the partitions' own straps, which their abstracts keep.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_time_limit 3600
set routed_setup_margin 0.2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
