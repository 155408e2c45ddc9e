# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Trace a clock net back through gates and buffers to its port
proc clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      set inverted [expr {$inverted ^ [string match *INV $kind]}]
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list unknown 0]
}

# Group the scan flops by clock and edge, keyed by their place along
# vertical strips, up one strip and down the next
set strip [ord::microns_to_dbu 10.0]
set core_lx [[$block getCoreArea] xMin]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock inverted
  set group "$clock [expr {($edge eq "H") ^ $inverted ? "rise" : "fall"}]"
  lassign [$inst getLocation] x y
  set column [expr {($x - $core_lx) / $strip}]
  set along [expr {$column % 2 ? 100000000 - $y : $y}]
  dict lappend groups $group [list [expr {$column * 100000000 + $along}] $inst]
}
if {[dict size $groups] > $chain_count} {
  utl::error FLW 921 "[dict size $groups] clock groups need more than $chain_count chains."
}

# Number the chains from the largest group down, so that the cfg_clk chain
# comes last, where the constraints expect it
set sizes {}
set flop_count 0
dict for {group flops} $groups {
  lappend sizes [list [llength $flops] $group]
  incr flop_count [llength $flops]
}
set order [lmap item [lsort -integer -decreasing -index 0 $sizes] {lindex $item 1}]

# Share the chains among the groups by flop count, the rest to the largest
set given 0
foreach group [lrange $order 1 end] {
  set share [expr {max(1, round($chain_count * [llength [dict get $groups $group]] / double($flop_count)))}]
  dict set shares $group $share
  incr given $share
}
dict set shares [lindex $order 0] [expr {$chain_count - $given}]

# Cut each group's ordered flops into its chains
# A synchronizer's first stage moves from the end of a chain to its start,
# because its output must not reach a scan output unsynchronized.
set chains {}
foreach group $order {
  set ordered [lmap item [lsort -integer -index 0 [dict get $groups $group]] {lindex $item 1}]
  set share [dict get $shares $group]
  set count [llength $ordered]
  puts "Scan group $group: $count flops, $share chains"
  for {set part 0} {$part < $share} {incr part} {
    set flops [lrange $ordered [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
    if {[string match *sync_stage1* [[lindex $flops end] getName]]} {
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }
    lappend chains [list $group $flops]
  }
}

# Find the net of a port, making one if it has none
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Connect each chain from scan_in to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains of [$block getName], written by scan_stitch.tcl"
puts $chain_file "# Each scan flop inverts from SI to QN."
set index 0
foreach chain $chains {
  lassign $chain group flops
  lassign $group clock edge

  # Enter from scan_in, through the input buffer if the flow added one
  set previous [port_net "scan_in\[$index\]"]
  foreach iterm [$previous getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set previous [[$inst findITerm Y] getNet]
    }
  }

  # Link the flops
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
  }

  # Drive scan_out from the last flop, through the output buffer if the flow
  # added one, else through a new one in place of the tie cell
  set out_net [port_net "scan_out\[$index\]"]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy $driver
    }
    set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$driver findITerm Y] connect $out_net
    $driver setLocation {*}[[lindex $flops end] getLocation]
    $driver setPlacementStatus PLACED
  }
  [$driver findITerm A] connect $previous

  # Write the chain
  puts $chain_file "chain $index clock $clock edge $edge length [llength $flops] scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
  foreach inst $flops {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  puts "Scan chain $index: $clock $edge, [llength $flops] flops"
  incr index
}
close $chain_file
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_place.txt

# Drop tie cells left without a load, and connect the new buffers' supplies
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
global_connect
