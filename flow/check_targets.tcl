set level $::env(TARGETS_LEVEL)
set db_file $::env(TARGETS_DB)
set parasitics $::env(TARGETS_PARASITICS)
set sdc_file $::env(TARGETS_SDC)
set liberty_files $::env(TARGETS_LIBERTY)
set report_file [file normalize $::env(TARGETS_REPORT)]
set edit_script [expr {[info exists ::env(TARGETS_EDIT)] ? $::env(TARGETS_EDIT) : ""}]
set_thread_count $::env(TARGETS_THREADS)

set results {}
set failures 0

proc judge {rule passed text} {
  global results failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  lappend results "$verdict $rule: $text"
  puts "$verdict $rule: $text"
}

proc note {text} {
  global results
  lappend results $text
  puts $text
}

# INPUTS
set inputs [list $db_file $sdc_file {*}$liberty_files]
if {$parasitics ne "estimate"} {
  lappend inputs $parasitics
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}
note "level $level"
note "database $db_file"
note "parasitics $parasitics"
note "constraints $sdc_file"

read_db $db_file
foreach lib $liberty_files {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING SET-UP
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# A placed database has no extracted parasitics, so "estimate" takes them
# from the placement for trial runs.
if {$parasitics eq "estimate"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  tee -quiet -variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation count after reading $parasitics"
  }
  set cell_count [llength [get_cells *]]
  note "$unannotated of $cell_count cells drive nets without parasitics"
  if {$unannotated > 0.01 * $cell_count} {
    error "$unannotated drivers have no parasitics in $parasitics"
  }
}

# A bad case edits the design in a namespace of its own, so that its
# variables leave the checks below alone.
if {$edit_script ne ""} {
  note "edited by $edit_script"
  namespace eval ::edit [list source $edit_script]
}

# CELL CLASSES
# Fill and decap cells have no signal pins and taps are well ties; neither
# counts as a cell for the threshold voltage share. Utilization counts taps
# but not fill.
proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Spare cells are known by name only, so that one with a role the settings
# do not list is still counted as a spare and reported.
proc is_spare {inst} {
  return [regexp {^spare_\d+_\d+_} [$inst getName]]
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# UTILIZATION
# The bank outline is sized for 54% of its core with its SRAMs. Its logic is
# about a sixth of the core, and the clock tree and repairs add up to a fifth
# to the placed logic, so a routed bank within 3 points of the target still
# matches its outline. Further out, the outline or the cell estimate is wrong.
if {$level eq "dru_bank"} {
  set target_utilization 54.0
  set utilization_tolerance 3.0
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  set used 0.0
  set used_by_spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [has_signal_pins $master]} {
      set used [expr {$used + [master_area $master]}]
      if {[is_spare $inst]} {
        set used_by_spares [expr {$used_by_spares + [master_area $master]}]
      }
    }
  }
  if {$core_area <= 0} {
    judge utilization 0 "the database has no core area"
  } else {
    set utilization [expr {100.0 * $used / $core_area}]
    judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f%% of a %.1f um2 core (%.1f um2 of cells, taps and SRAMs, spares included), target %.0f%%\
        within %.0f points" $utilization $core_area $used $target_utilization $utilization_tolerance]
    note [format "utilization without spares: %.2f%% (%.1f um2, spares %.1f um2)" \
      [expr {100.0 * ($used - $used_by_spares) / $core_area}] [expr {$used - $used_by_spares}] $used_by_spares]
  }
}

# DIE
# Release 1.1 brings the top to a square die of at most 89,800 um2, under the
# outline limit of 97,000 um2 set at RTL freeze.
if {$level eq "capstan_dru"} {
  set die_limit 89800.0
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
  judge die [expr {$die_area > 0 && $die_area <= $die_limit}] \
    [format "%.2f by %.2f um, %.0f um2, limit %.0f um2" [expr {[$die dx] / double($dbu)}] \
      [expr {[$die dy] / double($dbu)}] $die_area $die_limit]
}

