# Hold buffer sizes

# Take each hold buffer down to BUFx2 where hold and setup allow
# Hold repair took BUFx4 for most hold buffers with a single load (268 of 348
# on the first placement of this slot), where BUFx2 is smaller. A buffer keeps
# BUFx2 when hold through it keeps the margin, or loses nothing where it was
# below, and setup keeps its margin.
proc resize_hold_buffers {stage hold_margin setup_margin} {
  set block [ord::get_db_block]
  set tried 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> size flavour] || $size <= 2} {
      continue
    }
    set pin [get_pins $name/Y]
    set hold_before [get_property $pin slack_min]
    set setup_before [get_property $pin slack_max]
    incr tried
    replace_cell $name BUFx2_ASAP7_75t_$flavour
    set hold_after [get_property $pin slack_min]
    set setup_after [get_property $pin slack_max]
    if {$hold_after >= min($hold_before, $hold_margin) && $setup_after >= min($setup_before, $setup_margin)} {
      incr kept
    } else {
      replace_cell $name $master
    }
  }
  set sizes [dict create]
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict incr sizes [[$inst getMaster] getName]
    }
  }
  puts "Hold buffers at $stage: $kept of $tried larger than BUFx2 taken down to BUFx2;\
    sizes now [lsort -stride 2 -index 1 -integer -decreasing $sizes]"
}
