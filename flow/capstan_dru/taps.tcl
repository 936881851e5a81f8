source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

open_stage scan

# CHANNELS
# The channels between the banks carry wires only, so their rows go. A cell
# there, such as a repair buffer near the north pins, would pull its wires
# sideways over the banks, where no horizontal layer is free.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set block [ord::get_db_block]
set channel_west [[[$block findInst u_bank0] getBBox] xMax]
set channel_east [[[$block findInst u_bank1] getBBox] xMin]
set band_south [[[$block findInst u_bank2] getBBox] yMax]
set band_north [[[$block findInst u_bank0] getBBox] yMin]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $channel_west && [$box xMax] <= $channel_east
      && ([$box yMax] <= $band_south || [$box yMin] >= $band_north)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed channel rows"

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
report_utilization taps

save_stage taps
