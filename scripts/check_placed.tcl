# Placed design check

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# Read the views and the placed design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
puts "check_placed: $::env(CHECK_DEF), [llength [$block getInsts]] instances"

# Check macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 9}] "nine macros, [llength $macros] found"
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check [expr {$inside && $on_grid && $fixed}] \
    "macro $name is fixed ([$inst getPlacementStatus]), on the grid ($on_grid) and inside the die ($inside)"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      check 0 "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Check the cell placement
set placement_ok [expr {![catch {check_placement -verbose} message]}]
if {!$placement_ok} {
  puts $message
}
check $placement_ok "check_placement is clean"

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "  unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check [expr {$open_supplies == 0}] "every supply pin is on a supply net of its kind, $open_supplies are not"

# Check the grid of each supply net
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name} message]}]
  if {!$grid_ok} {
    puts $message
  }
  check $grid_ok "power grid of $net_name is in one piece and reaches every instance"
}

puts "check_placed: $failures failures"
if {$failures} {
  exit 1
}
