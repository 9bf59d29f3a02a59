# Knysna-RP hold check at the fast corner

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]
set mode $::env(CHECK_MODE)
set margin $::env(CHECK_HOLD_MARGIN)
if {$corners ne "fast"} {
  error "hold_check: CORNERS is $corners, not fast alone"
}
load_design $::env(CHECK_DESIGN)

# Read the extracted wires
read_spef $::env(CHECK_SPEF)

# Read the mode's constraints with the tree built
# Sign-off times each mode and corner in a session of its own. With both
# corners loaded, at_mean_arrival picks the register whose clock arrival lies
# nearest the mean at both, so the ports are timed against another register
# than at sign-off's fast corner.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# List every endpoint under the margin, worst first
set paths [find_timing_paths -path_delay min -slack_max $margin -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1]
set rows {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  lappend rows [list [get_property $path slack] $name [expr {[string first / $name] < 0 ? "port" : "pin"}]]
}
set rows [lsort -real -index 0 $rows]

# Write the list
set handle [open $::env(CHECK_REPORT) w]
foreach row $rows {
  lassign $row slack name kind
  puts $handle [format "%s %.4f %s %s" $mode $slack $kind $name]
}
close $handle

# Report the worst endpoint and the misses
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses 0
foreach row $rows {
  if {[lindex $row 0] < 0.0} {
    incr misses
  }
}
set worst_name [expr {[llength $rows] ? [lindex $rows 0 1] : "none under the margin"}]
puts [format "hold_check: %s at FF, worst hold %.1f ps at %s" $mode $worst $worst_name]
puts [format "hold_check: %s at FF, %d endpoints under 0 ps and %d under %s ps after %d s" \
  $mode $misses [llength $rows] $margin [expr {[clock seconds] - $start_time}]]
