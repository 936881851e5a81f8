# The north banks moved 50 um south, which leaves a band of 49.9 um
set block [ord::get_db_block]
set step [expr {50 * [$block getDbUnitsPerMicron]}]
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dru_bank" && [[$inst getBBox] yMin] > $middle} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - $step}]
  }
}
