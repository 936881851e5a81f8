# CHAIN TRACING

# The SI pins and scan outputs that a net reaches, through any buffers,
# inverters or delay cells that repair put in between.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The flops of one chain from its scan input to its scan output.
proc trace_chain {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  set seen {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $bit branches or stops after [llength $flops] flops"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$bit\]"} {
        error "chain $bit ends at [$load getName]"
      }
      return $flops
    }
    set inst [$load getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "chain $bit meets [$inst getName] twice"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    incr count [$iterm isInputSignal]
  }
  return $count
}

# The net on the chain's first SI pin, the cell that takes the last QN
# towards the scan output, and the inverters behind that cell. All stay with
# the chain's ports when the flops between them are ordered again. The tail
# cell is the first one, going back from the port, whose input net has other
# loads or is the last QN, so that moving its input moves no functional
# load: repair may have put a buffer on the last QN that drives logic too.
proc chain_ends {bit flops} {
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set last_qn [[[lindex $flops end] findITerm QN] getNet]
  set net [[[ord::get_db_block] findBTerm "scan_out\[$bit\]"] getNet]
  set inversions 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {[load_count $net] != 1 || $driver eq "NULL" || [string match *dbBTerm $driver]
        || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set cell [$driver getInst]
    set input [[lindex [input_iterms $cell] 0] getNet]
    if {$input eq $last_qn || [load_count $input] != 1} {
      return [list $head $cell $inversions]
    }
    incr inversions [regexp {^(INV|CKINV)} [[$cell getMaster] getName]]
    set net $input
  }
  error "no cell of its own takes the last flop of chain $bit to scan_out\[$bit\]"
}

# Cells between a QN and an SI pin that drive nothing else.
proc shift_only_repeaters {flops} {
  set cells {}
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
        break
      }
      set cell [$driver getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]] || [llength [$net getBTerms]] > 0} {
        break
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
            && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set cell ""
        }
      }
      if {$cell eq ""} {
        break
      }
      lappend cells [$cell getName]
      set net [[lindex [input_iterms $cell] 0] getNet]
    }
  }
  return [lsort -unique $cells]
}

proc clock_leaf {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  if {[string match *dbBTerm $driver]} {
    return [$driver getName]
  }
  return [[$driver getInst] getName]
}

# ORDER

proc centroid {flops} {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Nearest neighbour first, from the point given.
proc order_by_place {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach inst $flops {
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set inst [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $inst
    lassign [$inst getLocation] x y
  }
  return $order
}

proc leaves_by_x {flops} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [clock_leaf $inst] $inst
  }
  set leaves {}
  dict for {leaf members} $groups {
    lassign [centroid $members] x y
    lappend leaves [list $leaf $x $y $members]
  }
  return [lsort -real -index 1 $leaves]
}

# Flops of one leaf stay together. The leaves, taken by the x of their
# centroids, are cut into as many slabs as chains, of about equal length. A
# cut falls between two leaves where one such gap lies within a tenth of a
# slab of the even share, and inside a leaf otherwise, which happens only
# with the few large leaves of a clock that has no tree yet. Each slab is
# walked as a U through the centroids of its leaves: north along its west
# half and south along its east half, so that both ends of a chain lie at
# the south edge, as the stitch left them.
proc order_by_clock_leaf {flops count} {
  set sequence {}
  set boundaries {}
  foreach entry [leaves_by_x $flops] {
    lappend sequence {*}[lindex $entry 3]
    lappend boundaries [llength $sequence]
  }
  set share [expr {double([llength $sequence]) / $count}]
  set cuts {0}
  for {set k 1} {$k < $count} {incr k} {
    set target [expr {$k * $share}]
    set nearest [lindex $boundaries 0]
    foreach boundary $boundaries {
      if {abs($boundary - $target) < abs($nearest - $target)} {
        set nearest $boundary
      }
    }
    set cut [expr {abs($nearest - $target) <= $share / 10 ? $nearest : round($target)}]
    lappend cuts [expr {max($cut, [lindex $cuts end] + 1)}]
  }
  lappend cuts [llength $sequence]

  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set slab [leaves_by_x [lrange $sequence [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]]
    set half [expr {([llength $slab] + 1) / 2}]
    set west [lsort -real -index 2 [lrange $slab 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $slab $half end]]
    set x [lindex $west 0 1]
    set y 0
    set chain {}
    foreach entry [concat $west $east] {
      set members [order_by_place [lindex $entry 3] $x $y]
      lappend chain {*}$members
      lassign [[lindex $members end] getLocation] x y
    }
    lappend chains $chain
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, so the last
# flop that is no such stage moves to the end.
proc move_synchronizer_from_end {chain domains asynchronous_inputs} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i] $domains $asynchronous_inputs]} {
      break
    }
  }
  if {$i < 0} {
    error "a chain holds synchronizer first stages only"
  }
  return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
}

# RESTITCH

