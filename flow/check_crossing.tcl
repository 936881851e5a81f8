source [file join [file dirname [info script]] common flow.tcl]
set design capstan_dru
source [file join $flow_dir $design settings.tcl]

# BAND CROSSINGS
# Every pin counts with its x, ports included: the banks obstruct M1 to M6,
# so a net's horizontal run lies in the band. A pin on the cut is on neither
# side. A track is not free where its wire would come within minimum spacing
# of a macro obstruction or a supply shape that spans the cut.
set bank_master dru_bank
set stage [expr {[info exists ::env(CROSSING_STAGE)] && $::env(CROSSING_STAGE) ne "" ? $::env(CROSSING_STAGE) : "place"}]
set edit [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]
set top_groups 8

read_db [stage_file $stage odb]
if {$edit ne ""} {
  puts "Editing the design with $edit"
  source $edit
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
set faults {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc stop {message} {
  global lines stage edit
  say "FAIL crossing: $message"
  write_report
  error "crossing check cannot run: $message"
}

proc write_report {} {
  global lines stage edit
  if {$edit eq ""} {
    set path [report_file $stage crossing.rpt]
  } else {
    set path [report_file crossing_bad [file rootname [file tail $edit]].rpt]
  }
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts "Report $path"
}

say "crossing check of $design at stage $stage[expr {$edit ne "" ? " edited by [file tail $edit]" : ""}]"

# BANKS AND BAND
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set north {}
set south {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $bank_master} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 > $die_middle_y} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  } else {
    lappend srams $inst
  }
}
if {[llength $north] != 2 || [llength $south] != 2} {
  stop "found [llength $north] north and [llength $south] south instances of $bank_master, not two pairs"
}
set band_low [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set band_high [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
if {$band_high <= $band_low} {
  stop "no band between the bank pairs ([um $band_low] to [um $band_high] um)"
}
set band_height [um [expr {$band_high - $band_low}]]
say [format "band y=%.3f to %.3f um, %.3f um tall; banks north %s, south %s" [um $band_low] [um $band_high] \
  $band_height [lsort [lmap inst $north {$inst getName}]] [lsort [lmap inst $south {$inst getName}]]]

# SRAMS IN THE BAND
proc short_name {inst} {
  set parts [lsearch -all -inline -not -exact [split [$inst getName] .] u_macro]
  return [regsub {^u_} [lindex $parts end] {}]
}

set band_srams {}
foreach inst $srams {
  set box [$inst getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
    lappend band_srams $inst
  } else {
    say "INFO [$inst getName] lies outside the band"
  }
}
if {[llength $band_srams] == 0} {
  stop "no SRAM or other macro besides $bank_master in the band"
}
set band_srams [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $band_srams]

# CUTS
# Each cut: name, x in database units.
set cuts [list middle [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach inst $band_srams {
  set box [$inst getBBox]
  set name [short_name $inst]
  say [format "sram %s %s %s x=%.3f to %.3f y=%.3f to %.3f" $name [$inst getName] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  lappend cuts ${name}_west [$box xMin] ${name}_east [$box xMax]
}

# Further cuts at the x positions (um) given in CROSSING_AT, to look for the
# lightest crossing.
if {[info exists ::env(CROSSING_AT)]} {
  foreach x $::env(CROSSING_AT) {
    lappend cuts at_$x [expr {round($x * [$block getDbUnitsPerMicron])}]
  }
}

# HORIZONTAL SIGNAL LAYERS
lassign [split $signal_layers -] lowest highest
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low_level
      && [$layer getRoutingLevel] <= $high_level && [$layer getDirection] eq "HORIZONTAL"} {
    lappend layers [$layer getName]
  }
}
if {[llength $layers] == 0} {
  stop "no horizontal layer among the signal layers $signal_layers"
}

# Track y coordinates of each layer that fit in the band.
set track_ys {}
foreach name $layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] == 0} {
    stop "no track grid across the band on $name"
  }
  set half [expr {[$layer getWidth] / 2}]
  set ys {}
  for {set k 0} {$k < [$grid getNumGridPatternsY]} {incr k} {
    lassign [$grid getGridPatternY $k] origin count step
    set first [expr {max(0, int(ceil(double($band_low + $half - $origin) / $step)))}]
    for {set i $first} {$i < $count} {incr i} {
      set y [expr {$origin + $i * $step}]
      if {$y + $half > $band_high} {
        break
      }
      dict set ys $y 1
    }
  }
  if {[dict size $ys] == 0} {
    stop "the track grid on $name has no track across the band"
  }
  dict set track_ys $name [lsort -integer [dict keys $ys]]
}

