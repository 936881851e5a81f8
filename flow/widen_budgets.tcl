lassign $argv margin raw_file out_file
set pairs [lrange $argv 3 end]
source [file join [file dirname [info script]] dru_bank port_groups.tcl]

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# SLACK BY ROW
# One slack per group, direction and check from a result of the budget
# timing script, or none where the row has no path.
proc read_slacks {path side} {
  set slacks {}
  set found_side ""
  foreach line [split [string trimright [read_text $path] \n] \n] {
    if {[regexp {^# side (\S+) } $line -> found_side]} {
      continue
    }
    if {[string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 9} {
      error "unreadable line in $path: $line"
    }
    lassign $fields group direction check slack
    dict set slacks [list $group $direction $check] $slack
  }
  if {$found_side ne $side || [dict size $slacks] == 0} {
    error "$path holds no result of the $side side"
  }
  return $slacks
}

# WIDENING
# A budget must leave the bank alone no more slack than flat timing shows
# at the same pins, less the margin. Each row takes its largest shortfall
# over the corners given.
if {[llength $pairs] == 0 || [llength $pairs] % 2 != 0} {
  error "usage: widen_budgets.tcl MARGIN RAW OUT BANK FLAT \[BANK FLAT ...\]"
}
set widen {}
foreach {bank_file flat_file} $pairs {
  set bank [read_slacks $bank_file bank]
  set flat [read_slacks $flat_file flat]
  dict for {key budget} $bank {
    if {![dict exists $flat $key]} {
      error "$flat_file has no row [join $key]"
    }
    set actual [dict get $flat $key]
    if {$budget eq "none" || $actual eq "none"} {
      continue
    }
    set shortfall [expr {$budget - $actual + $margin}]
    if {$shortfall > 0 && (![dict exists $widen $key] || $shortfall > [dict get $widen $key])} {
      dict set widen $key $shortfall
    }
  }
}

proc port_group {port} {
  global port_groups
  set name [regsub {\[.*$} $port {}]
  dict for {group patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  error "port $port is in no group"
}

# BUDGETS FILE
# Each budget line is split by port group, and a widened group gets the
# written figure rounded up to 0.1 ps.
set header {}
set body {}
set changes {}
foreach line [split [string trimright [read_text $raw_file] \n] \n] {
  if {![regexp {^set_(input|output)_delay (\S+) (.*) \[get_ports \{(.+)\}\]$} $line -> direction value options ports]} {
    if {[string match "#*" $line]} {
      lappend header $line
    } else {
      lappend body $line
    }
    continue
  }
  set check [expr {[string first " -max " " $options "] >= 0 ? "setup" : "hold"}]
  set by_group {}
  foreach port $ports {
    dict lappend by_group [port_group $port] $port
  }
  dict for {group members} $by_group {
    set key [list $group $direction $check]
    set budget $value
    if {[dict exists $widen $key]} {
      set step [expr {ceil(10.0 * [dict get $widen $key]) / 10.0}]
      set budget [format %.3f [expr {$check eq "setup" ? $value + $step : $value - $step}]]
      lappend changes [format "#   %s %s %s: %s to %s ps" $group $direction $check $value $budget]
    }
    lappend body "set_${direction}_delay $budget $options \[get_ports {[join $members]}\]"
  }
}
if {[llength [lsearch -all -regexp $body {^set_(input|output)_delay }]] == 0} {
  error "$raw_file holds no port budget"
}

lappend header "# Budgets that flat timing of the signed-off layouts shows the top to exceed are widened to what the" \
  "# top takes at the worst bank instance and corner, plus $margin ps:"
if {[llength $changes] == 0} {
  lappend header "#   none"
}
set channel [open $out_file w]
puts $channel [join [concat $header $changes $body] \n]
close $channel
puts "Widened [llength $changes] budgets of [file tail $raw_file] into $out_file"
