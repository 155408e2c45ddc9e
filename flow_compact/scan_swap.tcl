# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Swap each flop for its scan twin
# ASAP7's scan flops have QN only. A flop with Q gets an inverter ahead of D
# instead, so that the register keeps its polarity.
set swapped 0
set inverted 0
set unscanned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)(x\d+)_ASAP7_75t_(\w+)$} $master -> edge qn drive vt]} {
    if {[string match DFF* $master]} {
      puts "Flop [$inst getName] ($master) has no scan twin"
      incr unscanned
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan flop SDF${edge}${drive}_ASAP7_75t_$vt for $master."
  }

  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm [expr {$qn eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm SE] connect $scan_en
  if {$output_net ne "NULL"} {
    [$scan findITerm QN] connect $output_net
  }
  if {$data_net eq "NULL"} {
    utl::error FLW 913 "Flop $name has no data input."
  }
  if {$qn eq "N"} {
    [$scan findITerm D] connect $data_net
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
    set inverted_net [odb::dbNet_create $block ${name}_scan_d]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    [$scan findITerm D] connect $inverted_net
    incr inverted
  }
  incr swapped
}

puts "Scan swap: $swapped flops swapped, $inverted with an inverter ahead of D, $unscanned left without scan"
if {$unscanned > 0} {
  utl::error FLW 912 "$unscanned flops have no scan twin."
}
