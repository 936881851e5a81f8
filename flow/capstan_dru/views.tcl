source [file join [file dirname [info script]] .. common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
source [file join $flow_dir finish.tcl]

# One corner a session, with the SRAMs and the banks by their views at
# that corner. The arcs must not count the driving cell that the
# constraints put on the clock port.
set corner $::env(VIEW_CORNER)
set ::skip_driving_cells 1
set ::keep_test_control_setup 1
set sram_libs [list $platform_dir/lib/NLDM/fakeram7_64x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]
set bank_view [file join $bank_dir views dru_bank_$corner.lib]
open_finish_stage final [list $corner] [dict create $corner [concat $sram_libs $bank_view]]
read_spef [stage_file final spef]

# TIMING VIEW
set view_dir [file join $build_dir views]
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner [file join $view_dir ${design}_$corner.lib]

if {$corner eq "slow"} {
  # ABSTRACT
  # Layers up to M7 are blocked over the whole die. M8 and M9 carry the
  # supply straps alone, so the straps of both layers become the supply pins
  # and the rest of those layers stays free for the chip.
  set block [ord::get_db_block]
  set free_layers {M8 M9}
  set full_abstract [file join $view_dir $design.full.lef]
  write_abstract_lef -bloat_occupied_layers $full_abstract

  set strap_rects {}
  foreach net_name {VDD VSS} {
    set lines {}
    foreach layer $free_layers {
      lappend lines "      LAYER $layer ;"
      set count 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
            continue
          }
          lappend lines [format "        RECT  %s %s %s %s ;" [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
          incr count
        }
      }
      if {$count == 0} {
        error "$net_name has no strap on $layer"
      }
      puts "$net_name: $count straps on $layer"
    }
    dict set strap_rects $net_name $lines
  }

  set channel [open $full_abstract]
  set text [read $channel]
  close $channel
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set output {}
  set pin ""
  set in_port 0
  set in_obs 0
  set skip_layer 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set in_port 0
    } elseif {[regexp {^  END (\S+)$} $line]} {
      set pin ""
    } elseif {$line eq "  OBS"} {
      set in_obs 1
    } elseif {$in_obs && $line eq "  END"} {
      set in_obs 0
      set skip_layer 0
    }

    # Supply pins: the M9 pin shapes give way to the straps of both layers.
    if {[dict exists $strap_rects $pin]} {
      if {$line eq "    PORT"} {
        set in_port 1
        lappend output $line {*}[dict get $strap_rects $pin]
        continue
      }
      if {$in_port && $line ne "    END"} {
        continue
      }
      set in_port 0
    }
    if {$pin in $clock_ports && $line eq "    USE SIGNAL ;"} {
      set line "    USE CLOCK ;"
    }
    if {$in_obs && [regexp {^    LAYER (\S+) ;$} $line -> layer]} {
      set skip_layer [expr {$layer in $free_layers}]
    }
    if {$in_obs && $skip_layer} {
      continue
    }
    lappend output $line
  }

  # The edit must have found both supply pins and left no blockage on the
  # strap layers.
  set abstract [join $output \n]
  foreach net_name {VDD VSS} {
    if {![regexp "\n  PIN $net_name\n.*?\n      LAYER M8 ;\n.*?\n  END $net_name\n" $abstract]} {
      error "the abstract has no M8 straps in pin $net_name"
    }
  }
  if {[regexp -lineanchor {^  OBS$} $abstract] == 0} {
    error "the abstract has no obstructions"
  }
  set obstructions [string range $abstract [string first "\n  OBS\n" $abstract] end]
  foreach layer $free_layers {
    if {[string first "LAYER $layer ;" $obstructions] >= 0} {
      error "the abstract still blocks $layer"
    }
  }
  set channel [open [file join $view_dir $design.lef] w]
  puts $channel $abstract
  close $channel
  file delete $full_abstract
}
