source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]

# BASE
# The released top of release 1.2, as its DEF was checked against the
# release record.
read_cell_lefs
read_def [file join $build_dir base $design.def]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A bad case may name the spare to take for a use of the patch.
set forced_spares [dict create]
if {[info exists ::env(PATCH_CASE)] && $::env(PATCH_CASE) ne ""} {
  source $::env(PATCH_CASE)
}

# The inverters of group 0_7 stand beside their neighbours' tied inputs, and
# a net leaving either output met the tie net's end of line on M2 in every
# route of the held session on M2 to M4. They are left unused.
set avoided_spares {spare_0_7_inv0 spare_0_7_inv1}

set changed_nets [dict create]
set used_spares {}
set reach_lines {}

# BASE NETS
# Each net that the patch joins is named as the released netlist names it and
# checked by its driver, so that a different base stops the patch here.
proc base_net {name driver master_pattern} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "base net $name is missing"
  }
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [$iterm getInst]
    }
  }
  if {$found eq "" || [$found getName] ne $driver || ![string match $master_pattern [[$found getMaster] getName]]} {
    error "base net $name is not driven by $driver ($master_pattern)"
  }
  return $net
}

# Follows buffers and inverters back from a net to the register that drives
# it, and returns the register's name, with a leading ! where the net
# carries its inverse. The scan flop's only output is inverted.
proc true_register {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {$inversions % 2 == 1 ? "" : "!"}][string map {\\[ [ \\] ]} [$inst getName]]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc register_pin_net {register pin} {
  set inst [[ord::get_db_block] findInst $register]
  if {$inst eq "NULL"} {
    error "base register $register is missing"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "base register $register has no net on $pin"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Manhattan distance in um from a spare to the nearest cell or port of a net
proc distance_to_net {spare net} {
  global dbu
  lassign [center $spare] x y
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $spare} {
      continue
    }
    lassign [center $inst] px py
    set d [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found px py
    if {$found} {
      set d [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
  }
  return $best
}

# SPARES
# A spare is free while its inputs are on its group's tie net and its output
# is open.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc distance_to_inst {spare inst} {
  global dbu
  lassign [center $spare] x y
  lassign [center $inst] px py
  return [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
}

# Takes the free spare of a role nearest to the base nets it joins and to
# the patch cells it is wired to. Every joined base net must have a cell or
# port within the reach of the spare, so that no patch wire to the released
# logic is longer than the reach that the specification derives.
proc take_spare {use role master nets {anchors {}}} {
  global spare_reach forced_spares used_spares reach_lines
  set block [ord::get_db_block]
  if {[dict exists $forced_spares $use]} {
    set candidates [list [$block findInst [dict get $forced_spares $use]]]
  } else {
    set candidates {}
    foreach inst [$block getInsts] {
      if {[regexp "^spare_\\d+_\\d+_$role\$" [$inst getName]]} {
        lappend candidates $inst
      }
    }
  }
  set best ""
  foreach inst $candidates {
    if {$inst eq "NULL" || ![spare_is_free $inst] || [lsearch -index 0 $used_spares [$inst getName]] >= 0
        || [$inst getName] in $::avoided_spares} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {![string match ${master}_ASAP7_75t_* $master_name]} {
      error "spare [$inst getName] is a $master_name, where $use needs a $master cell"
    }
    set reach 0.0
    foreach net $nets {
      set d [distance_to_net $inst $net]
      if {$d ne "" && $d > $reach} {
        set reach $d
      }
    }
    set score $reach
    foreach anchor $anchors {
      set score [expr {max($score, [distance_to_inst $inst $anchor])}]
    }
    if {$best eq "" || $score < $best_score} {
      set best $inst
      set best_score $score
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    error "no free $master spare for $use"
  }
  if {$best_reach > $spare_reach} {
    error [format "spare %s lies %.2f um from a net that %s joins, beyond the reach of %.1f um" \
      [$best getName] $best_reach $use $spare_reach]
  }
  lappend used_spares [list [$best getName] [[$best getMaster] getName] $use]
  lappend reach_lines [format "%-24s %-22s %6.2f um" $use [$best getName] $best_reach]
  return $best
}

# Moves a pin onto a net. The nets it leaves and joins are routed again.
proc join_pin {inst pin net} {
  global changed_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets [$net getName] 1
}

proc new_net {name} {
  global changed_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set changed_nets $name 1
  return $net
}

proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "base instance $name is missing"
  }
  return $inst
}

# FULL SET WAITS COUNTS HEADERS
# meet is ~read_phase & cmp_valid & cm_full, which enables the count. The
# mark register gates it and holds until the header commits:
#   count enable = meet & ~counted
#   counted next = ~(counted_n & ~meet | (reset | commit_fire))
# Each base net is taken where its released wires stay on M1 to M4, so that
# the nets routed again remake no mask above M4.
set meet [base_net _35904_ _65340_ AND3x1_*]
set count_enable_gate [base_inst remap15509]
set reset [base_net net8238 rebuffer8238 BUFx2_*]
set commit_fire [base_net net8844 remap14365 AND2x2_*]
set meet_inputs {}
foreach pin {A B C} {
  lappend meet_inputs [true_register [[[base_inst _65340_] findITerm $pin] getNet]]
}
if {[lsort $meet_inputs] ne [lsort {u_commit.cmp_valid$_DFFE_PP_ u_flow_table.cm_full$_DFFE_PP_ !u_commit.read_phase$_DFF_P_}]} {
  error "base net _35904_ is not the full set condition: it reads $meet_inputs"
}
if {[true_register $reset] ne {!u_reset.rst_top_n$_DFF_P_}} {
  error "base net net8238 is not the top's synchronized reset, active high"
}
if {[[$count_enable_gate findITerm A] getNet] ne $meet && [[$count_enable_gate findITerm B] getNet] ne $meet} {
  error "remap15509 does not read the full set condition"
}
if {[llength [$commit_fire getITerms]] != 2 || [[[base_inst _52160_] findITerm A] getNet] ne $commit_fire} {
  error "base net net8844 does not reach the inverter _52160_ of commit_fire alone"
}

set counted [take_spare counted_register reg\[01\] SDFHx1 [list $meet $reset $commit_fire]]
set count_and [take_spare count_enable and0 AND2x2 [list $meet] [list $counted]]
set meet_inv [take_spare meet_inverted inv0 INVx1 [list $meet] [list $counted]]
set clear_or [take_spare reset_or_commit or0 OR2x2 [list $reset $commit_fire] [list $counted]]
set counted_aoi [take_spare counted_next aoi0 AOI22x1 {} [list $counted $meet_inv $clear_or]]

set counted_n [new_net eco_full_set_counted_n]
set count_enable [new_net eco_full_set_count_enable]
set meet_n [new_net eco_full_set_meet_n]
set clear [new_net eco_full_set_clear]
set counted_next [new_net eco_full_set_counted_next]

join_pin $counted QN $counted_n
join_pin $counted D $counted_next

join_pin $count_and A $meet
join_pin $count_and B $counted_n
join_pin $count_and Y $count_enable
foreach pin {A B} {
  if {[[$count_enable_gate findITerm $pin] getNet] eq $meet} {
    join_pin $count_enable_gate $pin $count_enable
  }
}

join_pin $meet_inv A $meet
join_pin $meet_inv Y $meet_n

join_pin $clear_or A $reset
join_pin $clear_or B $commit_fire
join_pin $clear_or Y $clear

join_pin $counted_aoi A1 $counted_n
join_pin $counted_aoi A2 $meet_n
join_pin $counted_aoi B1 $clear
join_pin $counted_aoi B2 $clear
join_pin $counted_aoi Y $counted_next

# SCAN JOIN
# The mark register joins the clk chain of the nearest functional register
# whose output feeds the next register's scan input, between the two. An
# inverter after it keeps the chain's end-to-end polarity, since the scan
# flop has only an inverted output, and adds delay to the shift path's hold.
proc nearest_chain_link {spare} {
  lassign [center $spare] x y
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match clknet_leaf_*_clk [$clock getName]]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set next ""
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      continue
    }
    lassign [center $inst] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best [list $inst $next]
      set best_distance $d
    }
  }
  return $best
}

