# One spare group spoiled in each way the check looks for: xor0 removed, an unlisted inv2 added, buf1 resized,
# hold0 moved one site, inv0 left free to move, a NAND input off the tie net and reg0 clocked from the tie net
set block [ord::get_db_block]
set db [ord::get_db]
set tie_net [$block findNet spare_1_2_tie_net]
$tie_net setDoNotTouch 0
foreach role {xor0 buf1 hold0 nand0} {
  [$block findInst spare_1_2_$role] setDoNotTouch 0
}

odb::dbInst_destroy [$block findInst spare_1_2_xor0]
odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] spare_1_2_inv2
[$block findInst spare_1_2_buf1] swapMaster [$db findMaster BUFx3_ASAP7_75t_R]
set hold [$block findInst spare_1_2_hold0]
lassign [$hold getLocation] x y
$hold setPlacementStatus PLACED
$hold setLocation [expr {$x + 54}] $y
$hold setPlacementStatus FIRM
[$block findInst spare_1_2_inv0] setPlacementStatus PLACED

set input [[$block findInst spare_1_2_nand0] findITerm B]
$input disconnect
$input connect [odb::dbNet_create $block spare_1_2_open]
set clock_pin [[$block findInst spare_1_2_reg0] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $tie_net
