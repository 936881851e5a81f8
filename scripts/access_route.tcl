set platform_dir $::env(PLATFORM_DIR)
set lef $::env(ACCESS_LEF)
set work_dir [file normalize $::env(ACCESS_DIR)]
set per_group $::env(ACCESS_PER_GROUP)
set overhead_pins $::env(ACCESS_OVERHEAD)
set threads $::env(ACCESS_THREADS)
file mkdir $work_dir
set start [clock milliseconds]

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

foreach path [list $platform_dir/lef/asap7_tech_1x_201209.lef $lef] {
  if {![file isfile $path] || [file size $path] == 0} {
    error "input $path is missing or empty"
  }
}

# TECHNOLOGY AND THE ABSTRACT
# The parent holds no cells, so the cell and SRAM views are not read.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster capstan_dru]
if {$master eq "NULL"} {
  error "$lef has no macro capstan_dru"
}
set top_width [$master getWidth]
set top_height [$master getHeight]

# PARENT OUTLINE
# The margin is a multiple of 8.64 um, the least common multiple of the
# track pitches of M2 to M9, so the top's own tracks stay on the parent's.
set margin 25920
set die_width [expr {$top_width + 2 * $margin}]
set die_height [expr {$top_height + 2 * $margin}]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip access_parent]
$block setDefUnits [$tech getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

set top [odb::dbInst_create $block $master u_top]
$top setLocation $margin $margin
$top setOrient R0
$top setPlacementStatus FIRM
puts [format "parent %s by %s um, top at (%s, %s), margin %s um" [microns $die_width] [microns $die_height] \
  [microns $margin] [microns $margin] [microns $margin]]

# PINS OF THE ABSTRACT
# Every signal pin has one shape, which touches exactly one edge of the die.
set groups {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply_shapes $name $shapes
    continue
  }
  if {[llength $shapes] != 1} {
    fault "pin $name has [llength $shapes] shapes"
    continue
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  set edges {}
  if {$x1 == 0} {lappend edges west}
  if {$x2 == $top_width} {lappend edges east}
  if {$y1 == 0} {lappend edges south}
  if {$y2 == $top_height} {lappend edges north}
  if {[llength $edges] != 1} {
    fault "pin $name on $layer at ([microns $x1], [microns $y1]) does not lie on exactly one edge"
    continue
  }
  set edge [lindex $edges 0]
  set along [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
  dict lappend groups "$edge $layer" [list $along $name $x1 $y1 $x2 $y2]
}

# The M8 straps run east to west, so every north pin lies north of the last
# of them. The straps that a north pin sits between are the M9 columns, and a
# pin is marked as under a column where its shape meets one in x.
set columns {}
foreach net_name {VDD VSS} {
  foreach shape [dict get $supply_shapes $net_name] {
    if {[lindex $shape 0] eq "M9"} {
      lappend columns [list [lindex $shape 1] [lindex $shape 3]]
    }
  }
}
proc under_column {x1 x2} {
  foreach column $::columns {
    if {[lindex $column 0] < $x2 && $x1 < [lindex $column 1]} {
      return 1
    }
  }
  return 0
}

# SAMPLE
# Each edge and layer gives both ends of its row and pins spread evenly
# between them. The north row gives the same number again from the pins
# under the M9 columns, so both kinds are reached.
proc spread {pins count} {
  set total [llength $pins]
  if {$total <= $count} {
    return $pins
  }
  set picked {}
  for {set step 0} {$step < $count} {incr step} {
    lappend picked [lindex $pins [expr {round($step * ($total - 1) / double($count - 1))}]]
  }
  return [lsort -unique -index 1 $picked]
}

set sample {}
set group_rows {}
foreach key [lsort [dict keys $groups]] {
  lassign $key edge layer
  set pins [lsort -integer -index 0 [dict get $groups $key]]
  if {$edge eq "north"} {
    set under {}
    set between {}
    foreach pin $pins {
      if {[under_column [lindex $pin 2] [lindex $pin 4]]} {
        lappend under $pin
      } else {
        lappend between $pin
      }
    }
    set picked [concat [spread $pins $per_group] [spread $under $per_group]]
  } else {
    set picked [spread $pins $per_group]
  }
  set picked [lsort -integer -index 0 [lsort -unique -index 1 $picked]]
  set under_count 0
  foreach pin $picked {
    lassign $pin along name x1 y1 x2 y2
    set under [expr {$edge eq "north" && [under_column $x1 $x2]}]
    incr under_count $under
    dict set sample $name [list $edge $layer $x1 $y1 $x2 $y2 $under edge]
  }
  lappend group_rows [list $edge $layer [llength $pins] [llength $picked] $under_count]
}

# A chip reaches the north pins from above as well, because its own routes
# cross the top on M8 and M9. A second north sample, half of it under the
# M9 columns, gets its ports on the side edges on M8, level with gaps
# between the top's M8 straps, so a route can cross the top above M7 and
# come down at the pin.
set north [lsort -integer -index 0 [dict get $groups "north M7"]]
set under {}
set between {}
foreach pin $north {
  if {[dict exists $sample [lindex $pin 1]]} {
    continue
  }
  if {[under_column [lindex $pin 2] [lindex $pin 4]]} {
    lappend under $pin
  } else {
    lappend between $pin
  }
}
set half [expr {($overhead_pins + 1) / 2}]
set picked [lsort -integer -index 0 [concat [spread $between $half] [spread $under $half]]]
set under_count 0
foreach pin $picked {
  lassign $pin along name x1 y1 x2 y2
  set under [under_column $x1 $x2]
  incr under_count $under
  dict set sample $name [list north M7 $x1 $y1 $x2 $y2 $under overhead]
}
if {$overhead_pins > 0} {
  lappend group_rows [list north_overhead M7 [llength $north] [llength $picked] $under_count]
}

# The pin nearest each corner of the die must be in the sample.
foreach {corner_x corner_y corner} [list 0 0 southwest $top_width 0 southeast 0 $top_height northwest \
    $top_width $top_height northeast] {
  set best ""
  set best_distance ""
  dict for {key pins} $groups {
    foreach pin $pins {
      lassign $pin along name x1 y1 x2 y2
      set distance [expr {hypot(($x1 + $x2) / 2.0 - $corner_x, ($y1 + $y2) / 2.0 - $corner_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  if {![dict exists $sample $best]} {
    fault "the pin nearest the $corner corner, $best, is not in the sample"
  }
  puts [format "corner %s: %s at %.3f um" $corner $best [expr {$best_distance / 1000.0}]]
}

puts "SAMPLE edge layer pins sampled under_M9"
foreach row $group_rows {
  puts "SAMPLE [join $row { }]"
}
puts "SAMPLE total [dict size $sample]"
if {[llength $faults] > 0} {
  puts "ACCESS FAIL [llength $faults] faults in the abstract's pins"
  exit 1
}

# SIGNAL NETS
# Each sampled pin gets its own net and a parent port of its layer on the
# facing parent edge. The port is moved along the edge by a few tracks, so
# every route leaves its own track and changes layer near the top's edge.
set jog 2880
# Gaps between M8 straps, for the ports of the routes over the top
set m8_straps {}
foreach net_name {VDD VSS} {
  foreach shape [dict get $supply_shapes $net_name] {
    if {[lindex $shape 0] eq "M8"} {
      lappend m8_straps [list [lindex $shape 2] [lindex $shape 4]]
    }
  }
}
set m8_straps [lsort -integer -index 0 $m8_straps]
set gaps {}
foreach lower [lrange $m8_straps 0 end-1] upper [lrange $m8_straps 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > 2000} {
    lappend gaps [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  }
}
set overhead_count 0
foreach name [dict keys $sample] {
  if {[lindex [dict get $sample $name] end] eq "overhead"} {
    incr overhead_count
  }
}
set overhead_index 0

foreach name [dict keys $sample] {
  lassign [dict get $sample $name] edge layer x1 y1 x2 y2 under family
  set net [odb::dbNet_create $block [expr {$family eq "overhead" ? "access_over_$name" : "access_$name"}]]
  [$top findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set port_layer [$tech findLayer $layer]
  set x1 [expr {$x1 + $margin}]
  set x2 [expr {$x2 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set y2 [expr {$y2 + $margin}]
  if {$family eq "overhead"} {
    # Each net takes the middle of one gap on an M8 track, with the gaps
    # spread over the height of the top, and has a port on the west and on
    # the east edge there. On a near-square top a route from one side port
    # to a north pin went round the top through the margin as readily as
    # over it, so the second port makes the way over the top the short one.
    set gap [lindex $gaps [expr {int(($overhead_index + 0.5) * [llength $gaps] / double($overhead_count))}]]
    incr overhead_index
    set center [expr {116 + 80 * round(($gap + $margin - 116) / 80.0)}]
    set port_layer [$tech findLayer M8]
    set box [list 0 [expr {$center - 20}] 80 [expr {$center + 20}]]
    set far_bterm [odb::dbBTerm_create $net ${name}_east]
    $far_bterm setIoType INOUT
    set far_bpin [odb::dbBPin_create $far_bterm]
    odb::dbBox_create $far_bpin $port_layer [expr {$die_width - 80}] [expr {$center - 20}] $die_width [expr {$center + 20}]
    $far_bpin setPlacementStatus FIRM
    set edge overhead
  }
  switch $edge {
    overhead {}
    west {
      set box [list 0 [expr {$y1 + $jog}] [expr {$x2 - $x1}] [expr {$y2 + $jog}]]
    }
    east {
      set box [list [expr {$die_width - ($x2 - $x1)}] [expr {$y1 - $jog}] $die_width [expr {$y2 - $jog}]]
    }
    south {
      set box [list [expr {$x1 + $jog}] 0 [expr {$x2 + $jog}] [expr {$y2 - $y1}]]
    }
    north {
      set box [list [expr {$x1 - $jog}] [expr {$die_height - ($y2 - $y1)}] [expr {$x2 - $jog}] $die_height]
    }
  }
  odb::dbBox_create $bpin $port_layer {*}$box
  $bpin setPlacementStatus FIRM
}

# SUPPLY
# Each M8 strap of the top is met by a parent strap from the west and the
# east edge, and each M9 strap by one from the south and the north edge. The
# parent straps have the top's width and overlap its straps by their width,
# and each carries a parent supply port at the die edge.
foreach net_name {VDD VSS} {
  set net [odb::dbNet_create $block $net_name]
  $net setSpecial
  $net setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  [$top findITerm $net_name] connect $net
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set counts {M8 0 M9 0}
  foreach shape [dict get $supply_shapes $net_name] {
    lassign $shape layer x1 y1 x2 y2
    set tech_layer [$tech findLayer $layer]
    set x1 [expr {$x1 + $margin}]
    set x2 [expr {$x2 + $margin}]
    set y1 [expr {$y1 + $margin}]
    set y2 [expr {$y2 + $margin}]
    set width [expr {$layer eq "M8" ? $y2 - $y1 : $x2 - $x1}]
    if {$layer eq "M8"} {
      set straps [list [list 0 $y1 [expr {$x1 + $width}] $y2] [list [expr {$x2 - $width}] $y1 $die_width $y2]]
      set ports [list [list 0 $y1 $width $y2] [list [expr {$die_width - $width}] $y1 $die_width $y2]]
    } elseif {$layer eq "M9"} {
      set straps [list [list $x1 0 $x2 [expr {$y1 + $width}]] [list $x1 [expr {$y2 - $width}] $x2 $die_height]]
      set ports [list [list $x1 0 $x2 $width] [list $x1 [expr {$die_height - $width}] $x2 $die_height]]
    } else {
      fault "supply pin $net_name has a shape on $layer"
      continue
    }
    foreach strap $straps port $ports {
      odb::dbSBox_create $swire $tech_layer {*}$strap STRIPE
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tech_layer {*}$port
      $bpin setPlacementStatus FIRM
    }
    dict incr counts $layer
  }
  foreach layer {M8 M9} {
    if {[dict get $counts $layer] == 0} {
      fault "supply pin $net_name has no strap on $layer"
    }
    puts "SUPPLY $net_name $layer [dict get $counts $layer] straps met from both ends"
  }
}

# ROUTING
# The global router does not see the top's strap pins. A signal wire beside
# a strap of 1.6 um must keep 1.0 um from it, so no M8 or M9 wire fits
# between the VDD and VSS straps of a pair, and the capacity there is taken
# away. Without this, routes over the top were guided into those gaps and
# the violations did not converge.
set_thread_count $threads
set_routing_layers -signal M2-M9
set wide_spacing 1040
foreach net_name {VDD VSS} {
  foreach shape [dict get $supply_shapes $net_name] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer eq "M8"} {
      set region [list 0 [expr {$y1 + $margin - $wide_spacing}] $die_width [expr {$y2 + $margin + $wide_spacing}]]
    } else {
      set region [list [expr {$x1 + $margin - $wide_spacing}] 0 [expr {$x2 + $margin + $wide_spacing}] $die_height]
    }
    set_global_routing_region_adjustment [lmap value $region {microns $value}] -layer $layer -adjustment 1.0
  }
}
set guide_file [file join $work_dir access.guide]
set drc_file [file join $work_dir access_router.drc]
file delete -force $guide_file $drc_file
set routing_start [clock milliseconds]
global_route -guide_file $guide_file -verbose
detailed_route -output_drc $drc_file -drc_report_iter_step 1 -or_seed 1 -verbose 1
set routing_seconds [expr {([clock milliseconds] - $routing_start) / 1000.0}]
puts [format "ROUTING %.1f s" $routing_seconds]

set odb_file [file join $work_dir access_parent.odb]
write_db $odb_file
write_def [file join $work_dir access_parent.def]

# ROUTER DRC
# The router's last report, and a fresh check of the whole parent.
proc count_markers {path} {
  if {![file isfile $path]} {
    fault "the DRC report $path is missing"
    return -1
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    fault "the DRC report $path holds lines that were not read as markers"
    return -1
  }
  return $count
}
set router_markers [count_markers $drc_file]
set check_file [file join $work_dir access_check.drc]
file delete -force $check_file
drt::check_drc -output_file $check_file
set check_markers [count_markers $check_file]
puts "DRC router $router_markers check_drc $check_markers"
foreach path [list $drc_file $check_file] count [list $router_markers $check_markers] {
  if {$count > 0} {
    fault "$count DRC violations in $path"
  }
}

# ROUTED NETS
set unrouted 0
foreach name [dict keys $sample] {
  set net [[$top findITerm $name] getNet]
  if {[$net getWire] eq "NULL"} {
    fault "net [$net getName] has no routed wire"
    incr unrouted
  }
}
puts "UNROUTED $unrouted"
set antenna_file [file join $work_dir access_antenna.rpt]
set antenna_nets [check_antennas -report_file $antenna_file]
puts "ANTENNA $antenna_nets"
if {$antenna_nets != 0} {
  fault "$antenna_nets nets fail the antenna check"
}

puts [format "RUN %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
if {[llength $faults] > 0} {
  puts "ACCESS FAIL [llength $faults] faults"
  exit 1
}
puts "ACCESS ROUTED"
