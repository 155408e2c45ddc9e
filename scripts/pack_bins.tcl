# Packed placement for the floorplan check

foreach lef $::env(PACK_LEFS) {
  read_lef $lef
}
read_def $::env(PACK_DEF)
set block [ord::get_db_block]

# Find a bank whose pins face west
set bank NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [$inst getOrient] ni {MY R180}} {
    set bank $inst
    break
  }
}
if {$bank eq "NULL"} {
  error "no bank with its pins facing west"
}
set box [$bank getBBox]
set um [ord::microns_to_dbu 1.0]

# Move channel cells into the first 10 um bin in front of its pins
# The cells stay outside the 2 um halo, so that only the bin density fails.
# The result overlaps and is not legal, as a bad input need not be.
set x0 [expr {[$box xMin] - 10 * $um}]
set y0 [expr {[$box yMin] + $um / 2}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ni {PLACED LEGAL}} {
    continue
  }
  set cbox [$inst getBBox]
  if {[$cbox xMax] > $x0 - 30 * $um && [$cbox xMin] < [$box xMin] &&
      [$cbox yMin] > [$box yMin] && [$cbox yMax] < [$box yMax]} {
    set column [expr {$moved % 13}]
    set row [expr {($moved / 13) % 31}]
    $inst setLocation [expr {$x0 + $column * $um / 2}] [expr {$y0 + $row * [ord::microns_to_dbu 0.27]}]
    incr moved
    if {$moved >= $::env(PACK_COUNT)} {
      break
    }
  }
}
puts "moved $moved cells in front of [$bank getName]"
write_def $::env(PACK_OUT)
