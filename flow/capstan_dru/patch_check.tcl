source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common patch.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

# The spliced DEF is read as it will be streamed, with the held nets as
# ordinary nets again, so the checks see their rules and wires as released.
read_cell_lefs
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set folder patch_check
if {[info exists ::env(ECO_CHECK_FOLDER)]} {
  set folder $::env(ECO_CHECK_FOLDER)
}
set changed [read_changed_nets $::env(ECO_CHANGED_NETS)]
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in $::env(ECO_ROUTED_DEF)"
  }
}

# ROUTER RULES
set drc_report [report_file $folder router_violations.rpt]
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "the router's check wrote no report"
}
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel

# WIRING
# The tool's make include names its wiring check, which counts opens and
# dead ends. A session without one fails rather than skip the check.
if {![info exists ::env(WIRING_CHECK)] || $::env(WIRING_CHECK) eq ""} {
  error "no wiring check is given (WIRING_CHECK)"
}
set wiring_faults [uplevel #0 $::env(WIRING_CHECK)]
if {![string is integer -strict $wiring_faults]} {
  error "the wiring check returned no count: $wiring_faults"
}

# ANTENNAS
set antenna_nets [check_antennas -report_file [report_file $folder antennas.rpt]]

# CLOCK RULE SPACING
# The router's check does not count the clock nets' non-default spacing, so
# every metal box of a changed net is measured against the ruled boxes of
# the clock nets near it.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" && [$net getName] ni $changed} {
    lappend rule_nets $net
  }
}
set spacing_faults {}
set reach 200
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set near [$wire getBBox]
  set changed_boxes [wire_boxes $wire]
  foreach rule_net $rule_nets {
    set far [[$rule_net getWire] getBBox]
    if {[$far xMin] > [$near xMax] + $reach || [$far xMax] < [$near xMin] - $reach ||
        [$far yMin] > [$near yMax] + $reach || [$far yMax] < [$near yMin] - $reach} {
      continue
    }
    set rule [$rule_net getNonDefaultRule]
    dict for {layer_name rule_boxes} [rule_boxes [$rule_net getWire]] {
      set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
      if {![dict exists $changed_boxes $layer_name] || $layer_rule eq "NULL"} {
        continue
      }
      set spacing [$layer_rule getSpacing]
      foreach box [dict get $changed_boxes $layer_name] {
        foreach other $rule_boxes {
          set distance [box_distance $box $other]
          if {$distance < $spacing} {
            lappend spacing_faults [format "%s %s at (%.3f %.3f): %.0f from %s, rule %d" $name $layer_name \
              [expr {[lindex $box 0] / double($dbu)}] [expr {[lindex $box 1] / double($dbu)}] $distance \
              [$rule_net getName] $spacing]
          }
        }
      }
    }
  }
}
foreach fault [lrange $spacing_faults 0 19] {
  puts "Clock rule spacing: $fault"
}

# CHANGED NETS
set lines [list [format "%-40s %5s %9s %5s  %s" net pins length_um vias layers]]
set unrouted {}
foreach name $changed {
  set net [$block findNet $name]
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      lappend unrouted $name
    }
    lappend lines [format "%-40s %5d %9s %5s  %s" $name $pins - - -]
    continue
  }
  set layers [dict create]
  set vias 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set layers [[$shape getTechLayer] getName] 1
      continue
    }
    incr vias
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    foreach box [$via getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set order {}
  foreach layer_name [dict keys $layers] {
    lappend order [list [[$tech findLayer $layer_name] getNumber] $layer_name]
  }
  set names [lmap item [lsort -integer -index 0 $order] {lindex $item 1}]
  lappend lines [format "%-40s %5d %9.2f %5d  %s" $name $pins [expr {[$wire getLength] / double($dbu)}] $vias \
    [join $names ,]]
}
lappend lines "router_violations $violations" "clock_rule_spacing_faults [llength $spacing_faults]" \
  "wiring_faults $wiring_faults" "antenna_nets $antenna_nets"
set channel [open [report_file $folder changed_nets.rpt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set faults {}
if {$violations > 0} {
  lappend faults "$violations router violations, see $drc_report"
}
if {[llength $spacing_faults] > 0} {
  lappend faults "[llength $spacing_faults] boxes closer to clock rule wires than their spacing"
}
if {$wiring_faults > 0} {
  lappend faults "$wiring_faults wiring faults"
}
if {$antenna_nets > 0} {
  lappend faults "$antenna_nets nets break antenna rules"
}
if {[llength $unrouted] > 0} {
  lappend faults "no wires on [join $unrouted {, }]"
}
if {[llength $faults] > 0} {
  error "FAIL patch check: [join $faults {; }]"
}
puts "PASS patch check: [llength $changed] changed nets, no router violation, clock rule spacing fault, wiring fault or\
  antenna net"