# CHANNELS
# Banks side by side are parted by a plain channel, which may be 12 um wide
# at most. The band of top logic between the bank pairs is reported only.
proc nearest_bank {bank banks direction} {
  set box [$bank getBBox]
  set nearest ""
  set best ""
  foreach other $banks {
    set other_box [$other getBBox]
    if {$direction eq "east"} {
      set overlap [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      set gap [expr {[$other_box xMin] - [$box xMax]}]
      set ahead [expr {[$other_box xMin] > [$box xMin]}]
    } else {
      set overlap [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
      set gap [expr {[$other_box yMin] - [$box yMax]}]
      set ahead [expr {[$other_box yMin] > [$box yMin]}]
    }
    if {$other ne $bank && $overlap > 0 && $ahead && ($best eq "" || $gap < $best)} {
      set nearest $other
      set best $gap
    }
  }
  return [list $nearest $best]
}

if {$level eq "capstan_dru"} {
  set channel_limit 12.0
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dru_bank"} {
      lappend banks $inst
    }
  }
  if {[llength $banks] != 4} {
    judge channel 0 "found [llength $banks] dru_bank instances, not 4"
  }
  set channels 0
  foreach bank $banks {
    lassign [nearest_bank $bank $banks east] neighbour gap
    if {$neighbour ne ""} {
      incr channels
      set width [expr {double($gap) / $dbu}]
      judge channel [expr {$width >= 0 && $width <= $channel_limit}] \
        [format "%s to %s is %.3f um, at most %.0f um" [$bank getName] [$neighbour getName] $width $channel_limit]
    }
    lassign [nearest_bank $bank $banks north] neighbour gap
    if {$neighbour ne ""} {
      note [format "band %s to %s is %.3f um" [$bank getName] [$neighbour getName] [expr {double($gap) / $dbu}]]
    }
  }
  if {$channels == 0} {
    judge channel 0 "no two banks stand side by side"
  }
}

# THRESHOLD VOLTAGE
# The limit holds for the share with the spares in, since they are part of
# the routed level. They take the most used flavour other than SLVT, so they
# can only lower the share.
set slvt_limit 35.0
set flavours {R 0 L 0 SL 0}
set spare_flavours {R 0 L 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![has_signal_pins $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict set unknown [$master getName] 1
  } elseif {[is_spare $inst]} {
    dict incr spare_flavours $flavour
  } else {
    dict incr flavours $flavour
  }
}
set logic_cells [tcl::mathop::+ {*}[dict values $flavours]]
set spare_cells [tcl::mathop::+ {*}[dict values $spare_flavours]]
set cells [expr {$logic_cells + $spare_cells}]
if {[dict size $unknown] > 0} {
  judge slvt 0 "no threshold voltage for [join [dict keys $unknown] {, }]"
} elseif {$logic_cells == 0} {
  judge slvt 0 "no standard cells in the database"
} else {
  note [format "slvt without spares: %.1f%% of %d cells (RVT %d, LVT %d, SLVT %d)" \
    [expr {100.0 * [dict get $flavours SL] / $logic_cells}] $logic_cells {*}[dict values $flavours]]
  set totals [lmap flavour {R L SL} {expr {[dict get $flavours $flavour] + [dict get $spare_flavours $flavour]}}]
  set share [expr {100.0 * [lindex $totals 2] / $cells}]
  judge slvt [expr {$share <= $slvt_limit}] \
    [format "%.1f%% of %d cells with the %d spares in (RVT %d, LVT %d, SLVT %d), at most %.0f%%" $share $cells \
      $spare_cells {*}$totals $slvt_limit]
}

# CLOCK TREES
# Latency is taken at the slow corner midway between the early and late
# arrival, at every edge-triggered register but macros and clock gates.
# Sign-off holds registers at ports within 5% of the period of the mean, so
# the spread over all registers is held to 10% of the period. The 5% early
# and late derates turn a tenth of the unshared tree into skew, so the
# insertion delay is held to half the period to keep that within the same 5%.
proc register_latencies {clock} {
  set name [get_name $clock]
  set pattern [format {\(%s \^\) r (-?[0-9.]+):(-?[0-9.]+)} [string map {. \\.} $name]]
  set latencies {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [get_property $cell is_clock_gate]} {
      continue
    }
    tee -quiet -variable arrival [list report_arrival -digits 3 $pin]
    if {![regexp $pattern $arrival -> early late]} {
      error "no arrival of $name at [get_full_name $pin]"
    }
    lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  return [lsort -real -index 0 $latencies]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set latencies [register_latencies $clock]
  if {[llength $latencies] == 0} {
    judge skew 0 "no registers on $name"
    continue
  }
  set values [lmap entry $latencies {lindex $entry 0}]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$latest - $earliest}]
  set skew_limit [expr {0.10 * $period}]
  set insertion_limit [expr {0.50 * $period}]
  note [format "%s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $name [llength $values] $earliest \
    $latest $mean]
  judge skew [expr {$skew <= $skew_limit}] \
    [format "%s spreads %.1f ps from %s to %s, at most %.1f ps" $name $skew $earliest_pin $latest_pin $skew_limit]
  judge insertion [expr {$latest <= $insertion_limit}] \
    [format "%s reaches %s after %.1f ps, at most %.1f ps" $name $latest_pin $latest $insertion_limit]
}

# REPORT
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $results \n]
close $channel

if {$failures > 0} {
  puts "TARGETS FAIL $level: $failures"
  exit 1
}
puts "TARGETS PASS $level"
