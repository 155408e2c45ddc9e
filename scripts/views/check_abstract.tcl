# Abstract check

set top $::env(VIEWS_TOP)
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
foreach lib $::env(VIEWS_LIBERTY) {
  read_liberty $lib
}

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

# Outline against the die of the DEF
set master [[ord::get_db] findMaster $top]
check [expr {$master ne "NULL" && [$master isBlock]}] "the LEF holds $top as a block"
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set def_file [open $::env(VIEWS_DEF)]
while {[gets $def_file line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
}
close $def_file
set die_width [expr {double($x1 - $x0) / $def_units}]
set die_height [expr {double($y1 - $y0) / $def_units}]
check [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  "outline $width x $height um equals the die of [file tail $::env(VIEWS_DEF)] ($die_width x $die_height um)"

# Side and layer of every pin
set lef_pins {}
set sides {}
set off_edge {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set layers {}
  set side ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} {
        set side west
      } elseif {[$box xMax] == [$master getWidth]} {
        set side east
      } elseif {[$box yMax] == [$master getHeight]} {
        set side north
      } elseif {[$box yMin] == 0} {
        set side south
      }
    }
  }
  if {$type in {POWER GROUND}} {
    dict set supplies $name [list $type [lsort -unique $layers] [llength $layers]]
    continue
  }
  lappend lef_pins $name
  if {$side eq ""} {
    lappend off_edge $name
    continue
  }
  regsub {\[\d+\]$} $name {} bus
  regsub {^(m_par)\d+_} $bus {\1N_} group
  dict lappend sides "$side [lsort -unique $layers]" $group
}
check [expr {[llength $off_edge] == 0}] "every signal pin touches the outline ([llength $off_edge] do not)"
dict for {side groups} $sides {
  set counts {}
  foreach group [lsort -unique $groups] {
    lappend counts "$group [llength [lsearch -all -exact $groups $group]]"
  }
  puts "views: $side pins: [join $counts {, }]"
}

# Supply pins on M7 alone
foreach {name type} {VDD POWER VSS GROUND} {
  set found [dict exists $supplies $name]
  check [expr {$found && [lindex [dict get $supplies $name] 0] eq $type \
      && [lindex [dict get $supplies $name] 1] eq "M7"}] \
    "$name is a $type pin on M7 ([expr {$found ? [lindex [dict get $supplies $name] 2] : 0}] straps)"
}

# Pins of each timing model against the LEF
set lef_count [llength $lef_pins]
foreach library [get_libs *] {
  set cell [get_lib_cells -quiet [get_name $library]/$top]
  if {$cell eq ""} {
    continue
  }
  set lib_pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
  set missing {}
  foreach pin $lef_pins {
    if {$pin ni $lib_pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $lib_pins {
    if {$pin ni $lef_pins && [lsearch -glob $lef_pins "$pin\\\[*"] < 0} {
      lappend extra $pin
    }
  }
  check [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[get_name $library] has the $lef_count signal pins of the LEF ([llength $missing] missing, [llength $extra] extra)"
}

# Link a parent that holds one instance of the block
set wrapper $::env(VIEWS_WORK)/views_parent.v
set file [open $wrapper w]
puts $file "module views_parent (input core_clk, input cfg_clk);\n  $top u_block (.core_clk(core_clk), .cfg_clk(cfg_clk));\nendmodule"
close $file
read_verilog $wrapper
link_design views_parent
set inst [[ord::get_db_block] findInst u_block]
check [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq $top}] "a parent links $top from the LEF and the models"

if {$failures > 0} {
  puts "views: $failures abstract checks failed"
  exit 1
}
puts "views: abstract checks passed"
