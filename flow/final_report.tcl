# Knysna-RP final design report

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] summary.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set design [expr {[info exists ::env(REPORT_DESIGN)] ? $::env(REPORT_DESIGN) : "$flow_dir/final.odb"}]
set reports $flow_dir/reports
puts "final_report: reading $design"

# Load the database, or a DEF on the technology already read
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  load_design $design
}

# Print one target line and remember a miss
set misses 0
proc target {name passed figure} {
  set verdict [expr {$passed ? "PASS" : "MISS"}]
  puts [format "%-4s  %-22s %s" $verdict $name $figure]
  if {!$passed} {
    incr ::misses
  }
}

# Hold the cell counts and the L core to their targets
set summary [cell_summary]
set handle [open $reports/final_summary.txt w]
write_summary $handle $summary
close $handle
write_summary stdout $summary
set placed [dict get $summary placed]
# The plan is the synthesis by unit plus what the flow inserts (doc/spec.rst, Cell budget)
target placed_cells [expr {abs($placed - 88000) <= 8800}] "$placed placed cells against the plan of 88,000 within 10%"
target slvt_share [expr {[dict get $summary slvt_share] <= 25.0}] [format "%.1f%% SLVT against at most 25%%" [dict get $summary slvt_share]]
target core_utilization 1 [format "%.1f%% of the L core after routing (46%% at floorplan)" [dict get $summary utilization]]

# Extract parasitics for the routed wires
if {[file extension $design] eq ".odb"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/final.spef
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/final.spef
  }

  # Report skew and insertion delay at each corner
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  clock_report $reports/final_clocks.txt

  # Report the tokenizer loop at the slow corner against the ECO 1 reserve
  # The loop runs between the cursor, the length stack and the walk's control
  # flops. The plan keeps 70 ps of its routed slack for ECO 1 (doc/spec.rst).
  set loop_flops {}
  foreach pattern {cursor* level_valid* level_top* level_remaining* level_kind* level_upper_zero*
                   mode* op_value* value_pending* value_emit* wait_match* key_seen* feature_state*
                   end_pending* decode_done* check_* defer_* duplicate_held* tok_valid*} {
    lappend loop_flops {*}[get_cells -quiet u_tokenizer.$pattern]
  }
  set loop_paths [find_timing_paths -path_delay max -corner slow -from $loop_flops -to $loop_flops -group_path_count 1]
  if {[llength $loop_flops] == 0 || [llength $loop_paths] == 0} {
    error "final_report: no tokenizer loop path found"
  }
  set loop_slack [get_property [lindex $loop_paths 0] slack]
  report_checks -path_delay max -corner slow -from $loop_flops -to $loop_flops -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/final_loop.txt
  target tokenizer_loop_reserve [expr {$loop_slack >= 70.0}] \
    [format "%.1f ps routed loop slack at SS over [llength $loop_flops] flops, against 70 ps kept for ECO 1" $loop_slack]

  # Report functional timing at each corner
  set report $reports/final_timing.txt
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
  # This OpenSTA's report_worst_slack takes no corner, so each corner's
  # worst paths come from report_checks.
  foreach corner $corners {
    puts "final_report: functional mode, $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
  }
  report_tns -digits 1
}

puts "final_report: $misses targets missed"
