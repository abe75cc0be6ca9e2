# Macro clock pins that the tree left later than the mean register arrival move one
# level up the tree, to the net that feeds their buffer, until none is late.
proc flow_pull_macro_clocks {masters lead} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set mean [flow_mean_register_arrival slow]
    set moved 0
    foreach inst [flow_macros $masters] {
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match *_CLK $name]} { continue }
        set pin [get_pins [$inst getName]/$name]
        set at [flow_pin_arrival $pin slow]
        if {$at eq "" || $at <= $mean - $lead} { continue }
        # Up the tree to the first net that still has room under the fanout limit
        set net [$iterm getNet]
        set target ""
        for {set level 0} {$level < 3 && $target eq ""} {incr level} {
          set driver ""
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
          }
          if {$driver eq ""} { break }
          set input [[$driver getInst] findITerm A]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
          set net [$input getNet]
          if {[llength [$net getITerms]] - 1 < $::clock_fanout_limit} { set target $net }
        }
        if {$target eq ""} {
          puts "clock: [$inst getName]/$name at [format %.3f $at] ns, mean [format %.3f $mean]: no room up the tree"
          continue
        }
        puts "clock: [$inst getName]/$name at [format %.3f $at] ns, mean [format %.3f $mean]: moved to [$target getName]"
        $iterm disconnect
        $iterm connect $target
        incr moved
      }
    }
    if {$moved == 0} { return }
  }
}

proc flow_mean_register_arrival {corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} { continue }
    set at [flow_pin_arrival $pin $corner]
    if {$at eq ""} { continue }
    set sum [expr {$sum + $at}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}
