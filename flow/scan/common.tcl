# Netlist queries shared by the scan swap and stitch

proc scan_driver {net} {
  if {$net eq "NULL" || $net eq ""} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc scan_is_tie {inst} {
  return [string match "*tie*" [[$inst getMaster] getName]]
}

proc scan_net_is_constant {net} {
  set driver [scan_driver $net]
  if {$driver eq ""} { return 1 }
  if {[$driver getTypeName] eq "dbITerm"} { return [scan_is_tie [$driver getInst]] }
  return 0
}

# Clock domain of a register: the port (or undriven net) that its clock pin goes back to,
# through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "unclocked" }
    set driver [scan_driver $net]
    if {$driver eq ""} { return "net:[$net getName]" }
    if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} { set next $candidate; break }
      }
      if {$next eq ""} { return "inst:[$inst getName]" }
    }
    set net [$next getNet]
  }
  return "deep:[$net getName]"
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  return [odb::dbNet_create $block $name]
}

proc scan_flop_masters {} {
  return [dict values $::scan_map]
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Input pins and output ports on a net
proc scan_loads {net} {
  if {$net eq "NULL"} { return {} }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
  }
  return $loads
}
