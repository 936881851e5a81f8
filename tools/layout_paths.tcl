# The router's own path report splits each late path of a placed level into
# launch, logic, buffers and wire, against the best wire for its distance.
source [file join [file dirname [info script]] .. flow common flow.tcl]
set design $::env(PATHS_LEVEL)
source [file join $flow_dir $design settings.tcl]

open_stage detail
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_failing_paths -format tsv -slack_max 100 -max_count 200 \
  -file [report_file detail failing_paths.tsv]
