# Near-critical paths of a timing run

# Time the layout as the named script does
source $::env(PATHS_TIMING_SCRIPT)

# List every setup endpoint under the bound with its worst path
set slack_bound [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0.0}]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_bound] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "PATH setup %.3f %s %s" [get_property $path slack] $start $end]
}

# List every failing hold endpoint
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "PATH hold %.3f %s %s" [get_property $path slack] $start $end]
}
