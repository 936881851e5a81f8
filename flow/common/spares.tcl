# SPARE GROUPS
# A group is one abutted run of cells in one row. Its cells take their names
# from the group's place in the grid and their role, so that an ECO finds them
# by query: spare_<row>_<column>_<role><index>. Rows and columns count half
# tiles, so a group of a grid point has even numbers and a fill-in group
# between grid points may have odd ones.

proc spare_name {row column role} {
  return [format "spare_%d_%d_%s" $row $column $role]
}

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc group_width {group} {
  set width 0
  foreach {role master_name} $group {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    incr width [$master getWidth]
  }
  return $width
}

proc box_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# KEEP-OUTS
# Fixed cells (taps, SRAMs, blocks) with the halo that the floorplan cut
# around each macro, and a front along every die edge that holds pins, as
# deep as pin_front over the span of those pins.
proc spare_keepouts {halo pin_front} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [is_spare $inst]} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }

  set die [$block getDieArea]
  set depth [expr {round($pin_front * $dbu)}]
  set spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach {edge touches along} [list \
            south [expr {[$box yMin] <= [$die yMin]}] [$box xMin] \
            north [expr {[$box yMax] >= [$die yMax]}] [$box xMin] \
            west [expr {[$box xMin] <= [$die xMin]}] [$box yMin] \
            east [expr {[$box xMax] >= [$die xMax]}] [$box yMin]] {
          if {!$touches} {
            continue
          }
          if {![dict exists $spans $edge]} {
            dict set spans $edge [list $along $along]
          }
          lassign [dict get $spans $edge] low high
          dict set spans $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
        }
      }
    }
  }
  dict for {edge span} $spans {
    lassign $span low high
    switch $edge {
      south { lappend keepouts [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]] }
      north { lappend keepouts [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]] }
      west { lappend keepouts [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high] }
      east { lappend keepouts [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high] }
    }
  }
  return $keepouts
}

# Plain channels between two blocks that stand side by side, as boxes. Each
# holds the block pair's common height.
proc block_channels {max_width} {
  set block [ord::get_db_block]
  set limit [expr {round($max_width * [$block getDbUnitsPerMicron])}]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "BLOCK"} {
      lappend blocks [$inst getBBox]
    }
  }
  set channels {}
  foreach west $blocks {
    foreach east $blocks {
      set gap [expr {[$east xMin] - [$west xMax]}]
      set low [expr {max([$west yMin], [$east yMin])}]
      set high [expr {min([$west yMax], [$east yMax])}]
      if {$gap > 0 && $gap <= $limit && $high > $low} {
        lappend channels [list [$west xMax] $low [$east xMin] $high]
      }
    }
  }
  return $channels
}

# FREE PLACES
# Every stretch of a row that a group of the given width fits in, clear of
# the keep-outs, as {y_low y_high x_low x_high orient row_x site}.
proc free_stretches {keepouts width} {
  set block [ord::get_db_block]
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set cuts {}
    foreach keepout $keepouts {
      if {[box_overlaps $row_box $keepout]} {
        lappend cuts [list [lindex $keepout 0] [lindex $keepout 2]]
      }
    }
    set row_tail [list [$row getOrient] [$box xMin] [[$row getSite] getWidth]]
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if {$low - $x >= $width} {
        lappend stretches [list [$box yMin] [$box yMax] $x $low {*}$row_tail]
      }
      set x [expr {max($x, $high)}]
    }
    if {[$box xMax] - $x >= $width} {
      lappend stretches [list [$box yMin] [$box yMax] $x [$box xMax] {*}$row_tail]
    }
  }
  return $stretches
}