# Each SI takes the QN of the flop before, as in the first stitch. The cell
# at the tail becomes an inverter or a buffer, whichever keeps the chain from
# inverting end to end, and moves to the new last flop.
proc relink_chain {chain head tail inversions} {
  [[lindex $chain 0] findITerm SI] connect $head
  for {set i 1} {$i < [llength $chain]} {incr i} {
    [[lindex $chain $i] findITerm SI] connect [[[lindex $chain [expr {$i - 1}]] findITerm QN] getNet]
  }

  # The cell at the port is dont_touch against the repairs, which also bars
  # this edit, so the mark is lifted for the edit alone.
  set last [lindex $chain end]
  set kept [$tail isDoNotTouch]
  $tail setDoNotTouch 0
  set name [[$tail getMaster] getName]
  set inverting [expr {([llength $chain] + $inversions) % 2}]
  if {[regexp {^(INV|CKINV)} $name] != $inverting} {
    regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour
    set kind [expr {$inverting ? "INVx2" : "BUFx2"}]
    $tail swapMaster [[ord::get_db] findMaster ${kind}_ASAP7_75t_$flavour]
  }
  [lindex [input_iterms $tail] 0] connect [[$last findITerm QN] getNet]
  lassign [$last getLocation] x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED
  $tail setDoNotTouch $kept
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Repeaters that served the old order only are left driving nothing.
proc remove_idle_repeaters {names} {
  set block [ord::get_db_block]
  set removed 0
  set pending $names
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[output_iterm $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    set input [[lindex [input_iterms $inst] 0] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set driver [driver_of $input]
    if {$driver ne "NULL" && ![string match *dbBTerm $driver]
        && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      lappend pending [[$driver getInst] getName]
    }
  }
  return $removed
}

proc same_leaf_links {chain} {
  set count 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[clock_leaf [lindex $chain $i]] eq [clock_leaf [lindex $chain [expr {$i - 1}]]]} {
      incr count
    }
  }
  return $count
}

# Every input pin but the scan flops' SI, with its net, leaving out the
# cells named.
proc functional_inputs {skip} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    set scan [string match SDFH* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ($scan && $pin eq "SI")} {
        continue
      }
      set net [$iterm getNet]
      dict set pins "[$inst getName]/$pin" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $pins
}

# Orders the chains of every clock again once the tree is built: flops of one
# clock leaf follow each other, and leaves follow each other by place. The
# chains keep their ports and their count, and the report takes the form of
# the stitch's. Only SI pins and the tail cells' inputs may move, and the
# stage stops if any other input pin is found on another net afterwards.
proc order_chains_by_clock_leaf {chains max_length asynchronous_inputs report} {
  set domains {}
  foreach inst [scan_flops] {
    dict set domains [$inst getName] [clock_port $inst]
  }

  # TRACE AND ORDER
  set plans {}
  set skip {}
  foreach entry $chains {
    lassign $entry clock count first_bit
    set flops {}
    set ends {}
    set links_before 0
    for {set k 0} {$k < $count} {incr k} {
      set bit [expr {$first_bit + $k}]
      set traced [trace_chain $bit]
      lappend flops {*}$traced
      lappend ends [chain_ends $bit $traced]
      incr links_before [same_leaf_links $traced]
      dict set skip [[lindex $ends end 1] getName] 1
    }
    foreach inst $flops {
      if {[dict get $domains [$inst getName]] ne $clock} {
        error "[$inst getName] of [dict get $domains [$inst getName]] is on a chain of $clock"
      }
    }
    set clocked [llength [lsearch -all -exact [dict values $domains] $clock]]
    if {$clocked != [llength $flops]} {
      error "$count chains of $clock hold [llength $flops] of its $clocked scan flops"
    }
    set idle [shift_only_repeaters $flops]
    foreach name $idle {
      dict set skip $name 1
    }
    set ordered {}
    foreach chain [order_by_clock_leaf $flops $count] {
      lappend ordered [move_synchronizer_from_end $chain $domains $asynchronous_inputs]
    }
    lappend plans [list $clock $first_bit $ordered $ends $idle $links_before [llength $flops]]
  }

  # RELINK
  set before [functional_inputs $skip]
  set removed {}
  foreach plan $plans {
    lassign $plan clock first_bit ordered ends idle
    foreach chain $ordered chain_end $ends {
      relink_chain $chain {*}$chain_end
    }
    lappend removed [remove_idle_repeaters $idle]
  }
  set after [functional_inputs $skip]
  dict for {pin net} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] ne $net} {
      error "ordering the chains moved $pin off net $net"
    }
  }

  # Every chain is traced again once all of them are linked, since a flop
  # that moved keeps its old successor until that chain is linked too.
  set channel [open $report w]
  foreach plan $plans count $removed {
    lassign $plan clock first_bit ordered ends idle links_before flops
    set links_after 0
    set bit $first_bit
    foreach chain $ordered {
      if {[trace_chain $bit] ne $chain} {
        error "chain $bit does not trace as it was linked"
      }
      if {[llength $chain] > $max_length} {
        puts "Warning: chain $bit of $clock holds [llength $chain] flops, over $max_length"
      }
      incr links_after [same_leaf_links $chain]
      puts $channel "chain $bit clock $clock length [llength $chain] scan_in\[$bit\] scan_out\[$bit\] not inverting"
      set position 0
      foreach inst $chain {
        puts $channel "  [$inst getName] [expr {$position % 2 ? "inverted" : "true"}]"
        incr position
      }
      incr bit
    }
    puts [format "Chains of %s: %d flops, links within one clock leaf %d of %d before and %d after, %d repeaters removed" \
      $clock $flops $links_before [expr {$flops - [llength $ordered]}] $links_after $count]
  }
  close $channel
}
