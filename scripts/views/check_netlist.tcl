# Netlist, parasitics, constraints and scan chain check

set top $::env(VIEWS_TOP)
define_corners ss ff
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner ff $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $top

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# Parasitics and the constraints of one mode
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation
set sdc $::env(VIEWS_SDC)
read_sdc $sdc
puts [format "views: %s: worst setup slack %.1f ps at SS, worst hold slack %.1f ps at SS and %.1f ps at FF" \
  [file tail $sdc] [worst_slack -max -scene ss] [worst_slack -min -scene ss] [worst_slack -min -scene ff]]

# Every chain runs from its scan input through scan flops of the netlist to its scan output
set chain_file [open $::env(VIEWS_SCAN_CHAINS)]
set chains 0
set flops 0
set faults {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) .* length (\d+) scan_in (\S+) scan_out (\S+)} $line -> chain length scan_in scan_out]} {
    incr chains
    set expected($chain) $length
    set found($chain) 0
    foreach port [list $scan_in $scan_out] {
      if {[get_ports -quiet $port] eq ""} {
        lappend faults "chain $chain: no port $port"
      }
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    incr found($chain)
    incr flops
    set inst [sta::find_instance $name]
    if {$inst eq "NULL"} {
      lappend faults "chain $chain: no instance $name"
    } elseif {[sta::find_pin "$name/SI"] eq "NULL"} {
      lappend faults "chain $chain: $name is no scan flop"
    }
  }
}
close $chain_file
foreach chain [array names expected] {
  if {$found($chain) != $expected($chain)} {
    lappend faults "chain $chain: $found($chain) flops, against a length of $expected($chain)"
  }
}
# Count the registers, leaving out flops that stay out of the chains by name
set registers 0
set unchained 0
set unchained_patterns [expr {[info exists ::env(VIEWS_UNCHAINED)] ? $::env(VIEWS_UNCHAINED) : ""}]
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] in $::env(VIEWS_RAMS)} continue
  set matched 0
  foreach pattern $unchained_patterns {
    if {[string match $pattern [get_full_name $cell]]} {
      set matched 1
    }
  }
  if {$matched} {
    incr unchained
  } else {
    incr registers
  }
}
if {$unchained_patterns ne ""} {
  puts "views: $unchained flops matching $unchained_patterns left out of the chains"
}
set shown [expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]
check [expr {[llength $faults] == 0}] "$chains scan chains of $flops flops match the netlist ([llength $faults] faults$shown)"
check [expr {$flops == $registers}] "the chains hold every flop of the netlist ($flops of $registers)"

if {$failures > 0} {
  puts "views: $failures netlist checks failed"
  exit 1
}
puts "views: netlist checks passed"
