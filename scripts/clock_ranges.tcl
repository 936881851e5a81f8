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
  puts [format "RANGE %s %s: %d pins, earliest %.1f ps at %s, latest %.1f ps at %s" $clock $::env(RANGES_CORNER) \
    [llength $pins] [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
}
