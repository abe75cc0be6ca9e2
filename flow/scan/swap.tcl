# Flops to scan flops, before the power grid
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [scan_port_net $scan_enable_port]

# Clock domains first, read on the netlist as synthesized
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $scan_map [[$inst getMaster] getName]]} { continue }
  lappend flops $inst
  dict set domain [$inst getName] [scan_clock_root [$inst findITerm CLK]]
}

# Every flop on a scanned clock becomes a scan flop, but those named in scan_keep_out
set swapped 0
set kept {}
foreach inst $flops {
  set name [$inst getName]
  set reason ""
  if {[scan_matches $name $scan_keep_out]} { set reason "named in scan_keep_out" }
  if {[dict get $domain $name] ni $scan_domains} { set reason "clock [dict get $domain $name] is not scanned" }
  if {$reason ne ""} {
    lappend kept "$name ($reason)"
    continue
  }

  set master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set twin [odb::dbInst_create $block $master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# Clock gates take the scan enable where synthesis tied their test input
set gates 0
foreach inst [$block getInsts] {
  set test [$inst findITerm SCE]
  if {$test eq "NULL" || [$inst findITerm GCLK] eq "NULL"} { continue }
  if {[scan_net_is_constant [$test getNet]]} {
    if {[$test getNet] ne "NULL"} { $test disconnect }
    $test connect $scan_enable
    incr gates
  }
}

puts "scan: $swapped flops swapped, [llength $kept] kept as they are, $gates clock gates joined to $scan_enable_port"
foreach line $kept { puts "scan: kept $line" }
set file [open [file join $build_dir scan_swap.rpt] w]
puts $file "swapped $swapped"
puts $file "clock_gates $gates"
foreach line $kept { puts $file "kept $line" }
close $file
