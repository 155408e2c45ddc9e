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
set x0 [expr {[$box xMin] - [ord::microns_to_dbu 10.0]}]
set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
# Move channel cells into the 10 um in front of its pins
# The result overlaps and is not legal, as a bad input need not be.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ni {PLACED LEGAL}} {
    continue
  }
  set cbox [$inst getBBox]
  if {[$cbox xMax] > $x0 - [ord::microns_to_dbu 30.0] && [$cbox xMin] < [$box xMin] &&
      [$cbox yMin] > [$box yMin] && [$cbox yMax] < [$box yMax]} {
    set dx [expr {$moved % 10}]
    set dy [expr {($moved / 10) % 36}]
    $inst setLocation [expr {$x0 + $dx * [ord::microns_to_dbu 0.9]}] [expr {$y0 + $dy * [ord::microns_to_dbu 0.27]}]
    incr moved
    if {$moved >= $::env(PACK_COUNT)} {
      break
    }
  }
}
puts "moved $moved cells in front of [$bank getName]"
write_def $::env(PACK_OUT)
