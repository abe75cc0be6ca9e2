# ECO 1 on release 1.3's routed top: the change list's edits, the new cells placed beside their logic, and the
# new flops in the scan chains. Nothing is routed here, so that the edited netlist can be proved equal to the
# patched RTL first.
source [file join [file dirname [info script]] ../lib/common.tcl]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] ../scan/common.tcl]
set_thread_count $threads

set start [flow_env ECO_START [file join $build_root cre_top final.odb]]
set edits [flow_env ECO_EDITS [file join $build_dir eco1_edits.tcl]]
flow_read_libraries
read_db $start
flow_read_constraints_after_tree
set block [ord::get_db_block]
set db [ord::get_db]

# Fill comes back in the final stage.
remove_fillers

# Edits, as the change list writes them
set new_cells {}
set new_registers {}
set touched_nets [dict create]
set clock_requests {}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::touched_nets [$net getName] 1 }
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  eco_touch [odb::dbNet_create $::block $name]
}

proc eco_cell {name master x y} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $::block $lib_master $name]
  if {$inst eq "NULL"} { error "eco: instance $name exists already" }
  $inst setLocation [flow_dbu $x] [flow_dbu $y]
  lappend ::new_cells $inst
}

proc eco_connect {name pin net_name} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { error "eco: no net $net_name" }
  eco_touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  eco_touch $net
}

proc eco_disconnect {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
}

proc eco_remove {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
  odb::dbInst_destroy $inst
}

proc eco_clock {name pin source} {
  lappend ::clock_requests [list $name $pin $source]
}

proc eco_register {name} {
  lappend ::new_registers [eco_inst $name]
}

source $edits
puts "eco: [llength $new_cells] cells added, [llength $new_registers] of them flops, [llength $clock_requests] clock pins to join"

# New flops become the scan flops of their kind at once, so that they are placed at their final size.
set swapped {}
foreach inst $new_registers {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_map $master]} { error "eco: no scan twin for $master of $name" }
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  $twin setLocation {*}[$inst getLocation]
  set position [lsearch -exact $new_cells $inst]
  odb::dbInst_destroy $inst
  $twin rename $name
  lset new_cells $position $twin
  lappend swapped $twin
}
set new_registers $swapped

# The port gates go beside the residual pins that they serve, since res<a>_ready has little of its budget left
# after the partition's clock-to-output: a new cell that drives a partition's input pin, or the buffer of a top
# output, is moved to that pin or buffer, and a new flop whose output reaches only such gates goes beside them.
proc eco_port_place {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
        if {$found} { return [list $x $y] }
      }
      foreach out [$load_inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]]} {
          return [$load_inst getLocation]
        }
      }
    }
  }
  return {}
}
set port_gates [dict create]
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] $inst }
foreach inst $new_cells {
  set place [eco_port_place $inst]
  if {![llength $place]} { continue }
  # the gate and the new gates of its fan-in, up to registers and the cells that stood before
  set cone [list $inst]
  for {set index 0} {$index < [llength $cone]} {incr index} {
    set gate [lindex $cone $index]
    dict set port_gates [$gate getName] $place
    $gate setLocation {*}$place
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set driver [scan_driver [$iterm getNet]]
      if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} { continue }
      set source [$driver getInst]
      if {![dict exists $new_names [$source getName]] || [lsearch -exact $new_registers $source] >= 0} { continue }
      if {[lsearch -exact $cone $source] < 0} { lappend cone $source }
    }
  }
  puts "eco: port gate [$inst getName] and [expr {[llength $cone] - 1}] gates of its fan-in beside the pin at [format {%.1f %.1f} [flow_um [lindex $place 0]] [flow_um [lindex $place 1]]]"
}
foreach inst $new_registers {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { continue }
  set xs {}
  set ys {}
  set other 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} { continue }
    set name [[$load getInst] getName]
    if {[dict exists $port_gates $name]} {
      lassign [dict get $port_gates $name] x y
      lappend xs $x
      lappend ys $y
    } else {
      incr other
    }
  }
  if {[llength $xs] && !$other} {
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    puts "eco: port register [$inst getName] beside its gates"
  }
}

