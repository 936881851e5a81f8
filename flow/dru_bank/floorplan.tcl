source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir dru_bank settings.tcl]

read_cell_lefs
read_slow_liberty [flavours_in_netlist $netlist_file]
read_verilog $netlist_file
link_design $design
read_constraints $sdc_file

# OUTLINE
# The core is sized from the netlist at the utilization target, counting
# every flop at the size of its scan flop, two end caps a row and the
# staggered taps, one per row every two tap distances. Its height is a whole
# number of row pairs and its width a whole number of 0.432 um steps (eight
# sites, nine M5 tracks), and the die keeps within the aspect ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area [cell_area_after_scan]
set macro_area [macro_area]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [master_area $tap_master]
set row_height 0.27
set width_step 0.432

# The core sits one row inside the south and north edges and four sites
# inside the west and east edges, so that no rail or strap touches the
# outline and the supply pins are the M6 straps alone.
set margin_y $row_height
set margin_x 0.216

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
set taps [expr {($core_height / $row_height) * (2 + $core_width / (2 * $tap_distance))}]
set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
set core_height [snap_nearest [expr {sqrt($core_area / $aspect_ratio)}] [expr {2 * $row_height}]]
set core_width [snap_nearest [expr {$core_area / $core_height}] $width_step]
while {$core_width + 2 * $margin_x > $aspect_ratio * ($core_height + 2 * $margin_y)} {
  set core_width [expr {$core_width - $width_step}]
}

set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMS
# Two columns against the north edge, away from the pins. Egress beat 0 reads
# SRAM 0 and 1 together and beat 1 reads SRAM 2 and 3, so 0 and 2 share the
# west column (eg_data[255:0]) and 1 and 3 the east one. The west column is
# mirrored so that every SRAM has its pin edge towards the logic between them.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "expected four SRAMs, found [llength $srams]"
}

set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set m4_pitch 0.048
set north_row_y [expr {floor(($height - $margin_y - $sram_height) / $m4_pitch) * $m4_pitch}]
set west_x $margin_x
set east_x [expr {$width - $margin_x - $sram_width}]
# The south SRAMs stand 22 M4 pitches below the north ones. Abutted, the
# north SRAMs' lowest pins were hemmed in by the south SRAMs' obstruction.
set south_row_y [expr {$north_row_y - $sram_height - 22 * $m4_pitch}]

place_macro -macro_name [lindex $srams 0] -location [list $west_x $north_row_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list $east_x $north_row_y] -orientation R0 -exact
place_macro -macro_name [lindex $srams 2] -location [list $west_x $south_row_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 3] -location [list $east_x $south_row_y] -orientation R0 -exact
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros $macro_orientations

# PINS
# Every pin is on the south edge, which faces the band at the top. The pins
# keep the order, layers and places of release 1.2.1, to which the top is
# routed: the pin placer's choice follows the netlist, and at 769 ps it moved
# all 910 signal pins, by up to 33.4 um. They are read from that release's pin
# order file.
set bank_pins {}
set channel [open [file join $flow_dir dru_bank $pin_file]]
foreach line [split [read $channel] \n] {
  if {[regexp {^south \d+ (\S+) \S+ (M\d) ([0-9.]+)$} $line -> name layer offset]} {
    dict set bank_pins $name [list $layer $offset]
  }
}
close $channel
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$bterm getName]
  }
}
if {[lsort [dict keys $bank_pins]] ne [lsort $signal_pins]} {
  error "$pin_file does not list exactly the signal pins of the netlist"
}
# The shapes are drawn by odb, because place_pin rounds a pin's depth to an
# even number of database units and the M3 pins are 37 deep.
set tech [ord::get_db_tech]
dict for {name place} $bank_pins {
  lassign $place layer offset
  lassign [dict get $pin_sizes $layer] pin_width pin_depth
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set centre [expr {round($offset * $dbu)}]
  set half_width [expr {round($pin_width * $dbu) / 2}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$centre - $half_width}] 0 [expr {$centre + $half_width}] \
    [expr {round($pin_depth * $dbu)}]
  $bpin setPlacementStatus PLACED
}

# REPORT
set channel [open [report_file floorplan outline.rpt] w]
puts $channel [format "die_um %.3f %.3f" $width $height]
puts $channel [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "tap_estimate %d" [expr {round($taps)}]]
foreach name $srams {
  set inst [$block findInst $name]
  puts $channel [format "macro %s %s %.3f %.3f" $name [$inst getOrient] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
}
close $channel

save_stage floorplan
