# Floorplan and scan check

set def_file $::env(CHECK_DEF)
set chain_file $::env(CHECK_CHAINS)
set config_file $::env(CHECK_CONFIG)
set limits_file $::env(CHECK_LIMITS)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
source [file join [file dirname [info script]] bin_density.tcl]

# Read the level's targets
# A flow folder's config.mk may set FLOORPLAN_DIE, FLOORPLAN_UTILIZATION,
# FLOORPLAN_BANDS (west and east), FLOORPLAN_CHANNEL and FLOORPLAN_BIN_DENSITY.
# The defaults are the targets of releases 1.0 to 2.0, whose folders set none.
set config [read [open $config_file]]
set limits [read [open $limits_file]]
proc target {name default} {
  if {[regexp -line "^\\s*$name\\s*\\??=\\s*(\\S.*)\$" $::config -> value]} {
    return [string trim $value]
  }
  return $default
}
lassign [target FLOORPLAN_DIE {276.3 212.3}] want_width want_height
lassign [target FLOORPLAN_UTILIZATION {50 56}] util_low util_high
lassign [target FLOORPLAN_BANDS {30.0 30.1}] want_west want_east
set want_channel [target FLOORPLAN_CHANNEL 40.0]
set bin_limit [target FLOORPLAN_BIN_DENSITY 50]

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}
proc um {value} {
  ord::dbu_to_microns $value
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set aspect [expr {[um [$die dx]] / [um [$die dy]]}]
check [expr {$aspect >= 1.2 && $aspect <= 1.4}] [format "die aspect ratio %.2f is about 1.3" $aspect]
check [expr {abs([um [$die dx]] - $want_width) < 0.0005 && abs([um [$die dy]] - $want_height) < 0.0005}] \
  [format "die %.3f x %.3f um is the level's %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $want_width $want_height]
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $cell_area / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
check [expr {$utilization >= $util_low && $utilization <= $util_high}] \
  [format "utilization %.1f%% with macros, taps and scan flops is within the level's %s to %s%%" \
    $utilization $util_low $util_high]

# Macro rows, orientation, bands and channels
set banks {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    check [expr {[um [$box xMax]] <= $core_lx + $want_west && $orient in {MY R180}}] \
      "seal queue $name lies in the west band and faces east ($orient)"
    continue
  }
  regexp {bank\d*_([ab])\M} $name -> side
  set south [expr {abs([um [$box yMin]] - $core_ly) < 0.1}]
  set north [expr {abs([um [$box yMax]] - $core_uy) < 0.1}]
  check [expr {$south || $north}] "bank $name is flush with the south or north core edge"
  set facing [expr {$orient in {MY R180} ? "a" : "b"}]
  check [expr {$facing eq $side}] "bank $name ($orient) faces its channel"
  lappend banks [list $name [um [$box xMin]] [um [$box xMax]] $side $south]
}
check [expr {[llength $banks] == 8}] "eight accumulator banks"
foreach row {1 0} {
  set in_row [lsort -real -index 1 [lmap bank $banks {expr {[lindex $bank 4] == $row ? $bank : [continue]}}]]
  check [expr {[llength $in_row] == 4}] "four banks in the [expr {$row ? "south" : "north"}] row"
  if {[llength $in_row] != 4} {
    continue
  }
  set west [expr {[lindex $in_row 0 1] - $core_lx}]
  set east [expr {$core_ux - [lindex $in_row 3 2]}]
  check [expr {abs($west - $want_west) <= 0.5}] [format "west band of %.2f um, the level's being %s um" $west $want_west]
  check [expr {abs($east - $want_east) <= 0.5}] [format "east band of %.2f um, the level's being %s um" $east $want_east]
  foreach first {0 2} {
    set channel [expr {[lindex $in_row [expr {$first + 1}] 1] - [lindex $in_row $first 2]}]
    check [expr {abs($channel - $want_channel) <= 0.5}] \
      [format "channel of %.1f um between [lindex $in_row $first 0] and its pair, the level's being %s um" \
        $channel $want_channel]
  }
}

# Peak cell density in bins along the channels and in front of the banks' pins
set bins [bin_densities $block 10.0]
set peaks [bin_peaks $bins]
foreach kind {channel pins} words {"along the channels" "in front of the banks' pins"} {
  lassign [dict get $peaks $kind] peak where
  set count [llength [lmap bin $bins {expr {[lindex $bin 0 0] eq $kind ? 1 : [continue]}}]]
  check [expr {$count > 0 && $peak <= $bin_limit}] \
    [format "peak cell density %.1f%% in %d bins of 10 um $words (%s) is within %s%%" $peak $count $where $bin_limit]
}

# Keep-outs around macros
set halo 2.0
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {[um [$box xMin]] - $halo}]
  set ly [expr {[um [$box yMin]] - $halo}]
  set ux [expr {[um [$box xMax]] + $halo}]
  set uy [expr {[um [$box yMax]] + $halo}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[um [$cbox xMax]] > $lx && [um [$cbox xMin]] < $ux && [um [$cbox yMax]] > $ly && [um [$cbox yMin]] < $uy} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within $halo um of a macro ($intruders found)"

