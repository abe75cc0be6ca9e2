# Gates on a placed stage: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies. Any failure stops with an error.
# LEVEL selects the block's settings, GATE_STAGE the database (default global_place).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. [flow_env LEVEL cre_antenna] setup.tcl]
set stage [flow_env GATE_STAGE global_place]
set failures {}

flow_read_libraries
read_db [file join $build_dir $stage.odb]
set block [ord::get_db_block]

# Constraints that match nothing
# Every object query of the SDC must find something, so the queries are wrapped for this
# session only; -quiet queries are the SDC's own business.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query gate_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [gate_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::failures "sdc: QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc_file
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename gate_$query $query
}

# Unconstrained endpoints and unclocked registers
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
  lappend failures "timing: unconstrained endpoints or unclocked registers (see the lines above)"
}

# Illegal macros: placed, fixed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "macro: the block holds no macro"
}

# Unconnected supplies: every supply pin on a supply net, every supply net with wires
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend failures "supply: [expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  if {[llength [$net getSWires]] == 0} {
    lappend failures "supply: net [$net getName] has no grid"
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "GATE FAIL $failure" }
  error "[llength $failures] gate failures on $stage"
}
puts "GATE PASS $stage: constraints all match, endpoints constrained, [llength $macros] macros legal, supplies connected"
