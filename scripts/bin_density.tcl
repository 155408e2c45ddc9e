# Cell density in bins

proc bin_overlap {a0 a1 b0 b1} {
  expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

# Density of each bin as {name lx ly ux uy percent}
# A channel's bins span the space between its two banks, halos included, and
# split the bank's height into equal parts of about bin_um. The bins in front
# of a bank's pins are bin_um deep. Fill cells are left out.
proc bin_densities {block bin_um} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    # A bank whose orientation mirrors it in x has its pins on the east edge
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    lappend banks [list $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $pins_east]
  }
  set bins {}
  # Channel bins, east of each bank whose pins face east
  foreach a $banks {
    lassign $a a_name a_lx a_ly a_ux a_uy a_east
    if {!$a_east} {
      continue
    }
    set partner {}
    foreach b $banks {
      lassign $b b_name b_lx b_ly b_ux b_uy b_east
      if {!$b_east && abs($b_ly - $a_ly) < 0.1 && $b_lx > $a_ux &&
          ($partner eq {} || $b_lx < [lindex $partner 1])} {
        set partner $b
      }
    }
    if {$partner eq {}} {
      continue
    }
    set ch_lx $a_ux
    set ch_ux [lindex $partner 1]
    set count [expr {int(ceil(($a_uy - $a_ly) / $bin_um - 0.01))}]
    set step [expr {($a_uy - $a_ly) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$a_ly + $i * $step}]
      lappend bins [list "channel $a_name" $ch_lx $y $ch_ux [expr {$y + $step}]]
    }
  }
  # Bins in front of each bank's pins
  foreach a $banks {
    lassign $a name lx ly ux uy east
    set x0 [expr {$east ? $ux : $lx - $bin_um}]
    set x1 [expr {$east ? $ux + $bin_um : $lx}]
    set count [expr {int(ceil(($uy - $ly) / $bin_um - 0.01))}]
    set step [expr {($uy - $ly) / $count}]
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$ly + $i * $step}]
      lappend bins [list "pins $name" $x0 $y $x1 [expr {$y + $step}]]
    }
  }
  # Sum the cell area in each bin
  set used [lrepeat [llength $bins] 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set clx [ord::dbu_to_microns [$box xMin]]
    set cly [ord::dbu_to_microns [$box yMin]]
    set cux [ord::dbu_to_microns [$box xMax]]
    set cuy [ord::dbu_to_microns [$box yMax]]
    set index 0
    foreach bin $bins {
      lassign $bin name lx ly ux uy
      if {$cux > $lx && $clx < $ux && $cuy > $ly && $cly < $uy} {
        lset used $index [expr {[lindex $used $index] + [bin_overlap $clx $cux $lx $ux] * [bin_overlap $cly $cuy $ly $uy]}]
      }
      incr index
    }
  }
  set result {}
  foreach bin $bins area $used {
    lassign $bin name lx ly ux uy
    lappend result [list $name $lx $ly $ux $uy [expr {100.0 * $area / (($ux - $lx) * ($uy - $ly))}]]
  }
  return $result
}

# Peak of the channel bins and of the pin bins
proc bin_peaks {bins} {
  set peak [dict create channel {0.0 none} pins {0.0 none}]
  foreach bin $bins {
    lassign $bin name lx ly ux uy density
    set kind [lindex $name 0]
    if {$density > [lindex [dict get $peak $kind] 0]} {
      dict set peak $kind [list $density [format "%s at y %.1f" [lindex $name 1] $ly]]
    }
  }
  return $peak
}
