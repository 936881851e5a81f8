lassign $argv tolerance bank_file flat_file

proc read_rows {path side} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set rows {}
  set meta {}
  foreach line $lines {
    if {[regexp {^# side (\S+) mode (\S+) corner (\S+)$} $line -> found_side mode corner]} {
      if {$found_side ne $side} {
        error "$path holds the $found_side side, not $side"
      }
      set meta [list $mode $corner]
      continue
    }
    if {[string match "#*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 9} {
      error "unreadable line in $path: $line"
    }
    lassign $fields group direction check slack where start end pins note
    if {$slack ne "none" && ![string is double -strict $slack]} {
      error "slack $slack in $path is not a number"
    }
    dict set rows [list $group $direction $check] [list $slack $where $pins $note]
  }
  if {$meta eq "" || [dict size $rows] == 0} {
    error "$path holds no result"
  }
  return [list $meta $rows]
}

lassign [read_rows $bank_file bank] bank_meta bank_rows
lassign [read_rows $flat_file flat] flat_meta flat_rows
if {$bank_meta ne $flat_meta} {
  error "$bank_file is for $bank_meta and $flat_file for $flat_meta"
}
lassign $bank_meta mode corner

# VERDICTS
# A budget is kinder when the bank alone sees more slack than the same pins
# show in flat timing, for hold as for setup. A row with no path on either
# side is judged by why it has none.
set format "%-16s %-6s %-5s %10s %10s %-8s %9s  %s"
set lines [list [format $format group dir check budget_ps flat_ps worst_at gap_ps verdict] \
  [string repeat - 86]]
set faults {}
set keys [dict keys $bank_rows]
foreach key [dict keys $flat_rows] {
  if {$key ni $keys} {
    lappend keys $key
  }
}
foreach key $keys {
  lassign $key group direction check
  if {![dict exists $bank_rows $key] || ![dict exists $flat_rows $key]} {
    set missing [expr {[dict exists $bank_rows $key] ? "flat timing" : "the bank alone"}]
    lappend faults "$group $direction $check has no row from $missing"
    lappend lines [format $format $group [dict get {input in output out} $direction] $check - - - - "MISSING"]
    continue
  }
  lassign [dict get $bank_rows $key] budget - bank_pins bank_note
  lassign [dict get $flat_rows $key] flat where flat_pins flat_note
  set gap -
  if {$bank_pins != $flat_pins} {
    set verdict "PIN COUNT"
    lappend faults "$group $direction has $bank_pins ports on the bank and $flat_pins pins in each instance"
  } elseif {$budget ne "none" && $flat ne "none"} {
    set gap [format %.2f [expr {$budget - $flat}]]
    if {$gap > $tolerance} {
      set verdict KINDER
      lappend faults [format "%s %s %s: budget %.2f ps, flat %.2f ps at %s, kinder by %.2f ps" \
        $group $direction $check $budget $flat $where $gap]
    } else {
      set verdict ok
    }
  } elseif {$budget ne "none" && $flat_note eq "constant"} {
    set verdict "ok, constant in flat"
  } elseif {$budget eq "none" && $flat ne "none"} {
    set verdict "KINDER, no budget"
    lappend faults [format "%s %s %s: no constrained path on the bank alone, flat %.2f ps at %s" \
      $group $direction $check $flat $where]
  } else {
    set verdict UNDECIDED
    lappend faults "$group $direction $check: budget $budget ($bank_note), flat $flat ($flat_note)"
  }
  lappend lines [format $format $group [dict get {input in output out} $direction] $check $budget $flat $where $gap $verdict]
}

puts "Port budgets against flat timing, $mode mode, $corner corner, tolerance $tolerance ps"
puts [join $lines \n]
foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults] > 0} {
  puts "BUDGETS FAIL $mode $corner: [llength $faults] of [llength $keys] rows"
  exit 1
}
puts "BUDGETS PASS $mode $corner"
