set design $::env(LOAD_DESIGN)
set netlist $::env(LOAD_NETLIST)
set spef $::env(LOAD_SPEF)
set sdc $::env(LOAD_SDC)
set liberty $::env(LOAD_LIBERTY)
set clock_report $::env(LOAD_CLOCK_REPORT)
set tolerance 1.0                     ;# ps between this timer and the one that wrote the constraints

foreach path [concat $netlist $spef $sdc $clock_report $liberty] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

# The constraints must stand alone, with nothing sourced and no arrival
# procedure called.
set channel [open $sdc]
set text [read $channel]
close $channel
foreach word {source at_mean_arrival mean_clock_arrival} {
  if {[regexp -line "^\\s*$word\\M|\\\[$word\\M" $text]} {
    error "$sdc calls $word"
  }
}

# NETLIST BY LIBERTY ALONE
foreach lib $liberty {
  read_liberty $lib
}
read_verilog $netlist
with_output_to_variable messages [list link_design $design]
if {[regexp -line {not found|black box} $messages] || [llength [get_cells *]] == 0} {
  error "$design does not link from $netlist and the Liberty files"
}
read_spef $spef

with_output_to_variable messages [list read_sdc $sdc]
set unmatched [regexp -all -line {not found} $messages]
if {$unmatched > 0} {
  error "$unmatched objects named in $sdc match nothing in the netlist"
}

# SLACK AGAINST THE WRITER'S
# Between registers and SRAMs only: at a port the two timers count the
# budget from the reference pin in different ways, and the correlation check
# compares port ends like for like.
proc register_slack {side} {
  set worst ""
  foreach path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
      -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path between registers"
  }
  return $worst
}

set channel [open $clock_report]
set written [read $channel]
close $channel
set status 0
foreach {name side} {register_setup_wns_slow_ps max register_hold_wns_slow_ps min} {
  if {![regexp -line "^$name (-?\[0-9.\]+)$" $written -> expected]} {
    error "$clock_report has no $name"
  }
  set measured [format %.1f [register_slack $side]]
  set state PASS
  if {abs($measured - $expected) > $tolerance} {
    set state FAIL
    set status 1
  }
  puts "$state $name: $measured here, $expected when written"
}
if {$status} {
  puts "LOAD NETLIST FAIL $design"
  exit 1
}
puts "LOAD NETLIST PASS $design"
