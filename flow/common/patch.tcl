# CHANGED NETS

proc read_changed_nets {path} {
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match #* $name]} {
      lappend names $name
    }
  }
  close $channel
  if {[llength $names] == 0} {
    error "no changed nets in $path"
  }
  if {[llength [lsort -unique $names]] != [llength $names]} {
    error "a net is listed twice in $path"
  }
  return $names
}

# SHAPES
# Metal boxes by routing layer, each as {xmin ymin xmax ymax}, via
# enclosures included.
proc add_shape_boxes {boxes_name shape} {
  upvar $boxes_name boxes
  if {![$shape isVia]} {
    set box [$shape getBox]
    dict lappend boxes [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    return
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      dict lappend boxes [$layer getName] \
        [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
}

proc wire_boxes {wire} {
  set boxes [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    add_shape_boxes boxes $shape
  }
  return $boxes
}

# The boxes of a wire that its non-default rule governs. Paths written as
# TAPER carry no rule and keep the layer's own width and spacing, so they
# are left out.
proc rule_boxes {wire} {
  set boxes [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set ruled [expr {[odb::dbWirePath_rule_get $path] ne "NULL"}]
    while {[$paths getNextShape $path_shape]} {
      if {$ruled} {
        add_shape_boxes boxes [odb::dbWirePathShape_shape_get $path_shape]
      }
    }
  }
  return $boxes
}

proc box_distance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {hypot($dx, $dy)}]
}

# Extra spacing of a non-default rule over the layer's own, 0 where it asks
# for none.
proc rule_extra_spacing {rule layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}
