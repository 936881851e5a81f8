# Synthetic metal-only patch: a spare buffer cut into one net, and a spare NAND and inverter cut into another
source [file join [file dirname [info script]] .. .. flow common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

read_cell_lefs
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# CANDIDATE NETS
# Plain signal nets between standard cells, away from clocks, ports, rules
# and the spares themselves.
proc plain_net {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} {
    return 0
  }
  if {[$net getNonDefaultRule] ne "NULL" || [string match -nocase *clk* [$net getName]]} {
    return 0
  }
  set count [$net getITermCount]
  if {$count < 2 || $count > 6} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      return 0
    }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return 0
    }
  }
  return 1
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found px py
  return [expr {abs($px - $x) + abs($py - $y)}]
}

# The functional input of a plain net nearest to a point, skipping the nets given
proc nearest_input {x y skip} {
  set best ""
  set best_distance 1e18
  set reach [expr {12 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) > $reach || abs($iy - $y) > $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      if {[$net getName] in $skip || ![plain_net $net]} {
        continue
      }
      set d [distance $iterm $x $y]
      if {$d < $best_distance} {
        set best $iterm
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no plain signal net within reach of [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  return $best
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$name is not a spare of the base"
  }
  return $inst
}

proc spare_input {inst_name pin} {
  set iterm [[spare $inst_name] findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match *_tie_net [$tie getName]]} {
    error "$inst_name/$pin is not on its tie net"
  }
  $iterm disconnect
  return $iterm
}

set changed {}

# BUFFER CUT INTO A NET
set buffer [spare spare_4_16_buf1]
lassign [$buffer getLocation] bx by
set load [nearest_input $bx $by {}]
set cut_net [$load getNet]
set buffered_net [odb::dbNet_create $block eco_buffered_net]
$load disconnect
$load connect $buffered_net
[spare_input spare_4_16_buf1 A] connect $cut_net
[$buffer findITerm Y] connect $buffered_net
lappend changed [$cut_net getName] [$buffered_net getName] spare_4_16_tie_net
puts "spare_4_16_buf1 cut into [$cut_net getName] ahead of [[$load getInst] getName]/[[$load getMTerm] getName]"

# NAND AND INVERTER CUT INTO A NET
# The NAND reads the net on both inputs, so the pair passes its value on.
set nand [spare spare_2_16_nand0]
set inverter [spare spare_2_16_inv0]
lassign [$nand getLocation] nx ny
set load [nearest_input $nx $ny $changed]
set pair_net [$load getNet]
set nand_net [odb::dbNet_create $block eco_nand_net]
set inverted_net [odb::dbNet_create $block eco_inverted_net]
$load disconnect
$load connect $inverted_net
[spare_input spare_2_16_nand0 A] connect $pair_net
[spare_input spare_2_16_nand0 B] connect $pair_net
[$nand findITerm Y] connect $nand_net
[spare_input spare_2_16_inv0 A] connect $nand_net
[$inverter findITerm Y] connect $inverted_net
lappend changed [$pair_net getName] [$nand_net getName] [$inverted_net getName] spare_2_16_tie_net
puts "spare_2_16_nand0 and spare_2_16_inv0 cut into [$pair_net getName] ahead of\
  [[$load getInst] getName]/[[$load getMTerm] getName]"

# OLD WIRES
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

write_def $::env(ECO_PATCH_DEF)
set channel [open $::env(ECO_CHANGED_NETS) w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "changed nets: [llength $changed]"

# PATCH RECORD
set channel [open $::env(ECO_USED_SPARES) w]
foreach {name use} {spare_4_16_buf1 eco_buffered_net spare_2_16_nand0 eco_nand_net spare_2_16_inv0 eco_inverted_net} {
  puts $channel [join [list $name [[[spare $name] getMaster] getName] $use] \t]
}
close $channel
