# Knysna-RP routed closure

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]
load_design $flow_dir/droute.odb
set block [ord::get_db_block]

# Extract the routed wires for every corner
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/droute.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/droute.spef
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
puts "closure: routed timing before the round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Count what the round has to mend
# The margins match the sign-off limits with a little room, so a clean
# routed design passes through with no edit at all.
set hold_margin $::env(CLOSURE_HOLD_MARGIN)
set setup_margin $::env(CLOSURE_SETUP_MARGIN)
proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "closure: no $delay path to judge"
  }
  return [get_property [lindex $paths 0] slack]
}
set setup_worst [worst_slack max]
set hold_worst [worst_slack min]
set setup_misses [expr {$setup_worst < $setup_margin}]
set hold_misses [expr {$hold_worst < $hold_margin}]
puts [format "closure: setup %.1f ps against a %s ps margin, hold %.1f ps against a %s ps margin" \
  $setup_worst $setup_margin $hold_worst $hold_margin]

# Record each net's pins and each cell's place before the edits
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_signature $net]
}

# Mend the misses with every routed cell locked
# Only new and resized cells then move. Setup is mended first, on the worst
# tenth of its misses, and hold after it at FF.
remove_fillers
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_design -slew_margin 5 -cap_margin 5
if {$setup_misses} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes 10 -verbose
}
if {$hold_misses} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 0.5 -max_passes 10 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "closure: hold repair stopped at its buffer bound"
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "closure: $changed nets changed after [expr {[clock seconds] - $start_time}] s"

# Route the changed nets again
global_route -end_incremental -congestion_report_file $flow_dir/reports/closure_congestion.rpt
if {$changed} {
  detailed_route -output_drc $flow_dir/reports/closure_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
}

# Fill the rows again and connect the supplies
set fill_masters {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach tag {L R SL} {
    lappend fill_masters ${cell}_ASAP7_75t_${tag}
  }
}
filler_placement $fill_masters
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the final database before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $flow_dir/final.v
puts "closure: wrote $flow_dir/final.odb after [expr {[clock seconds] - $start_time}] s"

# Report the routed timing after the round
if {$changed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/final.spef
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/final.spef
  }
}
puts "closure: routed timing after the round"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
