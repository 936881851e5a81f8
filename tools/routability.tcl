# The router's routability check on a placed stage of the top, without
# timing: crowded places in the form of a DRC report, the worst first.
source [file join [file dirname [info script]] .. flow common flow.tcl]
source [file join $flow_dir capstan_dru settings.tcl]
set stage $::env(ROUTABILITY_STAGE)

read_db [stage_file $stage odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set clean [check_routability -keep_to_tracks -report_file [report_file $stage routability.rpt]]
puts "Routability of $stage: [expr {$clean ? {clean} : {crowded}}]"
