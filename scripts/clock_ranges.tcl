# Earliest and latest late arrival of the rising edge of each clock at the
# register and macro clock pins of both levels, timed flat at one corner.
foreach path [concat $::env(RANGES_LIBERTY) [list $::env(RANGES_BANK_NETLIST) $::env(RANGES_TOP_NETLIST) \
    $::env(RANGES_TOP_SPEF) $::env(RANGES_BANK_SPEF) $::env(RANGES_SDC)]] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

foreach lib $::env(RANGES_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(RANGES_BANK_NETLIST)
read_verilog $::env(RANGES_TOP_NETLIST)
if {![link_design -no_black_boxes capstan_dru]} {
  error "capstan_dru does not link"
}
read_spef $::env(RANGES_TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(RANGES_BANK_SPEF)
}
read_sdc $::env(RANGES_SDC)
set_propagated_clock [all_clocks]

foreach clock {clk ring_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    error "no clock pins of $clock"
  }
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $arrival]
    }
  }

  # The hand-off constraints' mean arrival is taken over the top's own
  # registers, midway between early and late, where the 5% derates cancel.
  # Their late mean is printed beside it, since the range is late.
  set late_values {}
  set midway_values {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_bank* [get_full_name $cell]] || [get_property $cell is_memory]
        || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend late_values $late
    lappend midway_values [expr {($early + $late) / 2.0}]
  }
  if {[llength $late_values] == 0} {
    error "no top register of $clock"
  }
  set count [llength $late_values]

  puts [format "RANGE %-8s %-6s %6d %9.1f %9.1f %9d %9.1f %11.1f" $clock $::env(RANGES_CORNER) [llength $pins] \
    [lindex $earliest 1] [lindex $latest 1] $count [expr {[tcl::mathop::+ {*}$late_values] / $count}] \
    [expr {[tcl::mathop::+ {*}$midway_values] / $count}]]
  puts "PINS $clock $::env(RANGES_CORNER): earliest at [lindex $earliest 0], latest at [lindex $latest 0]"
}
puts "CLOCK RANGES DONE $::env(RANGES_CORNER)"
