source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
flow_load_routed_stage route
set_routing_layers -signal [join $signal_layers -]

# Sign-off found a few buffers over their capacitance limit on its slow corner, which
# reads 12% more capacitance than the nominal rules. Limits are kept with a wider margin
# here, on the routed wires.
# Rerouting a repaired net can lead another round the strips, so rounds go on until the
# repair, with its margin, finds nothing more to change on the extracted wires. A check of
# the nominal limits alone let pins through that sign-off's wider capacitance puts over.
# Hold is repaired here too: on a register-to-SRAM input path sign-off's fast corner read 45 ps less
# than the routed wires' estimate in the routing stage, which left +0.036 ns.
set setup_margin $eco_setup_margin
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set changed [flow_eco_repair $eco_design_margin 1]
  flow_extract_for_timing
  set violators [flow_limit_violators]
  puts "eco: round $round changed $changed cells and leaves [llength $violators] pins over their limits: [lrange $violators 0 5]"
  if {$changed == 0} { break }
}
if {$changed > 0} { puts "eco: the repair still changed cells in the last round" }

# Saved ahead of the extraction, which drops the router's patches
flow_save_stage eco
flow_extract_for_timing
flow_report_timing eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $build_dir eco.electrical.rpt]
