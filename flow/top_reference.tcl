# The top's sign-off sees the banks as views, so its port budgets count from
# the mean arrival over the top's own registers. Here the banks' registers,
# whose clock comes earlier, would pull that mean 13 ps early. The helper
# that the constraints source is therefore replaced, once sourced, by one
# that takes the top's register nearest the mean of the top's registers.
proc top_mean_reference {clock} {
  set clock [get_clocks $clock]
  set name [get_name $clock]
  set_propagated_clock $clock
  set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $name]]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_bank* [get_full_name $cell]] || [get_property $cell is_memory]
        || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[info commands tee] ne ""} {
      tee -quiet -variable arrival [list report_arrival -digits 3 $pin]
    } else {
      with_output_to_variable arrival [list report_arrival -digits 3 $pin]
    }
    if {![regexp $pattern $arrival -> early late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    dict set arrivals $pin [expr {($early + $late) / 2.0}]
  }
  if {[dict size $arrivals] == 0} {
    error "no top register of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set nearest {}
  dict for {pin time} $arrivals {
    lappend nearest [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $nearest]] 0] gap label pin
  puts [format "%s budget reference %s, %.1f ps from the top's mean of %.1f ps" $name $label $gap $mean]
  incr ::top_references
  return [list -clock $name -reference_pin $pin]
}

proc replace_reference {command code result operation} {
  if {[string match */signoff/sdc.tcl [lindex $command end]]} {
    proc ::at_mean_arrival {clock} {
      top_mean_reference $clock
    }
  }
}
