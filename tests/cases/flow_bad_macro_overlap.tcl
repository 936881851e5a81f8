source flow/common/flow.tcl
source flow/dru_bank/settings.tcl
open_stage place

# The east column's north SRAM dropped onto its south neighbour
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "R0"} {
    lappend srams $inst
  }
}
set north [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $srams] 0]
$north setPlacementStatus PLACED
lassign [$north getLocation] x y
$north setLocation $x [expr {$y - 20000}]
$north setPlacementStatus FIRM
check_macros $macro_orientations