# Pin sides and the east pin order
set sides [dict create]
set east_span [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {$x <= [um [$die xMin]] + 0.01} {
    set side west
  } elseif {[um [$box xMax]] >= [um [$die xMax]] - 0.01} {
    set side east
  } elseif {[um [$box yMax]] >= [um [$die yMax]] - 0.01} {
    set side north
  } else {
    set side south
  }
  if {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_* $name]} {
    set wanted east
    regexp {^(m_[a-z0-9]+_)} $name -> group
    if {![dict exists $east_span $group]} {
      dict set east_span $group [list $y $y]
    }
    lassign [dict get $east_span $group] low high
    dict set east_span $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  } else {
    set wanted north
  }
  if {$side ne $wanted} {
    dict lappend sides $wanted $name
  }
  if {[$layer getName] ni {M4 M5 M6 M7}} {
    dict lappend sides layer $name
  }
}
foreach wanted {west east north layer} {
  set wrong [expr {[dict exists $sides $wanted] ? [dict get $sides $wanted] : {}}]
  set where [expr {$wanted eq "layer" ? "on M4 to M7" : "on the $wanted edge"}]
  check [expr {[llength $wrong] == 0}] "ports $where ([llength $wrong] misplaced)"
}
set order {}
foreach group {m_par0_ m_par1_ m_data_ m_credit_ m_seal_ m_par2_ m_par3_} {
  if {[dict exists $east_span $group]} {
    lappend order $group
  }
}
for {set i 1} {$i < [llength $order]} {incr i} {
  set below [lindex $order [expr {$i - 1}]]
  set above [lindex $order $i]
  check [expr {[lindex [dict get $east_span $below] 1] < [lindex [dict get $east_span $above] 0]}] \
    "east pins of $above lie north of $below"
}

# Routing layers and supply pins
regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
regexp {top_layer\s*=\s*"(\S+)"} $limits -> top_layer
check [expr {$max_layer eq $top_layer}] "signal routing ends on $max_layer, the limit being $top_layer"
foreach net_name {VDD VSS} {
  set pin_layers {}
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[lsort -unique $pin_layers] eq "M7"}] "$net_name pins on M7 alone ([lsort -unique $pin_layers])"
  set high 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        incr high
      }
    }
  }
  check [expr {$high == 0}] "$net_name grid stays below M8"
}

# Trace a net back to the port behind it, through buffers and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

# Scan flops and their enables
set plain 0
set scan_flops [dict create]
set clocks [dict create]
set enable_misses 0
set left_out 0
set unchained_patterns [expr {[info exists ::env(CHECK_UNCHAINED)] ? $::env(CHECK_UNCHAINED) : ""}]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach pattern $unchained_patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {$matched && [regexp {^(SDF|DFF)} $master]} {
    incr left_out
    continue
  }
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
    dict set clocks [$inst getName] [source_port [[$inst findITerm CLK] getNet]]
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr enable_misses
    }
  }
}
if {$unchained_patterns ne ""} {
  puts "note: $left_out flops matching $unchained_patterns left out of the scan checks"
}
check [expr {$plain == 0}] "every flop is a scan flop ($plain are not)"
check [expr {$enable_misses == 0}] "every scan enable comes from scan_en ($enable_misses do not)"

# Trace each chain back from its scan output
set traced {}
for {set index 0} {$index < 16} {incr index} {
  set chain {}
  set complete 0
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  while {$net ne "NULL"} {
    if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] "scan_in\[$index\]"] >= 0} {
      set complete 1
      break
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
    if {[string match SDF* $master]} {
      set chain [linsert $chain 0 [$driver getName]]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  check [expr {$complete && [llength $chain] > 0}] "chain $index runs from scan_in to scan_out ([llength $chain] flops)"
  set chain_clocks [lsort -unique [lmap flop $chain {dict get $clocks $flop}]]
  check [expr {[llength $chain_clocks] == 1}] "chain $index has one clock ($chain_clocks)"
  check [expr {![string match *sync_stage1* [lindex $chain end]]}] "chain $index does not end on a synchronizer's first stage"
  foreach flop $chain {
    dict incr scan_flops $flop
  }
  lappend traced [lmap flop $chain {string map {\\ {}} $flop}]
}
set unchained 0
set repeated 0
dict for {flop count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr repeated
  }
}
check [expr {$unchained == 0 && $repeated == 0}] \
  "every scan flop is in exactly one chain ($unchained missing, $repeated repeated)"

# Compare with the chain definitions
set written {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain } $line]} {
    lappend written {}
  } elseif {[regexp {^\s+(\S+)$} $line -> flop]} {
    lset written end [concat [lindex $written end] [list $flop]]
  }
}
close $stream
check [expr {$written eq $traced}] "chain definitions match the netlist"

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
