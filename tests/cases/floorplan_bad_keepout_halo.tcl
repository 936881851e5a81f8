# A standard cell moved against the pin edge of an SRAM
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "R0"} {
    set sram [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$sram xMin] - 500}] [expr {[$sram yMin] + 10260}]
    break
  }
}