# The legal group origin nearest a point, on the site grid of its row, as
# {stretch_index x y orient}.
proc nearest_origin {stretches width x y} {
  set best ""
  set best_distance ""
  set index 0
  foreach stretch $stretches {
    lassign $stretch low_y high_y low high orient row_x site
    # The origin snaps down to a site, and up only where that leaves the
    # stretch, so that a group clamped to a stretch's end still fits in it.
    set origin [expr {min(max($x - $width / 2, $low), $high - $width)}]
    set origin [expr {$row_x + int(floor(($origin - $row_x) / double($site))) * $site}]
    if {$origin < $low} {
      incr origin $site
    }
    if {$origin + $width <= $high} {
      set distance [expr {abs($origin + $width / 2 - $x) + abs(($low_y + $high_y) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $index $origin $low_y $orient]
        set best_distance $distance
      }
    }
    incr index
  }
  return $best
}

# A placed group splits every stretch it lies in.
proc take_stretch {stretches box width} {
  lassign $box x0 y0 x1 y1
  set kept {}
  foreach stretch $stretches {
    lassign $stretch low_y high_y low high
    if {![box_overlaps [list $low $low_y $high $high_y] $box]} {
      lappend kept $stretch
      continue
    }
    if {$x0 - $low >= $width} {
      lappend kept [lreplace $stretch 3 3 $x0]
    }
    if {$high - $x1 >= $width} {
      lappend kept [lreplace $stretch 2 2 $x1]
    }
  }
  return $kept
}

# PLACING A GROUP
# The cells are abutted from the origin and held FIRM, so that legalization
# and repair leave them where they are. Every data input, scan input and
# scan enable is tied low by the group's own tie cell. The registers take
# the ungated core clock, so the tree builder takes them as ordinary sinks.
proc place_spare_group {group row column origin_x origin_y orient tie_pin clock_net} {
  set block [ord::get_db_block]
  set tie_net [odb::dbNet_create $block [spare_name $row $column tie_net]]
  set inputs {}
  set registers {}
  set x $origin_x
  foreach {role master_name} $group {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master [spare_name $row $column $role]]
    $inst setOrient $orient
    $inst setLocation $x $origin_y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    if {[string match tie* $role]} {
      [$inst findITerm $tie_pin] connect $tie_net
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {[$master isSequential]} {
      lappend registers $inst
    } else {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $registers
}

# The flavour that the level's logic uses most after SLVT, counted over
# cells with signal pins.
proc spare_flavour {} {
  set counts {R 0 L 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return [expr {[dict get $counts R] >= [dict get $counts L] ? "R" : "L"}]
}

# SPARE GRID
# Tiles of pitch um cover the rows. Each tile whose centre lies outside the
# channels gets one group at the free place nearest its centre, if that place
# lies within the tile.
proc insert_spare_groups {roles pitch reach halo pin_front channel_width clock_port report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flavour [spare_flavour]
  set group {}
  foreach {role cell} $roles {
    lappend group $role ${cell}_ASAP7_75t_$flavour
  }
  set width [group_width $group]
  set keepouts [spare_keepouts $halo $pin_front]
  set channels [block_channels $channel_width]
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "clock port $clock_port has no net"
  }

  set row_boxes [lmap row [$block getRows] {$row getBBox}]
  set low_x [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
  set low_y [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
  set span_x [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]] - $low_x}]
  set span_y [expr {[tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]] - $low_y}]
  set step [expr {round($pitch * $dbu)}]
  set columns [expr {int(ceil(double($span_x) / $step))}]
  set rows [expr {int(ceil(double($span_y) / $step))}]
  set x0 [expr {$low_x + ($span_x - ($columns - 1) * $step) / 2}]
  set y0 [expr {$low_y + ($span_y - ($rows - 1) * $step) / 2}]

  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $column * $step}]
      set y [expr {$y0 + $row * $step}]
      set in_channel 0
      foreach channel $channels {
        if {[box_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $channel]} {
          set in_channel 1
        }
      }
      if {!$in_channel} {
        lappend points [list $row $column $x $y]
      }
    }
  }

  set free [free_stretches [concat $keepouts $channels] $width]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set centres {}
  set channel [open $report w]
  puts $channel "# row column x_um y_um orient"
  set placed 0
  set registers {}
  foreach point $points {
    lassign $point row column x y
    set origin [nearest_origin $free $width $x $y]
    if {$origin eq ""} {
      continue
    }
    lassign $origin index origin_x origin_y orient
    if {abs($origin_x + $width / 2 - $x) > $step / 2 || abs($origin_y - $y) > $step / 2} {
      continue
    }
    lappend registers {*}[place_spare_group $group [expr {2 * $row}] [expr {2 * $column}] $origin_x $origin_y $orient L \
      $clock_net]
    set box [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + 1}]]
    set free [take_stretch $free $box $width]
    puts $channel [format "%d %d %.3f %.3f %s" [expr {2 * $row}] [expr {2 * $column}] [expr {$origin_x / double($dbu)}] \
      [expr {$origin_y / double($dbu)}] $orient]
    lappend centres [list [expr {$origin_x + $width / 2}] [expr {$origin_y + $row_height / 2}]]
    incr placed
  }
  if {$placed == 0} {
    error "no spare group found a free place"
  }
  puts [format "Spare groups: %d of %d grid points, %d cells each, %.3f um wide, flavour %s" \
    $placed [llength $points] [expr {[llength $group] / 2}] [expr {$width / double($dbu)}] $flavour]

  # FILL-IN GROUPS
  # A grid point with no free place within half a tile is skipped, beside
  # SRAM halos and at the band's ends, and cells there can lie beyond the
  # reach. A group is added at the free place nearest the farthest such cell,
  # one at a time, and named after the nearest half tile that has no group. The cells
  # are measured at their global placement, so the limit keeps 0.25 um for
  # legalization. The registers flank the group's centre, and the nearer one
  # lies no farther than the centre from a cell beside the group.
  set limit [expr {round(($reach - 0.25) * $dbu)}]
  # Global placement leaves some cells over an SRAM or its halo, and
  # legalization moves them out, so they are not measured here.
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [expr {round($halo * $dbu)}]
      lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst] || [$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set box [$inst getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set over_macro 0
    foreach macro_box $macro_boxes {
      if {[box_overlaps [list $cell_x $cell_y [expr {$cell_x + 1}] [expr {$cell_y + 1}]] $macro_box]} {
        set over_macro 1
        break
      }
    }
    if {$over_macro} {
      continue
    }
    lappend cells [list $cell_x $cell_y [nearest_distance $centres $cell_x $cell_y] [$inst getName]]
  }
  # A cell that no free place brings within the reach stays beyond it, and
  # the target check judges it.
  set added 0
  set beyond {}
  while {1} {
    set farthest [lindex [lsort -integer -decreasing -index 2 $cells] 0]
    lassign $farthest cell_x cell_y distance name
    if {$distance <= $limit} {
      break
    }
    set origin [nearest_origin $free $width $cell_x $cell_y]
    set new_distance $distance
    if {$origin ne ""} {
      lassign $origin index origin_x origin_y orient
      set centre_x [expr {$origin_x + $width / 2}]
      set centre_y [expr {$origin_y + $row_height / 2}]
      set new_distance [expr {abs($centre_x - $cell_x) + abs($centre_y - $cell_y)}]
    }
    if {$new_distance > $limit} {
      lappend beyond [format "%s %.2f um" $name [expr {$distance / double($dbu)}]]
      set cells [lmap cell $cells {
        if {[lindex $cell 3] eq $name} {
          continue
        }
        set cell
      }]
      continue
    }
    set half [expr {$step / 2.0}]
    set tile_row [expr {int(floor(($centre_y - $y0) / $half + 0.5))}]
    set tile_column [expr {int(floor(($centre_x - $x0) / $half + 0.5))}]
    set tiles {}
    foreach row_step {0 -1 1} {
      foreach column_step {0 -1 1} {
        set row [expr {$tile_row + $row_step}]
        set column [expr {$tile_column + $column_step}]
        if {$row < 0 || $column < 0 || [$block findInst [spare_name $row $column tie0]] ne "NULL"} {
          continue
        }
        set gap [expr {abs($x0 + $column * $half - $centre_x) + abs($y0 + $row * $half - $centre_y)}]
        lappend tiles [list $gap $row $column]
      }
    }
    if {[llength $tiles] == 0} {
      error "every half tile around the fill-in group near $name holds a group, so it has no name"
    }
    lassign [lindex [lsort -real -index 0 $tiles] 0] gap row column
    lappend registers {*}[place_spare_group $group $row $column $origin_x $origin_y $orient L $clock_net]
    set box [list $origin_x $origin_y [expr {$origin_x + $width}] [expr {$origin_y + 1}]]
    set free [take_stretch $free $box $width]
    puts $channel [format "%d %d %.3f %.3f %s" $row $column [expr {$origin_x / double($dbu)}] \
      [expr {$origin_y / double($dbu)}] $orient]
    puts [format "Spare fill-in group %d %d for %s, %.2f um from the nearest group" $row $column $name \
      [expr {$distance / double($dbu)}]]
    set cells [lmap cell $cells {
      lassign $cell x y nearest cell_name
      set new [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
      list $x $y [expr {min($nearest, $new)}] $cell_name
    }]
    lappend centres [list $centre_x $centre_y]
    incr added
    incr placed
  }
  close $channel
  puts [format "Spare groups: %d, %d of them fill-in, %d registers on %s" $placed $added [llength $registers] \
    [$clock_net getName]]
  foreach cell $beyond {
    puts "Spare reach: no free place brings $cell within the reach"
  }
  return $placed
}

proc nearest_distance {points x y} {
  set best ""
  foreach point $points {
    lassign $point point_x point_y
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
