# Repair buffers by net class

read_db $::env(BUFFERS_ODB)
set block [ord::get_db_block]

# Tell a buffer or an inverter
proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Find the first driver upstream that is not a buffer or an inverter
# Port buffers are passed through, so a net behind one counts under its port.
proc root_of {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "none"
    }
    if {![is_buffer $driver] || [string match input* [$driver getName]]} {
      if {[string match input* [$driver getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      return [string map {\\ {}} [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "none"
}

# Name the class of a driver
proc class_of {root} {
  foreach {class pattern} {
    "scan enable"                    {port scan_en}
    "scan chain"                     {port scan_in*}
    "ingest input"                   {port s_axis_*}
    "credit input"                   {port m_*}
    "AXI4-Lite input"                {port s_axil_*}
    "clock or reset port"            {port *}
    "beat broadcast (ingest)"        {u_ingest.*}
    "parity buses to the ports"      {g_engine*u_engine.parity_data*}
    "coefficient powers in engines"  {g_engine*u_engine.e2_coeff_powers*}
    "other engine logic"             {g_engine*u_engine.*}
    "parity port registers"          {g_engine*u_port_par.*}
    "data port registers"            {u_port_data.*}
    "sequencer"                      {u_sequencer.*}
    "free list"                      {u_free_list.*}
    "seal queue"                     {u_seal_queue.*}
    "configuration"                  {u_config.*}
    "AXI4-Lite"                      {u_axil.*}
    "reset synchronizers"            {u_*_reset.*}
  } {
    if {[string match $pattern $root]} {
      return $class
    }
  }
  return "other ($root)"
}

# Count the repair buffers by class, name and cell
# Hold buffers and port buffers have names of their own and are left out.
set counts [dict create]
set kinds [dict create]
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|split|buffer)[0-9]} $name -> kind]} {
    continue
  }
  dict incr kinds $kind
  set class [class_of [root_of [[$inst findITerm A] getNet]]]
  if {[string match "other (*" $class]} {
    set class "other"
  }
  dict incr counts $class
  dict incr cells [[$inst getMaster] getName]
}
set total 0
puts [format "%-32s %8s" "net class (first driver upstream)" buffers]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%-32s %8d" $class $count]
  incr total $count
}
puts [format "%-32s %8d" total $total]
puts "by name: $kinds"
puts "by cell: [lsort -stride 2 -index 1 -integer -decreasing $cells]"
