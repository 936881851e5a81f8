# A buffer of a spare group put ahead of a scan input, as a patch would use it, and left out of the patch record
set block [ord::get_db_block]
set buffer [$block findInst spare_1_6_buf0]
set flop [$block findInst {u_commit.full_set_waits[11]$_DFFE_PP_}]
if {$buffer eq "NULL" || $flop eq "NULL"} {
  error "spare_1_6_buf0 or u_commit.full_set_waits\[11\] is missing"
}

# The spare stage marks its gates and tie nets dont_touch, which refuses a new connection
$buffer setDoNotTouch 0
[$block findNet spare_1_6_tie_net] setDoNotTouch 0
set scan_input [$flop findITerm SI]
set chain_net [$scan_input getNet]
set joined [odb::dbNet_create $block eco_case_unrecorded]
$scan_input disconnect
$scan_input connect $joined
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $chain_net
[$buffer findITerm Y] connect $joined
puts "spare_1_6_buf0 now drives the scan input of [$flop getName] from [$chain_net getName]"
