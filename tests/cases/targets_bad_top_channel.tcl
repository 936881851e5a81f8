# The east banks moved 4 um further east, which widens both channels to 14 um
set block [ord::get_db_block]
set step [expr {4 * [$block getDbUnitsPerMicron]}]
foreach name {u_bank1 u_bank3} {
  set bank [$block findInst $name]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + $step}] $y
}
