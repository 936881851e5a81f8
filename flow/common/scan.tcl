# SCAN FLOPS

# The kit has no scan twin that a library swap could use, so each flop is
# rebuilt as SDFHx1 under its own name, with its D, CLK and QN nets, and its
# SE pin on the scan enable. Until the chains are stitched, SI takes the
# flop's own QN: an open SI would be an unconstrained endpoint.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "port $scan_enable drives nothing"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [string match SDFHx1_* [$master getName]]} {
      continue
    }
    if {![regexp {^DFFHQNx[123]_} [$master getName]]} {
      error "[$inst getName] is a [$master getName], which has no scan flop in its place"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "scan_qn_$swapped"]
    }
    set scan [scan_master $master]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    foreach pin {D CLK QN} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}

# Spare registers are left off the chains.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# CLOCK DOMAINS

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# The clock port behind a flop, traced back through clock gates, buffers and
# inverters.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set net [[lindex [input_iterms $cell] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The first stage of a synchronizer: a flop whose D is driven, through
# buffers and inverters at most, by a flop of another clock or by one of the
# asynchronous inputs.
proc first_stage {inst domains asynchronous_inputs} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *dbBTerm $driver]} {
      return [expr {[$driver getName] in $asynchronous_inputs}]
    }
    set cell [$driver getInst]
    if {[dict exists $domains [$cell getName]]} {
      return [expr {[dict get $domains [$cell getName]] ne [dict get $domains [$inst getName]]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
      return 0
    }
    set net [[lindex [input_iterms $cell] 0] getNet]
  }
  return 0
}

# STITCHING

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan port $port is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Frees a scan output from whatever the netlist tied it to. The buffers and
# tie cells that are left driving nothing go too.
proc free_output_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set driver [driver_of $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$driver ne "NULL" && ![string match *dbBTerm $driver]} {
      set cell [$driver getInst]
      if {![regexp {^(BUF|INV|TIE)} [[$cell getMaster] getName]]} {
        continue
      }
      foreach iterm [input_iterms $cell] {
        lappend nets [$iterm getNet]
      }
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $net
  }
}

# Orders one slab of flops as a U: north along its west half and back south
# along its east half, so that both ends of the chain lie at the south edge.
proc order_slab {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {([llength $placed] + 1) / 2}]
  set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Each SI takes the QN of the flop before, so every stage inverts. A chain of
# odd length ends in an inverter and one of even length in a buffer, so that
# the chain as a whole never inverts and the scan output never loads a
# functional net.
proc link_chain {chain bit} {
  set block [ord::get_db_block]
  set scan_in "scan_in\[$bit\]"
  set scan_out "scan_out\[$bit\]"
  [[lindex $chain 0] findITerm SI] connect [port_net $scan_in]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
    [[lindex $chain $i] findITerm SI] connect $previous
  }

  set last [lindex $chain end]
  regexp {_ASAP7_75t_(R|L|SL)$} [[$last getMaster] getName] -> flavour
  if {[llength $chain] % 2} {
    set master [[ord::get_db] findMaster INVx2_ASAP7_75t_$flavour]
  } else {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
  }
  free_output_port $scan_out
  set tail [odb::dbInst_create $block $master "scan_out_driver_$bit"]
  lassign [$last getLocation] x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED
  [$tail findITerm A] connect [[$last findITerm QN] getNet]
  [$tail findITerm Y] connect [port_net $scan_out]
}

proc stitch_scan_chains {chains max_length asynchronous_inputs report} {
  set domains {}
  foreach inst [scan_flops] {
    dict set domains [$inst getName] [clock_port $inst]
  }

  set channel [open $report w]
  foreach entry $chains {
    lassign $entry clock count first_bit
    set flops {}
    dict for {name port} $domains {
      if {$port eq $clock} {
        lappend flops [[ord::get_db_block] findInst $name]
      }
    }
    if {[llength $flops] == 0} {
      error "no scan flop is clocked by $clock"
    }
    # Too few scan ports for the flops is a fault of the netlist that the
    # floorplan check reports, so the chains are still stitched.
    set length [expr {([llength $flops] + $count - 1) / $count}]
    if {$length > $max_length} {
      puts "Warning: $count chains of $clock hold up to $length flops each, over $max_length"
    }

    set slabs {}
    foreach item [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]] {
      lappend slabs [lindex $item 0]
    }
    for {set k 0} {$k < $count} {incr k} {
      set begin [expr {$k * [llength $slabs] / $count}]
      set end [expr {($k + 1) * [llength $slabs] / $count - 1}]
      set chain [order_slab [lrange $slabs $begin $end]]

      # A chain must not end on the first stage of a synchronizer.
      for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $chain $i] $domains $asynchronous_inputs]} {
          break
        }
      }
      if {$i < 0} {
        error "chain $k of $clock holds synchronizer first stages only"
      }
      set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]

      set bit [expr {$first_bit + $k}]
      link_chain $chain $bit
      # A bit shifted in lands inverted in every second flop.
      puts $channel "chain $bit clock $clock length [llength $chain] scan_in\[$bit\] scan_out\[$bit\] not inverting"
      set position 0
      foreach inst $chain {
        puts $channel "  [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
        incr position
      }
    }
  }

  set unclocked {}
  dict for {name port} $domains {
    if {$port ni [lmap entry $chains {lindex $entry 0}]} {
      lappend unclocked $name
    }
  }
  close $channel
  if {[llength $unclocked] > 0} {
    error "[llength $unclocked] scan flops have no chain, such as [lindex $unclocked 0]"
  }
}

proc check_scan_enable {port max_fanout} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > $max_fanout} {
    error "$port drives $loads pins unbuffered"
  }
  puts "Scan enable port drives $loads pins"
}
