source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir common patch.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

read_cell_lefs
read_def $::env(ECO_PATCH_DEF)
set block [ord::get_db_block]

# CHANGED NETS
set changed [dict create]
foreach name [read_changed_nets $::env(ECO_CHANGED_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched database"
  }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    error "changed net $name is not a signal net"
  }
  dict set changed $name $net
}

# A changed net that kept part of its wiring would be routed on from it, so
# whatever is left is taken away and the net is routed from its pins alone.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    puts "Changed net $name still had wires, which are removed"
    odb::dbWire_destroy $wire
  }
}

# CLOCK RULE SPACING
# Special wiring drops the clock nets' non-default spacing, which the router
# then no longer keeps. Their ruled shapes on the routing layers near the
# changed nets are kept aside here and get blockages below, as much wider
# as the rule's spacing exceeds the layer's.
set layer_ranges $::env(ECO_ROUTE_LAYERS)
set tech [[ord::get_db] getTech]
set lowest 99
set highest 0
foreach range $layer_ranges {
  foreach layer_name [split $range -] {
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    set lowest [expr {min($lowest, $level)}]
    set highest [expr {max($highest, $level)}]
  }
}
set margin [expr {10 * [$block getDbUnitsPerMicron]}]   ;# around each changed net's pins
set windows {}
dict for {name net} $changed {
  set box [$net getTermBBox]
  lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set blockages {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  dict for {layer_name boxes} [rule_boxes [$net getWire]] {
    set level [[$tech findLayer $layer_name] getRoutingLevel]
    set extra [rule_extra_spacing $rule $layer_name]
    if {$level < $lowest || $level > $highest || $extra == 0} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
          lappend blockages [list $layer_name [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
            [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
          break
        }
      }
    }
  }
}

# HELD NETS
# The router moves wires of other nets to make way, whatever their wire type
# or dont_touch say. Every other net is therefore made special, with its
# wires and vias copied shape for shape into special wiring, which the
# router treats as fixed metal. Nothing of this session but the changed
# nets' new wiring is kept.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "Held nets: $held with $held_shapes shapes; changed nets: [dict size $changed]"

# The router counts these blockages against the held wires they overlap,
# so only violations that name a changed net are counted below.
foreach blockage $blockages {
  lassign $blockage layer_name x0 y0 x1 y1
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
}
puts "Blockages for clock rule spacing: [llength $blockages]"

# ROUTING
# The patch nets stay on the lowest layers that reach their pins, so that a
# revision remakes as few masks as it can. Each range of ECO_ROUTE_LAYERS is
# tried in turn, from the changed nets' pins again, until one leaves no
# violation on a changed net.
proc changed_net_violations {report changed} {
  if {![file exists $report]} {
    error "the router wrote no report of violations"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count 0
  set others 0
  foreach item [regexp -all -inline -indices -line {^violation type:} $text] {
    lassign $item from to
    set next [string first "violation type:" $text [expr {$to + 1}]]
    set sources [string range $text $from [expr {$next < 0 ? [string length $text] : $next - 1}]]
    set hit 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $changed $name]} {
        set hit 1
      }
    }
    if {$hit} {
      incr count
    } else {
      incr others
    }
  }
  return [list $count $others]
}

set violations_report [report_file patch_route router_violations.rpt]
foreach layers $layer_ranges {
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lassign [split $layers -] bottom_layer top_layer
  set_routing_layers -signal $layers -clock $layers
  global_route -congestion_report_file [report_file patch_route congestion.rpt] -allow_congestion
  # The held wires' own markers against the blockages stay, so the router
  # can stop early with a few markers left on changed nets. A further call
  # goes on from its wires.
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      -output_drc $violations_report -verbose 1
    lassign [changed_net_violations $violations_report $changed] count others
    puts "Routed on $layers, call $call: $count violations on changed nets"
    if {$count == 0} {
      break
    }
  }
  if {$count == 0} {
    break
  }
}

set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
}
set summary [join [list "layers $layers" "router_violations $count" "violations_among_held_wires_and_blockages $others" \
  "unrouted_nets [llength $unrouted]"] \n]
set channel [open [report_file patch_route router_summary.rpt] w]
puts $channel $summary
close $channel
puts $summary

# A failed route is kept under another name, so that make does not take it
# for the stage's output.
set faults {}
if {[llength $unrouted] > 0} {
  lappend faults "no wires on [join $unrouted {, }]"
}
if {$count > 0} {
  lappend faults "the router left $count violations on changed nets, see $violations_report"
}
if {[llength $faults] > 0} {
  write_def [report_file patch_route scratch_failed.def]
  error [join $faults {; }]
}
file delete [report_file patch_route scratch_failed.def]
write_def [report_file patch_route scratch.def]
