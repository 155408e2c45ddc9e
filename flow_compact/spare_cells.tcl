# Spare-cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# Read a table of whitespace-separated columns, skipping comments
proc read_rows {path columns} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != $columns} {
      utl::error FLW 961 "$path: '$line' has [llength $line] fields, $columns expected."
    }
    lappend rows $line
  }
  close $file
  if {[llength $rows] == 0} {
    utl::error FLW 962 "$path has no rows."
  }
  return $rows
}


# Plan the clusters on the legal placement
# The plan aims 3 um inside the 40 um reach, which leaves room for the
# legalization of the clusters' cells and for the moves of later repair.
set plan_radius 37.0
set plan_def $::env(RESULTS_DIR)/spares_plan.def
set plan_path $::env(RESULTS_DIR)/spare_clusters.txt
write_def $plan_def
set command [list python3 $flow_dir/plan_spares.py --def $plan_def --out $plan_path --radius $plan_radius]
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  lappend command --lef $lef
}
if {[catch {exec {*}$command 2>@1} output]} {
  puts $output
  utl::error FLW 963 "Spare-cell cluster plan failed."
}
puts $output

# Read the plan and the mix of one cluster
set clusters [read_rows $plan_path 4]
set mix [read_rows $project_dir/spares/mix.txt 2]
set cluster_cells 0
foreach row $mix {
  lassign $row master_name count
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 964 "No master $master_name for the spare mix."
  }
  incr cluster_cells $count
}

# Hold the spare inputs low, at most 10 on each tie
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_inputs 10

# Create each cluster's cells in rows around its centre
# A hold tie goes in front of each group of inputs that it drives, so that
# legalization leaves it beside its loads. Every input is held, the spare
# flops' clock, data, scan-in and scan-enable pins included, and every output
# is left open.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [ord::microns_to_dbu 6.0]
set logic_cells {}
set flops {}
set hold_nets {}
set report [open $::env(REPORTS_DIR)/4_cts_spares.rpt w]
puts $report [format "%-6s %-8s %8s %8s %6s %5s" cluster region x_um y_um cells ties]
foreach cluster $clusters {
  lassign $cluster cluster_name region cx cy
  set sequence {}
  set held 0
  set tie_count 0
  foreach row $mix {
    lassign $row master_name count
    set master [$db findMaster $master_name]
    set kind [lindex [split $master_name _] 0]
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${cluster_name}_${kind}_$n]
      if {$inst eq "NULL"} {
        utl::error FLW 965 "Instance spare_${cluster_name}_${kind}_$n exists already."
      }
      lappend sequence $inst
      if {[$master isSequential]} {
        lappend flops $inst
      } else {
        lappend logic_cells $inst
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$held == 0} {
          incr tie_count
          set tie [odb::dbInst_create $block $tie_master spare_${cluster_name}_hold_$tie_count]
          set hold_net [odb::dbNet_create $block spare_${cluster_name}_hold_net_$tie_count]
          [$tie findITerm L] connect $hold_net
          lappend sequence $tie
          lappend logic_cells $tie
          lappend hold_nets $hold_net
        }
        $iterm connect $hold_net
        set held [expr {($held + 1) % $tie_inputs}]
      }
    }
  }

  # Lay the cells out from the south-west of the block of rows
  set width 0
  foreach inst $sequence {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [expr {max(1, int(ceil(double($width) / $row_width)))}]
  set x0 [expr {[ord::microns_to_dbu $cx] - $row_width / 2}]
  set x $x0
  set y [expr {[ord::microns_to_dbu $cy] - $rows * $site_height / 2}]
  foreach inst $sequence {
    set cell_width [[$inst getMaster] getWidth]
    if {$x > $x0 && $x - $x0 + $cell_width > $row_width} {
      set x $x0
      incr y $site_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $cell_width
  }
  puts $report [format "%-6s %-8s %8.3f %8.3f %6d %5d" $cluster_name $region $cx $cy [llength $sequence] $tie_count]
}
close $report

# Keep repair off the spares
# The spare flops stay free, because the clock tree builder stops on a
# dont_touch register.
foreach inst $logic_cells {
  $inst setDoNotTouch 1
}
foreach net $hold_nets {
  $net setDoNotTouch 1
}
global_connect

puts "Spare cells: [llength $clusters] clusters, [llength $clusters] x $cluster_cells spares ([llength $flops] flops) and [llength $hold_nets] hold ties"
