# A fifth SRAM in the bank, as if the outline had been sized for four
set block [ord::get_db_block]
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_64x256] extra_sram]
set core [$block getCoreArea]
$sram setLocation [$core xMin] [$core yMin]
$sram setPlacementStatus PLACED
