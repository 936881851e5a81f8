# TIMING ENDS
proc end_object {name} {
  set objects [get_pins -quiet $name]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] != 1} {
    error "timing end $name is not one pin or port here"
  }
  return $objects
}

# Whether the end's worst path starts at a port, and the number of cells on it with two
# or more inputs on one net, which the two timers may read differently.
proc path_facts {name side} {
  with_output_to_variable text [list report_checks -to [end_object $name] -path_delay $side -fields {input_pin} \
    -digits 1]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start]} {
    error "no path to $name for $side"
  }
  set cells {}
  foreach line [split $text \n] {
    if {![regexp {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/\S+ \((\S+)\)$} $line -> instance master]} {
      continue
    }
    if {[dict exists $cells $instance]} {
      continue
    }
    set nets {}
    foreach pin [get_pins -quiet -of_objects [get_cells $instance] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
    dict set cells $instance [expr {[llength $nets] > [llength [lsort -unique $nets]]}]
  }
  set tied [llength [lsearch -all [dict values $cells] 1]]
  set kind [expr {[llength [get_ports -quiet $start]] > 0 ? "port" : "register"}]
  return [list $tied $kind]
}

# Writes the COUNT worst ends of this session and the slack at each end
# listed in GIVEN, one line each: kind, end, slack in ps, tied cells and
# the kind of start of the worst path.
proc write_ends {path side count given} {
  set slacks {}
  foreach timing_path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1] {
    set name [get_full_name [get_property $timing_path endpoint]]
    set slack [get_property $timing_path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "no timed path for $side"
  }
  set worst [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]]

  set lines {}
  foreach {name slack} $worst {
    lappend lines [format "own\t%s\t%.2f\t%d\t%s" $name $slack {*}[path_facts $name $side]]
  }
  if {$given ne ""} {
    set channel [open $given]
    foreach line [split [string trim [read $channel]] \n] {
      set name [lindex [split $line \t] 1]
      set slack [get_property [end_object $name] slack_$side]
      if {$slack eq "" || abs($slack) > 1e20} {
        error "end $name has no $side slack here"
      }
      lappend lines [format "given\t%s\t%.2f\t%d\t%s" $name $slack {*}[path_facts $name $side]]
    }
    close $channel
  }
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts "Wrote [llength $lines] ends to $path"
}
