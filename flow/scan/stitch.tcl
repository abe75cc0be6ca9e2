# Scan chains by placement, after the first global placement
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [scan_flop_masters]

# Chain members: groups of scan flops of this level, each group placed as one. The first
# stage of a synchronizer (names in scan_pair_patterns) goes right ahead of the stage that
# it feeds, so that its output still reaches only that flop.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    dict set scan_flops [$inst getName] $inst
  }
}
set follower [dict create]
set led [dict create]
dict for {name inst} $scan_flops {
  if {![scan_matches $name $scan_pair_patterns]} { continue }
  set loads [scan_loads [[$inst findITerm Q] getNet]]
  if {[llength $loads] != 1} { continue }
  set load [lindex $loads 0]
  set next [[$load getInst] getName]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $scan_flops $next] && ![dict exists $led $next]} {
    dict set follower $name $next
    dict set led $next $name
  }
}
set members {}
dict for {name inst} $scan_flops {
  if {[dict exists $led $name]} { continue }
  set group [list $inst]
  while {[dict exists $follower $name]} {
    set name [dict get $follower $name]
    lappend group [dict get $scan_flops $name]
  }
  set location [$inst getLocation]
  lappend members [list flop $group [scan_clock_root [$inst findITerm CLK]] \
    [lindex $location 0] [lindex $location 1] [llength $group]]
}

# A hardened block brings chains of its own (scan_block_segments: instance pattern, clock
# pin, length report); chain n of this level passes the n-th of them, counted by instance
# name and bit.
set segments {}
if {[info exists scan_block_segments]} {
  foreach {pattern clock_pin report} $scan_block_segments {
    set lengths [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^chain ([0-9]+) length ([0-9]+)} $line -> bit length]} { dict set lengths $bit $length }
    }
    close $file
    set named {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} { lappend named [list [$inst getName] $inst] }
    }
    foreach item [lsort -dictionary -index 0 $named] {
      set inst [lindex $item 1]
      set domain [scan_clock_root [$inst findITerm $clock_pin]]
      foreach bit [lsort -integer [dict keys $lengths]] {
        set in "$scan_in_ports\[$bit\]"
        lassign [[$inst findITerm $in] getAvgXY] found x y
        lappend segments [list block $inst $domain $x $y [dict get $lengths $bit] \
          $in "$scan_out_ports\[$bit\]" $clock_pin]
      }
    }
  }
  if {[llength $segments] != $scan_chains} {
    error "scan: [llength $segments] block chains for $scan_chains chains"
  }
}

# Order: by clock domain (those of scan_domain_order first, in its order), then in a
# serpentine over bands of rows, or of columns where scan_order is columns. lsort keeps
# the order of equal keys.
set band [flow_dbu $scan_band_height]
set ordered {}
foreach member $members {
  lassign $member kind inst domain x y
  if {$scan_order eq "columns"} { lassign [list $y $x] x y }
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set rank [lsearch -exact $scan_domain_order $domain]
  if {$rank < 0} { set rank [llength $scan_domain_order] }
  lappend ordered [list [format %03d:%s $rank $domain] $row $key $member]
}
set ordered [lsort -index 2 -integer $ordered]
set ordered [lsort -index 1 -integer $ordered]
set ordered [lsort -index 0 $ordered]
set ordered [lmap item $ordered {lindex $item 3}]

# Split into pieces of even length. Where the level holds blocks, chain n is a first piece
# of this level's flops, block chain n and a second piece. Every piece starts and ends on
# the main clock (the one with most flops), so that each chain starts at its scan input
# and ends at its scan output on that clock. The flops of other clocks go as groups of
# at most half a piece into the middle of the first pieces, chain 0 first.
set pieces [expr {[llength $segments] ? 2 * $scan_chains : $scan_chains}]
set per_domain [dict create]
foreach member $ordered { dict incr per_domain [lindex $member 2] [lindex $member 5] }
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $per_domain] 0]
set main_members {}
set other_members {}
set total 0
foreach member $ordered {
  if {[lindex $member 2] eq $main_domain} { lappend main_members $member } else { lappend other_members $member }
  incr total [lindex $member 5]
}
dict for {domain count} $per_domain { puts "scan: $count flops on $domain" }

set group_limit [expr {max(1, int($total / $pieces / 2))}]
set groups {}
set group {}
set group_length 0
foreach member $other_members {
  if {$group_length + [lindex $member 5] > $group_limit && [llength $group]} {
    lappend groups $group
    set group {}
    set group_length 0
  }
  lappend group $member
  incr group_length [lindex $member 5]
}
if {[llength $group]} { lappend groups $group }
set first_step [expr {[llength $segments] ? 2 : 1}]
if {[llength $groups] * $first_step > $pieces} { error "scan: [llength $groups] groups of other clocks for $pieces pieces" }

