source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]

# The database and parasitics to time, the base's or the patched top's, in
# the mode of the constraints given, at the slow and fast corners.
set db $::env(PATCH_TIMING_DB)
set spef $::env(PATCH_TIMING_SPEF)
set out $::env(PATCH_TIMING_OUT)

set sram_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set macro_views [dict create]
foreach corner {slow fast} {
  dict set macro_views $corner [concat $sram_libs [file join $bank_dir views dru_bank_$corner.lib]]
}
read_db $db
apply_tool_settings
read_corner_liberty {slow fast} $macro_views
set ::clock_tree_built 1
set ::test_controls_free 0
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]

# PATCH POINTS
# Each point is a pin at the end of a patch path and the base pin where the
# path leaves the released logic, both found from nets: the end is the load
# of the first net that is a base cell, the start the driver of the second.
# Without the patch (the base) the same pins give the released path. The
# patch's delay is the difference of their latest arrivals, which the slow
# corner gives; setup and hold slack are the worst of both corners.
set points {
  count_enable       eco_full_set_count_enable  _35904_
  counted_next       eco_full_set_counted_next  net8844
  revision_term_0    eco_revision_term_0        _27921_
  revision_term_5    eco_revision_term_5        _27986_
  revision_term_8    eco_revision_term_8        _28007_
  scan_join_in       @counted_register/SI       _04634_
  scan_join_out      eco_full_set_counted_scan  eco_full_set_counted_n
}
set base_ends {
  count_enable       _35904_
  revision_term_0    _27921_
  revision_term_5    _27986_
  revision_term_8    _28007_
}

proc driver_pin {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc end_pin {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return ""
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  # A base cell's pin, where the net reaches one
  foreach pin $ends {
    if {![string match spare_* $pin]} {
      return $pin
    }
  }
  return [lindex $ends 0]
}

proc latest {pin property_base} {
  set pins [get_pins -quiet $pin]
  if {[llength $pins] == 0} {
    return ""
  }
  set best ""
  foreach edge {rise fall} {
    set value [get_property $pins ${property_base}_$edge]
    if {$value ne "" && ![string match *INF* $value] && ($best eq "" || $value > $best)} {
      set best $value
    }
  }
  return $best
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return "-"
  }
  return [format "%.1f" $value]
}

set channel [open $out w]
puts $channel [format "%-16s %-34s %-30s %8s %8s %8s %8s %8s" point end start end_ps start_ps patch_ps setup hold]
# An end written @USE/PIN is a pin of the spare that the patch record gives
# for that use.
set uses [dict create]
if {[file exists $::env(PATCH_TIMING_USED)]} {
  set record [open $::env(PATCH_TIMING_USED)]
  foreach line [split [read $record] \n] {
    lassign [split $line \t] name master use
    if {$use ne ""} {
      dict set uses $use $name
    }
  }
  close $record
}

foreach {point end_net start_net} $points {
  if {[string match @* $end_net]} {
    lassign [split [string range $end_net 1 end] /] use pin
    if {![dict exists $uses $use] || [$block findInst [dict get $uses $use]] eq "NULL"} {
      continue
    }
    set end [dict get $uses $use]/$pin
  } elseif {[$block findNet $end_net] eq "NULL"} {
    if {![dict exists $base_ends $point]} {
      continue
    }
    set end [end_pin [dict get $base_ends $point]]
  } else {
    set end [end_pin $end_net]
  }
  set start [driver_pin $start_net]
  set arrival [latest $end arrival_max]
  set start_arrival [latest $start arrival_max]
  set patch ""
  if {$arrival ne "" && $start_arrival ne ""} {
    set patch [expr {$arrival - $start_arrival}]
  }
  set pins [get_pins -quiet $end]
  set setup ""
  set hold ""
  if {[llength $pins] > 0} {
    set setup [get_property $pins slack_max]
    set hold [get_property $pins slack_min]
  }
  puts $channel [format "%-16s %-34s %-30s %8s %8s %8s %8s %8s" $point $end $start [figure $arrival] \
    [figure $start_arrival] [figure $patch] [figure $setup] [figure $hold]]
}
# LOADED BASE NETS
# Each base net that the patch joins drives more wire and pins, which the
# released paths through its driver pay for. The worst slacks through the
# driver, here and in the base's run, give that cost.
puts $channel ""
puts $channel [format "%-16s %-34s %8s %8s %8s" net driver arrival setup hold]
foreach net_name {_35904_ net8844 net8238 net11363 net975 _04634_ _27905_ _27912_ _27928_ _17054_ _17056_ _17057_
    _27921_ _27986_ _28007_} {
  set pin [driver_pin $net_name]
  set pins [get_pins -quiet $pin]
  if {[llength $pins] == 0} {
    continue
  }
  puts $channel [format "%-16s %-34s %8s %8s %8s" $net_name $pin [figure [latest $pin arrival_max]] \
    [figure [get_property $pins slack_max]] [figure [get_property $pins slack_min]]]
}
close $channel
puts "Patch timing in $out"