lassign [nearest_chain_link $counted] chain_previous chain_next
set scan_inv [take_spare scan_polarity inv1 INVx3 [list [[$chain_next findITerm SI] getNet]] [list $counted]]
set scan_join [new_net eco_full_set_counted_scan]
join_pin $counted SI [[$chain_previous findITerm QN] getNet]
join_pin $counted SE [[$chain_previous findITerm SE] getNet]
join_pin $scan_inv A $counted_n
join_pin $scan_inv Y $scan_join
join_pin $chain_next SI $scan_join
puts "Scan join: [$chain_previous getName] -> [$counted getName] -> [$scan_inv getName] -> [$chain_next getName]"

# REVISION READS 0x0121
# The next word of ring_out_data bits 8, 5 and 0 is the inverse of an AND4
# of OA222 terms; the patch gates the AND4's first term with ~revision_read,
# which ORs revision_read into the word. The nets on both sides of the AND4
# stretch to the register on M4 and M5, while the OA222 beside it meets the
# AND4 on M3 at most.
#   low_nibble_one = (~a3 & ~a2) & (~a1 & a0)
#   revision_read  = ~((~low_nibble_one | ~upper_nibble_zero) | ~(read_data & ring_reset_n))
# An AOI22 with its pairs joined serves as a NOR2, and an OAI22 so as a NAND2.
set address_n {}
foreach bit {0 1 2 3} {
  lappend address_n [register_pin_net "u_ring.target_addr\[$bit\]\$_DFFE_PP_" QN]
}
set address_1 [base_net _27928_ _57406_ INVx1_*]
set upper_nonzero [base_net _27912_ _57390_ OR4x1_*]
set read_data [base_net _27905_ _57383_ INVx1_*]
set ring_reset_n [base_net net11363 rebuffer11363 BUFx3_*]
if {[true_register $ring_reset_n] ne {u_reset.ring_rst_top_n$_DFF_P_}} {
  error "base net net11363 is not the top's synchronized ring reset"
}
if {[true_register [lindex $address_n 0]] ne {!u_ring.target_addr[0]$_DFFE_PP_}
    || [true_register $address_1] ne {u_ring.target_addr[1]$_DFFE_PP_}} {
  error "the address nets are not target_addr's"
}

