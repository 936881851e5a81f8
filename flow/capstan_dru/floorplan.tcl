source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

read_cell_lefs
read_slow_liberty [flavours_in_netlist $netlist_file]
read_verilog $netlist_file
link_design $design
read_constraints $sdc_file

# OUTLINE
# Two banks and the channel between them set the width. The band between
# the bank pairs is as tall as a square die allows, and taller where the top's
# own cells and SRAMs would fill it past band_utilization or its wires need
# band_min_height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set bank_master [[ord::get_db] findMaster dru_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set width [expr {2 * $bank_width + $channel_width}]

set cell_area [cell_area_after_scan]
set band_macro_area [expr {[macro_area] - 4 * [master_area $bank_master]}]
set band_area [expr {$cell_area + $band_macro_area}]
set band_height [expr {max($width - 2 * $bank_height, $band_area / ($band_utilization * $width), $band_min_height)}]
set band_height [expr {ceil($band_height / (2 * $row_height)) * 2 * $row_height}]
set height [expr {2 * $bank_height + $band_height}]

# The core sits one row inside the south and north edges and four sites
# inside the west and east edges, so that no rail touches the outline. The
# banks are placed flush with the die corners, over that margin.
set margin_y $row_height
set margin_x 0.216
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# BANKS
# The north pair is placed R0 and the south pair MX, so that every bank's pin
# edge faces the band. place_macro keeps macros inside the core, so the banks
# are placed on the die corners through the database.
set east_x [expr {$width - $bank_width}]
set north_y [expr {$height - $bank_height}]
set bank_places [dict create \
  u_bank0 [list 0 $north_y] \
  u_bank1 [list $east_x $north_y] \
  u_bank2 [list 0 0] \
  u_bank3 [list $east_x 0]]
dict for {name place} $bank_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "dru_bank"} {
    error "bank instance $name is missing"
  }
  lassign $place x y
  $inst setOrient [dict get $bank_orientations $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# BAND SRAMS
# The two flow SRAMs face each other across the key compare in the west
# third of the band, lo mirrored with its pins east, hi with its pins west.
# The band's west end stays free for the ingress registers and the header
# store in front of them. The descriptor SRAM's few nets have hundreds of ps
# to spare, so it stands in the east third, where fewer nets cross the band
# than anywhere between the flow SRAMs and the egress pins. All three are
# centred between the bank pin edges.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set flow_lo [find_macro fakeram7_64x256 *flow_lo*]
set flow_hi [find_macro fakeram7_64x256 *flow_hi*]
set descriptor [find_macro fakeram7_256x32 *]

set m4_pitch 0.048
set band_middle [expr {$bank_height + $band_height / 2}]
set flow_master [[ord::get_db] findMaster fakeram7_64x256]
set flow_width [expr {[$flow_master getWidth] / double($dbu)}]
set flow_height [expr {[$flow_master getHeight] / double($dbu)}]
set flow_y [expr {floor(($band_middle - $flow_height / 2) / $m4_pitch) * $m4_pitch}]
set compare_gap 24.0
set flow_lo_x [expr {floor($flow_lo_fraction * $width / 0.054) * 0.054}]
set flow_hi_x [expr {$flow_lo_x + $flow_width + $compare_gap}]
place_macro -macro_name $flow_lo -location [list $flow_lo_x $flow_y] -orientation MY -exact
place_macro -macro_name $flow_hi -location [list $flow_hi_x $flow_y] -orientation R0 -exact

set descriptor_master [[ord::get_db] findMaster fakeram7_256x32]
set descriptor_height [expr {[$descriptor_master getHeight] / double($dbu)}]
set descriptor_y [expr {floor(($band_middle - $descriptor_height / 2) / $m4_pitch) * $m4_pitch}]
set descriptor_x [expr {floor($descriptor_fraction * $width / 0.054) * 0.054}]
place_macro -macro_name $descriptor -location [list $descriptor_x $descriptor_y] -orientation R0 -exact

foreach name [list $flow_lo $flow_hi $descriptor] {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros $macro_orientations

# SOUTH PINS
# Clocks, resets, the ring and test pins leave through the south channel.
# They alternate between M5 and M7 on tracks across the channel, clk at its
# centre.
set south {}
set north_dispatch {}
set north_return {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    in_* { lappend west $name }
    out_* { lappend east $name }
    disp_* { lappend north_dispatch $name }
    ret[0-3]_* { lappend north_return $name }
    clk { }
    default { lappend south $name }
  }
}
set south [lsort -dictionary $south]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle clk]

