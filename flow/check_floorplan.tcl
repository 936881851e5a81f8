source [file join [file dirname [info script]] common flow.tcl]
source [file join $flow_dir common scan.tcl]
set design $::env(CHECK_LEVEL)
source [file join $flow_dir $design settings.tcl]

# TARGETS
# Floorplan and scan targets of the specification. The routing layers come
# from the locked limits. The top is near square, and its band makes it 1.08
# times taller than wide. The bank's utilization is the requirements' 54%
# within the 3 points that the specification allows (section Floorplan).
set targets {
  dru_bank {
    utilization {51.0 57.0}
    aspect {1.0 1.3}
    chains {clk 5 ring_clk 1}
    supply_layer M6
  }
  capstan_dru {
    aspect {0.9 1.1}
    channel {10.0 12.0}
    chains {clk 20 ring_clk 1}
    supply_layer M9
    bank_chains 24
  }
}
set target [dict get $targets $design]
set max_flops_per_chain 1000

set limits_file [file join $flow_dir .. signoff $design.limits.toml]
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(M\d)"} $limits -> top_layer]} {
  error "no top_layer in $limits_file"
}
if {[regexp -line {^top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer]} {
  dict set target supply_layer $supply_layer
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "detail"}]
read_db [stage_file $stage odb]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Editing the design with $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc result {rule ok message} {
  global faults
  if {$ok} {
    puts "PASS $rule: $message"
  } else {
    puts "FAIL $rule: $message"
    incr faults
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc within {value range} {
  lassign $range low high
  return [expr {$value >= $low - 1e-6 && $value <= $high + 1e-6}]
}

proc pin_boxes {name} {
  set boxes {}
  foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# SETTINGS
result settings [expr {[lindex [split $signal_layers -] end] eq $top_layer}] \
  "signal layers $signal_layers against the top layer $top_layer"
result settings [expr {[string range [lindex [split $clock_layers -] end] 1 end] <= [string range $top_layer 1 end]}] \
  "clock layers $clock_layers"
result settings [expr {$supply_pin_layer eq [dict get $target supply_layer]}] \
  "supply pins on $supply_pin_layer"
set planned {}
foreach entry $scan_chains {
  lappend planned [lindex $entry 0] [lindex $entry 1]
}
result settings [expr {$planned eq [dict get $target chains]}] "chains per clock $planned"
result settings [expr {$max_chain_length <= $max_flops_per_chain}] "at most $max_chain_length flops a chain"

# ROUTING LAYERS
set layer_name [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing [expr {$layer_name eq $top_layer}] "highest routing layer $layer_name"
set top_level [string range $top_layer 1 end]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach box [pin_boxes [$bterm getName]] {
    if {[string range [lindex $box 0] 1 end] > $top_level} {
      lappend high_pins [$bterm getName]
    }
  }
}
result routing [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"

# SUPPLY PINS
foreach net {VDD VSS} {
  set layers {}
  foreach box [pin_boxes $net] {
    dict set layers [lindex $box 0] 1
  }
  result supply [expr {[dict keys $layers] eq [list [dict get $target supply_layer]]}] \
    "$net pins on [dict keys $layers]"
}

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
result outline [within $aspect [dict get $target aspect]] [format "%.3f by %.3f um, aspect %.3f" $die_width $die_height $aspect]

set area 0.0
foreach inst [$block getInsts] {
  set area [expr {$area + [master_area [$inst getMaster]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {[dict exists $target utilization]} {
  result utilization [within $utilization [dict get $target utilization]] [format "%.2f%% of the core" $utilization]
} else {
  puts [format "INFO utilization: %.2f%% of the core" $utilization]
}

# KEEP-OUTS
# No standard cell may stand in the halo that the rows leave around a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach macro [macros] {
  set box [$macro getBBox]
  set llx [expr {[$box xMin] - $halo}]
  set lly [expr {[$box yMin] - $halo}]
  set urx [expr {[$box xMax] + $halo}]
  set ury [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $urx && [$cell xMax] > $llx && [$cell yMin] < $ury && [$cell yMax] > $lly} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells in macro halos [lrange $intruders 0 2]"

# MACROS
proc macro_place {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {$design eq "dru_bank"} {
  set srams [lsort -dictionary [lmap inst [macros] {$inst getName}]]
  result macros [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  foreach name $srams {
    set inst [$block findInst $name]
    lassign [macro_place $inst] llx lly urx ury
    if {abs($llx - [lindex $core_box 0]) < 0.001} {
      set side west
      set orientation MY
    } elseif {abs($urx - [lindex $core_box 2]) < 0.001} {
      set side east
      set orientation R0
    } else {
      set side none
      set orientation -
    }
    result macros [expr {[$inst getOrient] eq $orientation}] \
      "$name on the $side side in [$inst getOrient], pins towards the logic"
  }
  foreach side {west east} index {0 2} {
    set column {}
    foreach name $srams {
      lassign [macro_place [$block findInst $name]] llx lly urx ury
      if {abs([expr {$index == 0 ? $llx : $urx}] - [lindex $core_box $index]) < 0.001} {
        lappend column [list $lly $ury]
      }
    }
    set column [lsort -real -index 0 $column]
    # The two SRAMs of a column stand 22 M4 pitches apart, so that the north
    # one's lowest pins stay reachable.
    set gap [expr {[llength $column] == 2 ? [lindex $column 1 0] - [lindex $column 0 1] : -1}]
    set stacked [expr {abs($gap - 22 * 0.048) < 0.001}]
    set top [lindex $column end 1]
    result macros [expr {$stacked && [lindex $core_box 3] - $top < 0.27}] \
      "$side column of [llength $column] SRAMs stacked against the north edge, [format %.3f $gap] um apart"
  }
} else {
  set east_x [expr {[$die xMax]}]
  set north_y [expr {[$die yMax]}]
  foreach {name orientation corner} {u_bank0 R0 nw u_bank1 R0 ne u_bank2 MX sw u_bank3 MX se} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set flush [switch $corner {
      nw {expr {[$box xMin] == [$die xMin] && [$box yMax] == $north_y}}
      ne {expr {[$box xMax] == $east_x && [$box yMax] == $north_y}}
      sw {expr {[$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]}}
      se {expr {[$box xMax] == $east_x && [$box yMin] == [$die yMin]}}
    }]
    result macros [expr {$flush && [$inst getOrient] eq $orientation}] \
      "$name in the $corner corner in [$inst getOrient]"
  }
  foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    set gap [um [expr {[[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]}]]
    result channel [within $gap [dict get $target channel]] [format "%.3f um between %s and %s" $gap $west $east]
  }
  set channel_west [[[$block findInst u_bank0] getBBox] xMax]
  set channel_east [[[$block findInst u_bank1] getBBox] xMin]
  set band_low [[[$block findInst u_bank2] getBBox] yMax]
  set band_high [[[$block findInst u_bank0] getBBox] yMin]
  set in_channels {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $channel_west && [$box xMin] < $channel_east
        && ([$box yMin] < $band_low || [$box yMax] > $band_high)} {
      lappend in_channels [$inst getName]
    }
  }
  result channel [expr {[llength $in_channels] == 0}] \
    "[llength $in_channels] cells in the channels between the banks [lrange $in_channels 0 2]"
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq "dru_bank"} {
      continue
    }
    set box [$inst getBBox]
    result macros [expr {[$box yMin] >= $band_low && [$box yMax] <= $band_high && [$inst getOrient] in {R0 MY}}] \
      "[$inst getName] in the band in [$inst getOrient]"
  }
}

# PINS
proc edge_of {box} {
  global die
  lassign $box layer llx lly urx ury
  if {$lly == [$die yMin]} { return south }
  if {$ury == [$die yMax]} { return north }
  if {$llx == [$die xMin]} { return west }
  if {$urx == [$die xMax]} { return east }
  return inside
}

# Each rule: port pattern, edge, layers, lowest and highest coordinate
# along the edge in um.
if {$design eq "dru_bank"} {
  set pin_rules [list * south {M3 M5} 0 $die_width]
} else {
  set bank0 [[$block findInst u_bank0] getBBox]
  set bank1 [[$block findInst u_bank1] getBBox]
  set bank2 [[$block findInst u_bank2] getBBox]
  set bank3 [[$block findInst u_bank3] getBBox]
  set pin_rules [list \
    disp_* north M7 [um [$bank0 xMin]] [um [$bank0 xMax]] \
    ret* north M7 [um [$bank1 xMin]] [um [$bank1 xMax]] \
    in_* west {M4 M6} [um [$bank2 yMax]] [um [$bank0 yMin]] \
    out_* east {M4 M6} [um [$bank3 yMax]] [um [$bank1 yMin]] \
    * south {M5 M7} [um [$bank2 xMax]] [um [$bank3 xMin]]]
}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {pattern edge layers low high} $pin_rules {
    if {[string match $pattern $name]} {
      break
    }
  }
  set boxes [pin_boxes $name]
  if {[llength $boxes] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach box $boxes {
    lassign $box layer llx lly urx ury
    set along [expr {$edge in {north south} ? [um [expr {($llx + $urx) / 2}]] : [um [expr {($lly + $ury) / 2}]]}]
    if {[edge_of $box] ne $edge || $layer ni $layers || $along < $low || $along > $high} {
      lappend misplaced "$name [edge_of $box] $layer [format %.2f $along]"
    }
  }
  incr count
}
result pins [expr {[llength $misplaced] == 0}] "$count pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 2]"
if {$design eq "dru_bank"} {
  lassign [lindex [pin_boxes clk] 0] layer llx lly urx ury
  set offset [expr {[um [expr {($llx + $urx) / 2}]] - $die_width / 2}]
  result pins [expr {abs($offset) < 1.0}] [format "clk %.2f um from the middle of the south edge" $offset]
}

# SCAN CHAINS
# A chain is followed from its scan input through SI and QN, across any
# buffers or inverters that repair put between them, to its scan output.
proc followers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set domains {}
foreach inst [scan_flops] {
  dict set domains [$inst getName] [clock_port $inst]
}
set chained {}
set chain_faults {}
set per_clock {}
foreach entry $scan_chains {
  lassign $entry clock count first_bit
  for {set k 0} {$k < $count} {incr k} {
    set bit [expr {$first_bit + $k}]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set last ""
    set end ""
    while {$length <= [dict size $domains]} {
      set next [followers $net]
      if {[llength $next] != 1} {
        lappend chain_faults "chain $bit branches or stops after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      set name [$object getName]
      if {[dict exists $chained $name]} {
        lappend chain_faults "chain $bit meets $name twice"
        break
      }
      dict set chained $name $bit
      if {[dict get $domains $name] ne $clock} {
        lappend chain_faults "chain $bit of $clock holds $name of [dict get $domains $name]"
      }
      set last $object
      incr length
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$bit\]"} {
      lappend chain_faults "chain $bit ends at '$end'"
    }
    if {$length > $max_flops_per_chain} {
      lappend chain_faults "chain $bit holds $length flops"
    }
    if {$last ne "" && [first_stage $last $domains $asynchronous_inputs]} {
      lappend chain_faults "chain $bit ends on synchronizer stage [$last getName]"
    }
    dict incr per_clock $clock
    puts "INFO chain $bit: $clock, $length flops"
  }
}
set unchained [expr {[dict size $domains] - [dict size $chained]}]
result scan [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] chain faults [lrange $chain_faults 0 3]"
result scan [expr {$unchained == 0}] "$unchained scan flops on no chain"
result scan [expr {$per_clock eq [dict get $target chains]}] "chains per clock $per_clock"

# The scan enable must reach every SE pin through a tree of buffers or
# inverter pairs, never inverted.
set enable [[$block findBTerm scan_en] getNet]
set reached {}
set inverted 0
set nets [list [list $enable 0]]
while {[llength $nets] > 0} {
  set nets [lassign $nets item]
  lassign $item net parity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [list [$output getNet] $next]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] 1
      incr inverted $parity
    }
  }
}
set port_loads [llength [$enable getITerms]]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
set expected [expr {[dict size $domains] + $gates}]
result scan [expr {[dict size $reached] == $expected && $inverted == 0 && $port_loads <= $max_fanout}] \
  "scan_en reaches [dict size $reached] of $expected SE pins, $inverted inverted, $port_loads loads on the port"

# The banks' chains pass the top through buffers at most, never inverted.
proc forward_parity {net goal} {
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net parity
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $goal} {
        return $parity
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $goal} {
        return $parity
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] $next]
          }
        }
      }
    }
  }
  return -1
}

if {[dict exists $target bank_chains]} {
  set wrong {}
  for {set bank 0} {$bank < 4} {incr bank} {
    for {set i 0} {$i < 6} {incr i} {
      set bit [expr {21 + 6 * $bank + $i}]
      set port_in [[$block findBTerm "scan_in\[$bit\]"] getNet]
      set bank_out [[[$block findInst u_bank$bank] findITerm "scan_out\[$i\]"] getNet]
      if {[forward_parity $port_in "u_bank$bank/scan_in\[$i\]"] != 0} {
        lappend wrong "scan_in\[$bit\]"
      }
      if {[forward_parity $bank_out "scan_out\[$bit\]"] != 0} {
        lappend wrong "scan_out\[$bit\]"
      }
    }
  }
  result scan [expr {[llength $wrong] == 0}] \
    "bank chains on scan ports 21 to [expr {21 + [dict get $target bank_chains] - 1}], [llength $wrong] miswired [lrange $wrong 0 2]"
}

if {$faults > 0} {
  error "$faults floorplan and scan checks failed"
}
puts "All floorplan and scan checks passed"
