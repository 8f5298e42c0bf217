# Chains are stitched by location once global placement has spread the registers: eight balanced chains on
# clk_core and one on reg_clk. Falling-edge registers (rising-edge cells behind an inverted clock) lead their
# chains so that no lockup latch is needed, and no chain ends on a synchronizer register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port and active edge of a register, through buffers, inverters and clock gates
proc clock_of {flop} {
  set inverted 0
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  utl::error FLW 950 "clock of [$flop getName] does not trace back to a clock port"
}

# order along horizontal bands, west to east and back
proc serpentine {flops} {
  set band_height [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$flop getName] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
}

proc split_even {items parts} {
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}

proc port_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 951 "port $port is missing"
  }
  return $bterm
}

# A scan port has no logic behind it until the chains are stitched, so the port buffering of global placement
# passed it by. Each scan port therefore gets its own buffer here.
proc port_buffer {bterm name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# registers by clock and edge
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_of $inst] clock inverted
  dict lappend groups "$clock $inverted" $inst
}
foreach key [dict keys $groups] {
  if {[lindex $key 0] ni {clk_core reg_clk}} {
    utl::error FLW 952 "registers on clock [lindex $key 0] have no chain"
  }
}

set falling [split_even [serpentine [expr {[dict exists $groups "clk_core 1"] ? [dict get $groups "clk_core 1"] : {}}]] $core_chains]
set rising [split_even [serpentine [expr {[dict exists $groups "clk_core 0"] ? [dict get $groups "clk_core 0"] : {}}]] $core_chains]
# A falling-edge register at the head of a chain has half the shift period from its scan input, and the port takes
# 40% of the period in shift, so each chain's falling-edge part starts at the end nearer its scan input port (run
# release-1: scan_in[7] missed by 0.051 ns into a falling-edge register four buffers from its port).
proc distance_to_port {flop port} {
  lassign [$flop getLocation] x y
  set box [[port_of $port] getBBox]
  expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}
}

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set head [lindex $falling $chain]
  if {[llength $head] > 1 && [distance_to_port [lindex $head end] "scan_in\[$chain\]"] <
      [distance_to_port [lindex $head 0] "scan_in\[$chain\]"]} {
    set head [lreverse $head]
  }
  lappend chains [concat $head [lindex $rising $chain]]
}
if {[dict exists $groups "reg_clk 1"]} {
  utl::error FLW 953 "falling-edge registers on reg_clk are not expected"
}
lappend chains [serpentine [dict get $groups "reg_clk 0"]]

# stitching
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s %8s %8s  %s" chain clock length falling head_um last]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set falls [expr {$chain < $core_chains ? [llength [lindex $falling $chain]] : 0}]
  set last [expr {[llength $flops] - 1}]
  while {$last >= $falls && [string match -nocase *sync* [[lindex $flops $last] getName]]} {
    incr last -1
  }
  if {$last < $falls} {
    utl::error FLW 955 "chain $chain has no register to end on"
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set scan_in [port_of "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $port_net
  }
  if {[llength [$port_net getITerms]]} {
    utl::error FLW 956 "scan_in\[$chain\] already has loads"
  }
  set buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm X] connect $previous
  set index 0
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $q connect $previous
    }
    incr index
  }

  set scan_out [port_of "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  set buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm X] connect $port_net
  $scan_out connect $port_net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver [driver_of $tied]
    if {[llength [$tied getITerms]] <= 1} {
      if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  set clock [expr {$chain < $core_chains ? "clk_core" : "reg_clk"}]
  set head_um [expr {[distance_to_port [lindex $flops 0] "scan_in\[$chain\]"] / double($dbu)}]
  puts $report [format "%-6d %-9s %7d %8d %8.1f  %s" $chain $clock [llength $flops] $falls $head_um \
    [[lindex $flops end] getName]]
}
close $report
utl::info FLW 954 "stitched [llength $chains] scan chains"