set tracks {M5 {0.012 0.048} M7 {0.016 0.064}}
set channel_start [expr {$bank_width + 1.0}]
set channel_end [expr {$bank_width + $channel_width - 1.0}]
set step [expr {($channel_end - $channel_start) / ([llength $south] - 1)}]
set used {}
for {set i 0} {$i < [llength $south]} {incr i} {
  set layer [lindex $south_pin_layers [expr {$i % 2}]]
  lassign [dict get $tracks $layer] offset pitch
  set track [expr {round(($channel_start + $i * $step - $offset) / $pitch)}]
  while {[dict exists $used $layer,$track] || [dict exists $used $layer,[expr {$track - 1}]]} {
    incr track
  }
  dict set used $layer,$track 1
  place_pin -pin_name [lindex $south $i] -layer $layer \
    -location [list [expr {$offset + $track * $pitch}] 0] -force_to_die_boundary
}

# NORTH PINS
# Dispatch pins lie above u_bank0 and return pins above u_bank1, both on M7,
# which the banks leave free. The edge pin placer keeps pins off stretches
# of the edge that a macro touches, so these are placed on M7 tracks here,
# spread evenly in name order and clear of the M7 supply straps.
proc north_tracks {start end} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset margin_x
  set pitch 0.064
  set clearance [expr {$m7_strap_width / 2 + 2 * $pitch}]
  set tracks {}
  for {set track [expr {int(ceil(($start - 0.016) / $pitch))}]} {0.016 + $track * $pitch <= $end} {incr track} {
    set x [expr {0.016 + $track * $pitch}]
    set phase [expr {fmod($x - $margin_x - $m7_strap_offset + $m7_strap_pitch, $m7_strap_pitch)}]
    set second [expr {$m7_strap_width + $m7_strap_spacing}]
    if {abs($phase) < $clearance || abs($phase - $m7_strap_pitch) < $clearance || abs($phase - $second) < $clearance} {
      continue
    }
    lappend tracks $x
  }
  return $tracks
}

proc place_north_pins {pins start end} {
  global height north_pin_layer
  set tracks [north_tracks $start $end]
  if {[llength $tracks] < [llength $pins]} {
    error "[llength $pins] pins need more than the [llength $tracks] free M7 tracks from $start to $end"
  }
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {$count > 1 ? round($i * ([llength $tracks] - 1) / double($count - 1)) : 0}]
    place_pin -pin_name [lindex $pins $i] -layer $north_pin_layer \
      -location [list [lindex $tracks $index] $height] -force_to_die_boundary
  }
}

# The router has no horizontal room in the die's corners, so the pins keep
# 5 um from the west and east edges.
place_north_pins [lsort -dictionary $north_dispatch] 5.0 [expr {$bank_width - 1.0}]
place_north_pins [lsort -dictionary $north_return] [expr {$bank_width + $channel_width + 1.0}] [expr {$width - 5.0}]

# SIDE PINS
# The ingress and egress pins keep the order, layers and places of release
# 1.1, to which the chip is routed. The pin placer had put them within the
# band, and its choice follows the netlist, which is synthesized again
# whenever the bank's timing view changes. They are read from that release's
# pin order file.
set side_pins {}
set channel [open [file join $flow_dir capstan_dru $side_pin_file]]
foreach line [split [read $channel] \n] {
  if {[regexp {^(west|east) \d+ (\S+) \S+ (M\d) ([0-9.]+)$} $line -> edge name layer offset]} {
    dict set side_pins $name [list $edge $layer $offset]
  }
}
close $channel
if {[lsort [dict keys $side_pins]] ne [lsort [concat $west $east]]} {
  error "$side_pin_file does not list exactly the west and east pins of the netlist"
}
dict for {name place} $side_pins {
  lassign $place edge layer offset
  if {($edge eq "west") != ($name in $west)} {
    error "$side_pin_file puts $name on the $edge edge"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$edge eq "west" ? 0 : $width}] $offset] \
    -pin_size [dict get $side_pin_sizes $layer] -force_to_die_boundary
}

# REPORT
set channel [open [report_file floorplan outline.rpt] w]
puts $channel [format "die_um %.3f %.3f" $width $height]
puts $channel [format "band_height_um %.3f" $band_height]
puts $channel [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $channel [format "band_macro_area_um2 %.1f" $band_macro_area]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $channel [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $channel

save_stage floorplan
