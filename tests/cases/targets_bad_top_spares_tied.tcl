# The last spare of the patch record tied again as the spare stage left it, with its output open
set block [ord::get_db_block]
if {![info exists ::env(TARGETS_SPARES_USED)] || $::env(TARGETS_SPARES_USED) eq ""} {
  error "this case needs the top's patch record"
}
set channel [open $::env(TARGETS_SPARES_USED)]
set name [lindex [split [lindex [split [string trim [read $channel]] \n] end] \t] 0]
close $channel
set spare [$block findInst $name]
if {$spare eq "NULL" || ![regexp {^(spare_\d+_\d+)_} $name -> group]} {
  error "$name of the patch record is not a spare of the database"
}
set tie_net [$block findNet ${group}_tie_net]

$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} {
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {[$iterm isInputSignal]} {
    $iterm connect $tie_net
  }
}
puts "$name tied to ${group}_tie_net again"
