# Orientation check: two copies of the block's abstract on a chip's track grid
#
# The integration notes (section Placing the block) allow the block at N and at
# FN, with an origin for each that keeps every signal pin on the chip's routing
# tracks. This script places one copy of each, as OpenROAD's place_macro puts
# them, and checks:
#   - the origin of each copy against the rule that the notes give,
#   - every signal pin's centre on a track of its layer, across the layer's
#     preferred direction,
#   - the edge that each group of pins faces: ingest pins west at N and east
#     at FN, write-buffer pins the other way, and the rest north at both.
# ORIENT_BAD=1 places the FN copy by hand at an origin that suits N, which the
# check must reject.
#
# Inputs (environment): ORIENT_TECH_LEF, ORIENT_SITE_LEF, ORIENT_LEF,
# ORIENT_LIB, ORIENT_TRACKS, ORIENT_WORK, ORIENT_BAD (optional).

foreach name {ORIENT_TECH_LEF ORIENT_SITE_LEF ORIENT_LEF ORIENT_LIB ORIENT_TRACKS ORIENT_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "orientation: FAIL, $name is not set"
    exit 1
  }
}
set bad [expr {[info exists ::env(ORIENT_BAD)] && $::env(ORIENT_BAD) eq "1"}]

read_lef $::env(ORIENT_TECH_LEF)
read_lef $::env(ORIENT_SITE_LEF)
read_lef $::env(ORIENT_LEF)
read_liberty $::env(ORIENT_LIB)

# A chip of two copies, with no wiring
file mkdir $::env(ORIENT_WORK)
set top_v [file join $::env(ORIENT_WORK) orient_top.v]
set fh [open $top_v w]
puts $fh "// Written by scripts/check_orientation.tcl: two copies of the block"
puts $fh "module orient_top ();\n  ardmore_ecs u_n ();\n  ardmore_ecs u_fn ();\nendmodule"
close $fh
read_verilog $top_v
link_design orient_top
initialize_floorplan -die_area {0 0 700 300} -core_area {0 0 700 300} -site asap7sc7p5t
source $::env(ORIENT_TRACKS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
place_macro -macro_name u_n -location {20 20} -orientation R0
if {$bad} {
  # An origin that suits N: x a multiple of 0.048 um
  set inst [$block findInst u_fn]
  $inst setOrient MY
  $inst setOrigin 0 0
  set box [$inst getBBox]
  $inst setOrigin [expr {350016 - [$box xMin]}] [expr {20016 - [$box yMin]}]
  $inst setPlacementStatus PLACED
} else {
  place_macro -macro_name u_fn -location {350 20} -orientation MY
}

set failures 0
proc fail {msg} {
  global failures
  incr failures
  puts "orientation: fail: $msg"
}

# Tracks of each layer across its preferred direction, in database units
proc track_set {layer} {
  global block
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || $grid eq ""} {
    return {}
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set result [dict create]
  foreach c $coords {
    dict set result $c 1
  }
  return $result
}

set pitch [expr {round(0.048 * $dbu)}]
set offset [expr {round(0.012 * $dbu)}]
set checked 0
array set tracks {}
foreach inst_name {u_n u_fn} {
  set inst [$block findInst $inst_name]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set origin_um [format "(%.3f, %.3f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
  puts "orientation: $inst_name at $orient, south-west corner $origin_um um"

  # Origin rule of the integration notes
  if {$orient eq "R0"} {
    set x_ok [expr {$x0 % $pitch == 0}]
    set rule "x and y multiples of 0.048 um"
  } elseif {$orient eq "MY"} {
    set x_ok [expr {($x0 - $offset) % $pitch == 0}]
    set rule "x = 0.012 um plus a multiple of 0.048 um, y a multiple of 0.048 um"
  } else {
    fail "$inst_name has orientation $orient, which the notes do not allow"
    continue
  }
  if {!$x_ok || $y0 % $pitch != 0} {
    fail "$inst_name: corner $origin_um breaks the notes' rule for $orient ($rule)"
  }

  # Pins: on track and on the expected edge
  set origin [$inst getOrigin]
  set ox [lindex $origin 0]
  set oy [lindex $origin 1]
  set off_track 0
  set wrong_edge 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || $layer eq ""} {
          continue
        }
        set lname [$layer getName]
        if {![info exists tracks($lname)]} {
          set tracks($lname) [track_set $layer]
        }
        if {[dict size $tracks($lname)] == 0} {
          fail "no tracks on $lname for pin $name"
          continue
        }
        # Shape in chip coordinates: R0 adds the origin, MY mirrors x about it
        if {$orient eq "R0"} {
          set sx0 [expr {$ox + [$shape xMin]}]
          set sx1 [expr {$ox + [$shape xMax]}]
        } else {
          set sx0 [expr {$ox - [$shape xMax]}]
          set sx1 [expr {$ox - [$shape xMin]}]
        }
        set sy0 [expr {$oy + [$shape yMin]}]
        set sy1 [expr {$oy + [$shape yMax]}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set centre [expr {($sy0 + $sy1) / 2}]
        } else {
          set centre [expr {($sx0 + $sx1) / 2}]
        }
        incr checked
        if {![dict exists $tracks($lname) $centre]} {
          incr off_track
          if {$off_track <= 5} {
            fail "$inst_name/$name on $lname: centre [expr {$centre / double($dbu)}] um is off the tracks"
          }
        }
        # Edge that the pin touches
        if {$sx0 <= $x0} {
          set edge west
        } elseif {$sx1 >= $x1} {
          set edge east
        } elseif {$sy1 >= $y1} {
          set edge north
        } elseif {$sy0 <= $y0} {
          set edge south
        } else {
          set edge inside
        }
        if {[string match s_axis_* $name]} {
          set want [expr {$orient eq "R0" ? "west" : "east"}]
        } elseif {[string match m_* $name]} {
          set want [expr {$orient eq "R0" ? "east" : "west"}]
        } else {
          set want north
        }
        if {$edge ne $want} {
          incr wrong_edge
          if {$wrong_edge <= 5} {
            fail "$inst_name/$name is on the $edge edge, expected $want"
          }
        }
      }
    }
  }
  if {$off_track > 5} {
    fail "$inst_name: [expr {$off_track - 5}] more pins off the tracks"
  }
  if {$wrong_edge > 5} {
    fail "$inst_name: [expr {$wrong_edge - 5}] more pins on the wrong edge"
  }
  puts "orientation: $inst_name: $off_track pin shapes off the tracks, $wrong_edge on the wrong edge"
}

if {$checked == 0} {
  fail "no signal pin was checked"
}
puts "orientation: $checked pin shapes checked"
if {$failures == 0} {
  puts "orientation: PASS"
  exit 0
}
puts "orientation: FAIL ($failures failures)"
exit 1