set parts {}
set done 0
set next 0
for {set part 0} {$part < $pieces} {incr part} {
  set inserted {}
  if {$part % $first_step == 0 && $part / $first_step < [llength $groups]} {
    set inserted [lindex $groups [expr {$part / $first_step}]]
  }
  foreach member $inserted { incr done [lindex $member 5] }
  set boundary [expr {$part == $pieces - 1 ? $total : round(double($part + 1) * $total / $pieces)}]
  set taken {}
  while {$next < [llength $main_members] && ($done < $boundary || [llength $taken] < 2)} {
    set member [lindex $main_members $next]
    lappend taken $member
    incr done [lindex $member 5]
    incr next
  }
  if {[llength $taken] < 2} { error "scan: piece $part has too few flops on $main_domain" }
  set half [expr {[llength $taken] / 2}]
  lappend parts [concat [lrange $taken 0 [expr {$half - 1}]] $inserted [lrange $taken $half end]]
}
set chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
  if {[llength $segments]} {
    lappend chains [concat [lindex $parts [expr {2 * $index}]] [list [lindex $segments $index]] \
      [lindex $parts [expr {2 * $index + 1}]]]
  } else {
    lappend chains [lindex $parts $index]
  }
}

proc scan_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [scan_new_net "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

proc scan_tie_high {name x y} {
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::tie_high_master] $name]
  set net [scan_new_net "${name}_net"]
  [$tie findITerm L_HI] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  return $net
}

# A lockup latch, open while the clock of the chain so far is low, holds the last bit
# for half a cycle where the next register runs on another clock or another tree.
proc scan_lockup {name data clock x y} {
  set latch [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::lockup_master] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  [$latch findITerm RESET_B] connect [scan_tie_high ${name}_tie $x $y]
  set out [scan_new_net "${name}_q"]
  [$latch findITerm Q] connect $out
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# A multiplexer that passes the chain while scan_en is high and the kept net otherwise
proc scan_select {name kept chain x y} {
  set mux [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_select_master] $name]
  [$mux findITerm A0] connect $kept
  [$mux findITerm A1] connect $chain
  [$mux findITerm S] connect [scan_port_net $::scan_enable_port]
  set out [scan_new_net "${name}_x"]
  [$mux findITerm X] connect $out
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  return $out
}

# The scan output port is driven by a constant until now: a buffer takes the chain's end.
proc scan_drive_port {port data} {
  set block [ord::get_db_block]
  set net [scan_port_net $port]
  set driver [scan_driver $net]
  if {$driver ne "" && [$driver getTypeName] eq "dbITerm"} {
    set inst [$driver getInst]
    if {[scan_is_tie $inst]} {
      $driver disconnect
    } else {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      if {$input eq "" || ![scan_net_is_constant [$input getNet]]} {
        error "scan output $port is driven by [$inst getName], not by a constant"
      }
      $input disconnect
      $input connect $data
      return
    }
  }
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  # Brackets in an instance name don't survive every netlist and SPEF reader.
  set name "[string map {[ _ ] {}} $port]_scan_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_master] $name]
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

set report {}
set lockups 0
set index 0
foreach chain $chains {
  set data [scan_port_net "$scan_in_ports\[$index\]"]
  set previous ""
  foreach member $chain {
    lassign $member kind insts domain x y length in out
    # Lockups wherever the clock changes, and on both sides of a block, whose tree is its own
    if {$previous ne "" && ([lindex $previous 2] ne $domain || $kind eq "block" || [lindex $previous 0] eq "block")} {
      set clock_pin [expr {[lindex $previous 0] eq "flop" ? "CLK" : [lindex $previous 8]}]
      set clock [[[lindex [lindex $previous 1] end] findITerm $clock_pin] getNet]
      set data [scan_lockup "scan_lockup_${index}_$lockups" $data $clock $x $y]
      incr lockups
    }
    if {$kind eq "flop"} {
      foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $data
        set data [scan_q_net $inst]
      }
    } else {
      # The block's scan input keeps its synthesized net outside shift, so that the function
      # with scan_en low stays that of the netlist; scan_en selects the chain.
      set pin [$insts findITerm $in]
      set kept [$pin getNet]
      if {$kept ne "NULL"} {
        $pin disconnect
        set data [scan_select "[$insts getName]_[regsub -all {[][]} $in _]select" $kept $data $x $y]
      }
      $pin connect $data
      set pin [$insts findITerm $out]
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      set data [scan_new_net "[$insts getName]_[regsub -all {[][]} $out _]"]
      $pin connect $data
    }
    set previous $member
  }
  scan_drive_port "$scan_out_ports\[$index\]" $data
  set count 0
  foreach member $chain { incr count [lindex $member 5] }
  lappend report "chain $index length $count domains [lsort -unique [lmap m $chain {lindex $m 2}]]"
  incr index
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![scan_is_tie $inst]} { continue }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
  }
  if {!$used} { odb::dbInst_destroy $inst }
}

set file [open [file join $build_dir scan_chains.rpt] w]
foreach line $report { puts $file $line; puts "scan: $line" }
puts $file "lockups $lockups"
puts $file "synchronizer pairs [dict size $follower]"
close $file
puts "scan: [llength $chains] chains, $lockups lockup latches, [dict size $follower] synchronizer stages kept ahead of the next"
