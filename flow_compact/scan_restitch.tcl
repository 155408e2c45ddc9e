# Scan chain order by clock leaf

# The chains were stitched by place before the tree was built, so that about
# 60% of their links joined flops on different leaves of the tree. Such a
# link sees the skew between two leaves at the fast corner with nothing but
# a clock-to-output delay against it, and took nearly every hold buffer that
# shift paths needed. Each chain keeps its flops and its ports, and its
# flops are regrouped by the leaf net that clocks them, the leaves in the
# order in which the chain first reached them.
set block [ord::get_db_block]
set place_path $::env(RESULTS_DIR)/scan_chains_place.txt
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

# Read the chains as scan_stitch.tcl wrote them after placement
set chains {}
set file [open $place_path]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) edge (\S+) length \d+ scan_in (\S+) scan_out (\S+)} $line \
      -> index clock edge scan_in scan_out]} {
    lappend chains [list $index $clock $edge $scan_in $scan_out {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      utl::error FLW 951 "Scan flop $name of $place_path is not in the design."
    }
    set chain [lindex $chains end]
    lset chains end 5 [concat [lindex $chain 5] [list $inst]]
  }
}
close $file

# Regroup and link each chain
set cross_before 0
set cross_after 0
set file [open $chain_path w]
puts $file "# Scan chains of [$block getName], written by scan_stitch.tcl and ordered by clock leaf by scan_restitch.tcl"
puts $file "# Each scan flop inverts from SI to QN."
foreach chain $chains {
  lassign $chain index clock edge scan_in scan_out flops

  # Group the flops by leaf, keeping their order within a leaf
  set leaves {}
  set previous_leaf ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr cross_before
    }
    set previous_leaf $leaf
    dict lappend leaves $leaf $inst
  }
  set ordered [concat {*}[dict values $leaves]]
  incr cross_after [expr {[dict size $leaves] - 1}]

  # Keep a synchronizer's first stage off the end of the chain
  if {[string match *sync_stage1* [[lindex $ordered end] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
  }

  # Relink from the chain's input net to the scan_out buffer
  # Follow scan_in through the buffers that drive it alone
  set in_net [[$block findBTerm $scan_in] getNet]
  while {[llength [$in_net getITerms]] == 1} {
    set inst [[lindex [$in_net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set in_net [[$inst findITerm Y] getNet]
  }

  # Find the first buffer on the way to scan_out, which the last flop drives
  set out_buffer NULL
  set net [[$block findBTerm $scan_out] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set sinks [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] || $sinks != 1} {
      break
    }
    set out_buffer $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$out_buffer eq "NULL"} {
    utl::error FLW 952 "No buffer drives $scan_out from chain $index."
  }
  foreach inst $flops {
    [$inst findITerm SI] disconnect
  }
  [$out_buffer findITerm A] disconnect
  set previous $in_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $previous

  # Write the chain
  puts $file "chain $index clock $clock edge $edge length [llength $ordered] scan_in $scan_in scan_out $scan_out"
  foreach inst $ordered {
    puts $file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $file

# Remove buffers that drove a link alone
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
puts "Scan chains ordered by clock leaf: links between leaves $cross_before before, $cross_after after, $removed buffers removed"
