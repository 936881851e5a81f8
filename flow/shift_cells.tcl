source [file join [file dirname [info script]] common flow.tcl]
source [file join $flow_dir common scan.tcl]
set design $::env(SHIFT_LEVEL)
set stage $::env(SHIFT_STAGE)
read_db [stage_file $stage odb]
set block [ord::get_db_block]

# REPEATERS ON SHIFT PATHS
# Every buffer, inverter or delay cell met on the way back from an SI pin to
# the flop or port that feeds it. Hold repair names its cells hold<N>.
set found {}
set shared 0
foreach inst [scan_flops] {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
      break
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} {
      break
    }
    if {![dict exists $found [$cell getName]]} {
      dict set found [$cell getName] [[$cell getMaster] getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"
            && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          incr shared
          break
        }
      }
    }
    set net [[lindex [input_iterms $cell] 0] getNet]
  }
}

set hold 0
set delay 0
dict for {name master} $found {
  incr hold [string match hold* $name]
  incr delay [string match HB* $master]
}
set hold_in_block 0
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  incr hold_in_block [string match hold* [$inst getName]]
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
}

set summary [format "scan_flops %d\nshift_repeaters %d\nshift_hold_cells %d\nshift_delay_cells %d\nshift_repeaters_shared %d\nhold_cells %d\ncells %d\ncell_area_um2 %.1f\n" \
  [llength [scan_flops]] [dict size $found] $hold $delay $shared $hold_in_block $cells $area]
set channel [open [report_file $stage shift_cells.rpt] w]
puts -nonewline $channel $summary
close $channel
puts "$design $stage"
puts -nonewline $summary