# BLOCKING SHAPES
# Each shape: kind (macro or supply), layer, xMin yMin xMax yMax. Macro
# obstructions are moved to the instance's place for the orientations the
# floorplans use.
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0 { }
    MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
    MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    R180 {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    default { stop "[$inst getName] in [$inst getOrient], which the check cannot place" }
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

set shapes {}
foreach inst [concat $north $south $srams] {
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} {
      lappend shapes [list macro [$layer getName] {*}[placed_box $inst $obstruction]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $layers} {
    lappend shapes [list macro [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        if {[[$wire getTechLayer] getName] in $layers} {
          lappend shapes [list supply [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      lassign [$wire getViaXY] vx vy
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers} {
          lappend shapes [list supply [$layer getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      }
    }
  }
}

# Free tracks of one layer at x: the tracks, those that macros block, those
# that supplies alone block, and the free ones.
proc tracks_at {name x} {
  global tech shapes track_ys
  set layer [$tech findLayer $name]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {macro {} supply {}}
  foreach shape $shapes {
    lassign $shape kind shape_layer x1 y1 x2 y2
    if {$shape_layer ne $name || $x < $x1 || $x > $x2} {
      continue
    }
    dict lappend blocked $kind [list [expr {$y1 - $reach}] [expr {$y2 + $reach}]]
  }
  set total 0
  set by_macro 0
  set by_supply 0
  foreach y [dict get $track_ys $name] {
    incr total
    set hit ""
    foreach kind {macro supply} {
      foreach span [dict get $blocked $kind] {
        if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
          set hit $kind
          break
        }
      }
      if {$hit ne ""} {
        break
      }
    }
    if {$hit eq "macro"} {
      incr by_macro
    } elseif {$hit eq "supply"} {
      incr by_supply
    }
  }
  return [list $total $by_macro $by_supply [expr {$total - $by_macro - $by_supply}]]
}

# NETS
# Pin x of every signal net, and a readable bus key for it: the source found
# back through buffers and inverters (a port, a macro or bank pin, or a
# register), else the first such sink found forward through them, else the
# nearest source or sink found through logic, marked so.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc bus {name} {
  set name [string map {\\ {}} $name]
  regsub {\$_.*$} $name {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}

proc endpoint_key {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "[$inst getName]/[bus [[$iterm getMTerm] getName]]"
  }
  if {[$master isSequential]} {
    return [bus [$inst getName]]
  }
  return ""
}

# Walk from a net back to its sources (direction in) or forward to its sinks
# (direction out), through repeaters and, with logic 1, through any cell
# that is not a register, nearest first.
proc walk_key {net direction logic} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [dict size $seen] < 200} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set keys {}
    foreach bterm [$net getBTerms] {
      if {($direction eq "in") == ([$bterm getIoType] ne "OUTPUT")} {
        lappend keys [bus [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set key [endpoint_key $iterm]
      if {$key ne ""} {
        lappend keys $key
        continue
      }
      set inst [$iterm getInst]
      if {!$logic && ![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$direction eq "in" ? [$other isInputSignal] : [$other isOutputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
    if {[llength $keys] > 0} {
      return [lindex [lsort -dictionary $keys] 0]
    }
  }
  return ""
}

proc net_key {net} {
  foreach {direction logic note} {in 0 "" out 0 " (load)" in 1 " (through logic)" out 1 " (load through logic)"} {
    set key [walk_key $net $direction $logic]
    if {$key ne ""} {
      return $key$note
    }
  }
  return "other [$net getName]"
}

set nets {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  incr signal_nets
  lappend nets [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
say "signal nets with two pins or more: $signal_nets"

# COUNT
set keys {}
set rows {}
foreach {cut x} $cuts {
  set count 0
  set groups {}
  foreach entry $nets {
    lassign $entry net low high
    if {$low < $x && $x < $high} {
      incr count
      if {![dict exists $keys $net]} {
        dict set keys $net [net_key $net]
      }
      dict incr groups [dict get $keys $net]
    }
  }
  set free 0
  set per_layer {}
  set slope 0.0
  set fixed 0.0
  set details {}
  foreach name $layers {
    lassign [tracks_at $name $x] total by_macro by_supply layer_free
    incr free $layer_free
    lappend per_layer $name $layer_free
    lappend details "$name $total tracks, $by_macro under macros, $by_supply at supplies, $layer_free free"
    # Free tracks at band height h: the share of tracks that supplies leave
    # free outside the macros, of the tracks that h holds less those the
    # macros take, which keep their height.
    set open [expr {$total - $by_macro}]
    if {$open > 0} {
      set share [expr {double($layer_free) / $open}]
      set slope [expr {$slope + $share * $total / $band_height}]
      set fixed [expr {$fixed + $share * $by_macro}]
    }
  }
  set ratio inf
  if {$free > 0} {
    set ratio [format %.3f [expr {double($count) / $free}]]
  }
  set need inf
  if {$slope > 0} {
    set need [format %.1f [expr {($count + $fixed) / $slope}]]
  }
  set line [format "cut %s x=%.3f nets %d tracks %s free %d ratio %s need_height_um %s" $cut [um $x] $count \
    $per_layer $free $ratio $need]
  say $line
  foreach detail $details {
    say "  $detail"
  }
  say [format "  free tracks at a band height of h um: %.2f h - %.0f" $slope $fixed]
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $groups]
  say "  [expr {[llength $sorted] / 2}] groups, largest:"
  foreach {key value} [lrange $sorted 0 [expr {2 * $top_groups - 1}]] {
    say [format "    %5d %s" $value $key]
  }
  if {$count > $free} {
    lappend faults "cut $cut x=[format %.3f [um $x]]: $count nets over $free free tracks"
  }
}

say "counted: signal nets (clock nets included) with pins on both sides of a cut, pins at their box centres, ports and\
 bank and SRAM pins included; free tracks: track-grid tracks on $layers that fit in the band, less those within a\
 wire's half width and minimum spacing of a macro or block obstruction or a supply wire or via pad spanning the cut;\
 not subtracted: cell pin access, signal vias, clock and signal routes of later stages, wider spacing rules"
if {[llength $faults] > 0} {
  say "FAIL crossing: [join $faults {; }]"
  write_report
  error "[llength $faults] cuts have more crossing nets than free tracks"
}
say "PASS crossing: [expr {[llength $cuts] / 2}] cuts, each within its free tracks"
write_report
