# Scan chains traced in the database

# Find the scan inputs that a net reaches, directly or through buffers and inverters, with the number of
# inverters passed on the way
proc chain_next {net depth inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "SI" && [$master isSequential]} {
      lappend found [list flop $inst $inversions]
    } elseif {$depth > 0 && [regexp {^(BUF|HB|INV)} [$master getName]]} {
      set output [$inst findITerm Y]
      set passed [expr {$inversions + [string match INV* [$master getName]]}]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_next [$output getNet] [expr {$depth - 1}] $passed]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return [lsort -unique $found]
}

# Follow a clock pin back through the tree and its gates to the clock port, and give the port and the edge
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      set edge [expr {$inversions % 2 ? "fall" : "rise"}]
      return [list [[lindex [$net getBTerms] 0] getName] $edge]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "eco: clock net [$net getName] has no driver"
    }
    incr inversions [string match INV* [[$driver getMaster] getName]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  error "eco: clock of [[$iterm getInst] getName] not found"
}

set chain_path $::env(RESULTS_DIR)/scan_chains.txt
set chain_file [open $chain_path w]
puts $chain_file "# Scan chains of [$block getName], traced in the database after the ECO by eco/write_chains.tcl"
puts $chain_file "# Each scan flop inverts from SI to QN."
set flop_total 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while 1 {
    set next [chain_next $net 8 0]
    if {[llength $next] != 1} {
      error "eco: chain $index forks or ends after [llength $flops] flops ([llength $next] scan inputs found)"
    }
    lassign [lindex $next 0] kind object inversions
    if {$inversions % 2} {
      error "eco: chain $index passes an odd number of inverters after [llength $flops] flops"
    }
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        error "eco: chain $index ends at $object"
      }
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  lassign [clock_source [[lindex $flops 0] findITerm CLK]] clock edge
  foreach flop $flops {
    if {[clock_source [$flop findITerm CLK]] ne [list $clock $edge]} {
      error "eco: chain $index mixes clocks or edges at [$flop getName]"
    }
  }
  puts $chain_file "chain $index clock $clock edge $edge length [llength $flops] scan_in scan_in\[$index\] scan_out scan_out\[$index\]"
  foreach flop $flops {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  incr flop_total [llength $flops]
}
close $chain_file
puts "eco: traced $index chains of $flop_total flops into $chain_path"