# Clock pins join the nearest leaf net of their clock that is still under the tree's fanout limit. A leaf is
# the net on the clock pin of a register of that clock, and a leaf behind a clock gate belongs to that gate.
proc eco_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "unclocked" }
    set driver [scan_driver $net]
    if {$driver eq ""} { return "net:[$net getName]" }
    if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} { return "inst:[$inst getName]" }
    set next ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set next $candidate; break }
    }
    if {$next eq ""} { return "inst:[$inst getName]" }
    set net [$next getNet]
  }
  return "deep:[$net getName]"
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [scan_flop_masters] || [lsearch -exact $new_cells $inst] >= 0} { continue }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} { continue }
  set sinks [llength [$net getITerms]]
  incr sinks -1
  lassign [$clock_pin getAvgXY] found x y
  if {!$found} { continue }
  dict set leaves [$net getName] [list $net [eco_clock_source $clock_pin] $x $y $sinks]
}
foreach request $clock_requests {
  lassign $request name pin source
  set inst [eco_inst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {leaf item} $leaves {
    lassign $item net root leaf_x leaf_y sinks
    if {$root ne $source || $sinks >= $clock_fanout_limit} { continue }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no leaf of $source with room for $name" }
  lassign [dict get $leaves $best] net root leaf_x leaf_y sinks
  [$inst findITerm $pin] connect $net
  eco_touch $net
  dict set leaves $best [list $net $root $leaf_x $leaf_y [incr sinks]]
  puts "eco: $name/$pin on $best ([format %.1f [flow_um $best_distance]] um away, [expr {$sinks}] sinks)"
}

# Nets left with no pins
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { dict unset touched_nets $name; continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}

# New cells in free sites beside their logic, every other cell held where it stands
global_connect
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Scan: each new flop goes into a chain between two flops of its clock in the top's own segments, where the
# chain passes nearest. The chains take them in equal shares, so the 16 chains stay within 2% of each other,
# and a top segment still ends on the flop that ended it.
proc eco_chain_step {net} {
  # The chain's next element from a net: a scan flop's scan input, a lockup latch, a block's scan selection or
  # scan input, or a scan output port, looked for through the buffers, inverters and delay cells on the way. Scan inputs
  # serve the chain alone, so the first one found is the chain's.
  set nets [list $net]
  set port ""
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} { return [list flop $inst] }
        if {$master eq $::lockup_master && $pin eq "D"} { return [list latch $inst] }
        if {[string match [string range $::scan_select_master 0 end-1]* $master] && $pin eq "A1"} { return [list select $inst] }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return [list block $iterm] }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend further [eco_output_net $inst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && $port eq ""} { set port $bterm }
      }
    }
    set nets $further
  }
  # A scan output port ends the chain only where no scan input follows, since a flop may drive a port too.
  if {$port ne ""} { return [list port $port] }
  return {}
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Links of the chains: a flop and the next flop of the same clock, with the net that reaches the second's
# scan input
set links {}
set chain_lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [scan_port_net "$scan_in_ports\[$index\]"]
  set previous ""
  set length 0
  for {set step 0} {$step < 20000} {incr step} {
    set next [eco_chain_step $net]
    if {$next eq ""} { error "eco: chain $index breaks at net [$net getName]" }
    lassign $next kind item
    switch $kind {
      flop {
        incr length
        # A synchronizer's first stage must feed its second stage alone, so no flop joins next to one.
        if {$previous ne "" && [scan_clock_root [$previous findITerm CLK]] eq [scan_clock_root [$item findITerm CLK]] &&
            ![scan_matches [$previous getName] $scan_pair_patterns] && ![scan_matches [$item getName] $scan_pair_patterns]} {
          lappend links [list $index $previous $item]
        }
        set previous $item
        set net [[$item findITerm Q] getNet]
      }
      block {
        set block_inst [$item getInst]
        set out [string map {scan_in scan_out} [[$item getMTerm] getName]]
        set net [[$block_inst findITerm $out] getNet]
        set previous ""
      }
      port {
        break
      }
      default {
        set previous ""
        set net [eco_output_net $item]
      }
    }
  }
  lappend chain_lengths $length
}
puts "eco: top flops per chain before: $chain_lengths"

set chain_taken [lrepeat $scan_chains 0]
set chain_share [expr {([llength $new_registers] + $scan_chains - 1) / $scan_chains}]
foreach inst $new_registers {
  set root [scan_clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach link $links {
    lassign $link index from to
    if {[lindex $chain_taken $index] >= $chain_share} { continue }
    if {[scan_clock_root [$to findITerm CLK]] ne $root} { continue }
    lassign [$to getLocation] to_x to_y
    set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no chain link on $root for [$inst getName]" }
  lassign $best index from to
  set scan_input [$to findITerm SCD]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $chain_net
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [scan_new_net "[$inst getName]__scan_q"]
    [$inst findITerm Q] connect $q_net
  }
  $scan_input connect $q_net
  [$inst findITerm SCE] connect [[$to findITerm SCE] getNet]
  foreach net [list $chain_net [[$inst findITerm Q] getNet] [[$to findITerm SCE] getNet]] { eco_touch $net }
  lset chain_taken $index [expr {[lindex $chain_taken $index] + 1}]
  # the new flop now stands between the two, so later flops may join on either side
  set position [lsearch -exact $links $best]
  set links [lreplace $links $position $position [list $index $from $inst] [list $index $inst $to]]
  puts "eco: [$inst getName] into chain $index ahead of [$to getName] ([format %.1f [flow_um $best_distance]] um)"
}
puts "eco: new flops per chain: $chain_taken"

# The chain report of release 1.3, with the new flops counted in
set file [open [file join [file dirname $start] scan_chains.rpt]]
set lines [split [string trim [read $file]] \n]
close $file
set file [open [file join $build_dir scan_chains.rpt] w]
foreach line $lines {
  if {[regexp {^chain ([0-9]+) length ([0-9]+) (.*)$} $line -> index length rest]} {
    set line "chain $index length [expr {$length + [lindex $chain_taken $index]}] $rest"
  }
  puts $file $line
}
close $file

# The list of nets whose pins changed, for the routing stage
set file [open [file join $build_dir eco1_nets.txt] w]
foreach name [lsort [dict keys $touched_nets]] {
  if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file
puts "eco: [dict size $touched_nets] nets touched"

flow_save_stage eco1_placed
