# Settings of the antenna partition, read by every stage and by the floorplan check

set design cre_antenna
set flow_root [file normalize [file join [file dirname [info script]] ../..]]
set build_root [file join $flow_root build]
set build_dir [flow_env BUILD_DIR [file join $build_root $design]]

# Inputs
set netlist [flow_env NETLIST [file join $build_dir synth $design.v]]
set sdc_file [flow_env SDC [file join $flow_root constraints $design.sdc]]
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set hard_blocks {}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
# Utilization: cells over the core less the macros, 53% within a point once the tree and
# repairs have added their share (util_growth), which the outline leaves room for. The
# first routed pass grew the cells by 11.4% from the scan netlist, so the outline is
# frozen at 12%.
set util_target 0.53
set util_tolerance 0.01
set util_growth 1.12
set site CoreSite
# Core margins are whole sites across and whole rows up
set core_margin_x 10.56
set core_margin_y 11.34
set strip_gap 80.0
set band_min 60.0
set macro_halo 3.0
set macro_block_layers {Metal1 Metal2 Metal3 Metal4}
set macro_pin_side_gap 0.6
# Bank n sits in row (n / 2), column (n % 2); the north row faces south.
set bank_pattern {u_bank([0-9])}
set bank_orient {0 R0 1 R0 2 MX 3 MX}

# Routing
set signal_layers {Metal2 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
# Pin sides as {ports edge span}; a port takes the first rule that matches.
# The residual stream enters through the north gap between the strips, all else the south gap.
set pin_rules {
  {res_*} top strip_gap
  {*} bottom strip_gap
}

# Power grid
set rail_width 0.44
set m5_strap_width 2.0
set m5_strap_pitch 30.24
set m5_strap_offset 8.45
# TopMetal1 straps of 10 um (2.2 um to layout run 40): the top's drop analysis draws each
# partition's current through them, and the narrow straps cost the top's worst drop about 1.4 mV.
# Their centres stay where the 2.2 um straps had them, and the rails' stacks up to them stay five
# cuts wide, as under the narrow straps, so that Metal2 to Metal5 keep their room under them.
set tm1_strap_width 10.0
set tm1_strap_pitch 75.6
set tm1_strap_centre [expr {$tm1_strap_pitch / 4 + 1.1}]
set tm1_via_columns 5
set grid_pin_layer TopMetal1

# Scan
set scan_domains {clk_core}
set scan_chains 4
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
set scan_band_height 30.0
set scan_order rows
set scan_domain_order {}
set tie_high_master sg13g2_tiehi
set port_buffer_master sg13g2_buf_2

# Placement
set place_density 0.62
set threads [flow_env LAYOUT_THREADS 4]

# Clock tree and repair
set cts_cluster_size 8
set clock_fanout_limit 8
set cts_max_skew 0.15
# Bank clock pins later than the registers' mean less this lead go up the tree. The banks' read
# paths into u_read bind (0.46 ns at sign-off with no lead, layout run 41), and the writes into
# the banks have 2.6 ns and more to spare, so the banks are clocked ahead of their capture flops.
set macro_clock_lead 0.2
set setup_margin 0.05
set hold_margin 0.05
set macro_hold_margin 0.1

# Routing: capacity kept back per layer, as {layer share}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set route_time_limit 3600
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set eco_design_margin 20
# Extraction with the kit's per-cut via resistances (flow_kit_cut_resistances), as sign-off's
# extraction reads them; the timing views and the hand-off SPEF come from it.
set extract_kit_cut_resistance 1
