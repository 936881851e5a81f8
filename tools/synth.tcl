set level [lindex $argv 0]
set out [file normalize [lindex $argv 1]]
set overrides [lindex $argv 2]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out $out/reports

# LIBRARIES
# Slow corner for every threshold flavour. The regular flavour comes first, so its ps and fF set the units.
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
set macros {fakeram7_64x256}
if {$level eq "capstan_dru"} {
    lappend macros fakeram7_256x32
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# The top reads the placed bank's slow view once it exists, and times it as a black box before that.
set bank_lib $root/build/dru_bank/views/dru_bank_slow.lib
set bank_lef $root/build/dru_bank/views/dru_bank.lef
if {$level eq "capstan_dru" && [file exists $bank_lib]} {
    read_liberty $bank_lib
    read_lef $bank_lef
}

# CELLS
# Flops stay mappable to the scan flop's twins (DFFHQNx1 to x3). DFFHQx4, the falling-edge and the
# set-reset flops have no scan twin, and scan flops and latches come only from later steps. The smallest
# cells are barred as in the layout platform, to ease routing.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# DESIGN
# Sign-off compares registers by name, so every register of the text stays and stores its true value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set package $root/rtl/dru_pkg.sv
set library_dirs {}
if {$overrides ne ""} {
    set overrides [file normalize $overrides]
    if {[file exists $overrides/dru_pkg.sv]} {
        set package $overrides/dru_pkg.sv
    }
    lappend library_dirs -library_dir $overrides
}
lappend library_dirs -library_dir $root/rtl

set boxes {}
if {$level eq "capstan_dru"} {
    set boxes {-blackbox dru_bank}
}

# Each bank pair's egress merge stays an OR of its own, so that the floorplan can place its cells between the pair's
# pin edges. The netlist is still written flat, with the merge's cells named under its instance.
set flat_options {}
if {$level eq "capstan_dru"} {
    set_keep_hierarchy -in_place dru_egress_pair
    set flat_options {-flat -paths}
}
read_rtl -top $level {*}$boxes {*}$library_dirs $package $root/rtl/$level.sv

set_thread_count 6

# CONSTRAINTS
# Synthesis trades period against area, with the core period as the least worth reaching. At the given clock
# alone the top came out late, because one late path relaxes the whole clock. The free period has to be set
# before the constraints are read, so the period is taken from their text.
set sdc $root/constraints/${level}_func.sdc
set file [open $sdc]
if {![regexp {create_clock -name clk -period (\S+)} [read $file] -> period]} {
    error "no period of clk in $sdc"
}
close $file
set_free_period -least $period

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival. A zero latency keeps synthesis from adding the
# clock tree's depth to input paths and taking it from output paths.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -tradeoff 3 -stages $out/stages

# NETLIST
write_netlist {*}$flat_options $out/$level.v
write_register_record $out/reports/registers.tsv

# REPORTS
report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -format end > $out/reports/worst_ends.txt
report_checks -path_count 5 > $out/reports/worst_paths.txt
report_cell_usage -flat > $out/reports/cell_usage.txt
report_self_check > $out/reports/self_check.txt

# Cell counts by kind and threshold flavour, one name and value a line.
set counts [dict create cells 0 buffers 0 inverters 0 flops 0 clock_gates 0 macros 0 ties 0 rvt 0 lvt 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts cells
    # The bank has no area while it is a black box.
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {$cell_area eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        continue
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match DFF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[string match TIE* $name]} {
        dict incr counts ties
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr counts lvt
    } elseif {[string match *_ASAP7_75t_R $name]} {
        dict incr counts rvt
    }
}
dict set counts area [format %.1f $area]
dict set counts ideal_wns [format %.1f [worst_slack -max]]
dict set counts ideal_tns [format %.1f [total_negative_slack -max]]
set report [open $out/reports/counts.txt w]
dict for {key value} $counts {
    puts $report "$key $value"
}
close $report
puts "[dict get $counts cells] cells, [dict get $counts buffers] buffers, [dict get $counts flops] flops, [dict get $counts slvt] SLVT, area [dict get $counts area]"