set high_pair_and [take_spare address_bits_3_2_zero and0 AND2x2 [list [lindex $address_n 3] [lindex $address_n 2]]]
set low_pair_nor [take_spare address_bits_1_0_one nor0 NOR2x1 [list $address_1 [lindex $address_n 0]] \
  [list $high_pair_and]]
set nibble_nand [take_spare low_nibble_not_one nand0 NAND2x1 {} [list $high_pair_and $low_pair_nor]]
set address_or [take_spare address_not_one or0 OR2x2 [list $upper_nonzero] [list $nibble_nand]]
set read_nand [take_spare read_not_allowed nand0 NAND2x1 [list $read_data $ring_reset_n]]
set read_aoi [take_spare revision_read aoi0 AOI22x1 {} [list $address_or $read_nand]]
set read_inv [take_spare revision_read_inverted inv1 INVx3 {} [list $read_aoi]]

set high_pair [new_net eco_revision_bits_3_2_zero]
set low_pair [new_net eco_revision_bits_1_0_one]
set nibble_n [new_net eco_revision_low_nibble_not_one]
set address_n_one [new_net eco_revision_address_not_one]
set read_n [new_net eco_revision_read_not_allowed]
set revision_read [new_net eco_revision_read]
set revision_read_n [new_net eco_revision_read_n]

join_pin $high_pair_and A [lindex $address_n 3]
join_pin $high_pair_and B [lindex $address_n 2]
join_pin $high_pair_and Y $high_pair
join_pin $low_pair_nor A $address_1
join_pin $low_pair_nor B [lindex $address_n 0]
join_pin $low_pair_nor Y $low_pair
join_pin $nibble_nand A $high_pair
join_pin $nibble_nand B $low_pair
join_pin $nibble_nand Y $nibble_n
join_pin $address_or A $nibble_n
join_pin $address_or B $upper_nonzero
join_pin $address_or Y $address_n_one
join_pin $read_nand A $read_data
join_pin $read_nand B $ring_reset_n
join_pin $read_nand Y $read_n
join_pin $read_aoi A1 $address_n_one
join_pin $read_aoi A2 $address_n_one
join_pin $read_aoi B1 $read_n
join_pin $read_aoi B2 $read_n
join_pin $read_aoi Y $revision_read
join_pin $read_inv A $revision_read
join_pin $read_inv Y $revision_read_n

# A bit's AND2 is the nearest free AND2 within reach, or else an OAI22 as a
# NAND2 with a free inverter of its group.
foreach {bit and4} {0 _57434_ 5 _57469_ 8 _57490_} {
  set register [base_inst "u_ring.ring_out_data\[$bit\]\$_SDFF_PP0_"]
  set word [[$register findITerm D] getNet]
  set gate [base_inst $and4]
  set found 0
  foreach iterm [$word getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] findITerm A] getNet] eq [[$gate findITerm Y] getNet]} {
      set found 1
    }
  }
  if {!$found} {
    error "ring_out_data\[$bit\] is not driven by the inverse of $and4"
  }
  set term [[$gate findITerm A] getNet]
  set gated [new_net eco_revision_term_$bit]
  if {[catch {take_spare revision_bit_$bit and0 AND2x2 [list $term]} term_and]} {
    set term_nand [take_spare revision_bit_$bit oai0 OAI22x1 [list $term]]
    set term_inv [take_spare revision_bit_${bit}_inverted inv\[01\] INVx* {} [list $term_nand]]
    set term_n [new_net eco_revision_term_${bit}_n]
    join_pin $term_nand A1 $term
    join_pin $term_nand A2 $term
    join_pin $term_nand B1 $revision_read_n
    join_pin $term_nand B2 $revision_read_n
    join_pin $term_nand Y $term_n
    join_pin $term_inv A $term_n
    join_pin $term_inv Y $gated
  } else {
    join_pin $term_and A $term
    join_pin $term_and B $revision_read_n
    join_pin $term_and Y $gated
  }
  join_pin $gate A $gated
}

# CHECKS
# Wires of every changed net are taken away; the routing stage routes them
# again and leaves every other net as released.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] ni {PLACED FIRM FIXED LOCKED}} {
      error "net $name reaches the unplaced cell [[$iterm getInst] getName]"
    }
  }
}

# RECORD
file mkdir [file join $build_dir patch]
set channel [open [file join $build_dir patch used_spares.txt] w]
foreach used $used_spares {
  puts $channel [join $used "\t"]
}
close $channel
set channel [open [file join $build_dir patch changed_nets.txt] w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $channel $name
}
close $channel
puts "Spares used: [llength $used_spares]"
puts "Nets changed: [dict size $changed_nets]"
puts "Reach of each spare to the nets it joins, at most $spare_reach um:"
puts [join $reach_lines "\n"]

save_stage patch
