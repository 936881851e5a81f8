# One input of an unused spare moved off its group's tie net onto a net of the logic
set block [ord::get_db_block]
set spare [$block findInst spare_2_3_nand0]
set flop [$block findInst {u_commit.full_set_waits[11]$_DFFE_PP_}]
if {$spare eq "NULL" || $flop eq "NULL"} {
  error "spare_2_3_nand0 or u_commit.full_set_waits\[11\] is missing"
}

$spare setDoNotTouch 0
[$block findNet spare_2_3_tie_net] setDoNotTouch 0
set input [$spare findITerm B]
$input disconnect
$input connect [[$flop findITerm QN] getNet]
puts "spare_2_3_nand0/B now on [[$input getNet] getName]"
