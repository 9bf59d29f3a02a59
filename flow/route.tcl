# Knysna-RP global routing

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]
load_design $flow_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Set the routing layers and their capacity
# Every signal layer keeps a quarter of its tracks back for detailed routing,
# as the kit's own flow does.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

# Route globally and write the congestion map
pin_access
global_route -congestion_report_file $flow_dir/reports/route_congestion.rpt -verbose
puts "route: global routing done after [expr {[clock seconds] - $start_time}] s"

# Repair against global-route parasitics
# Slew is repaired with a wide margin, since routed slews came out up to 18%
# over their global-route estimate (runs/route-5.rst).
estimate_parasitics -global_routing
puts "route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/route_congestion_design.rpt
estimate_parasitics -global_routing
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 5 -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes 20 -verbose
}
# Bound the hold repair by its buffer count
# At global route it reached its floor after about 600 buffers and 170 moves,
# then went on adding buffers for no gain (runs/route-2.rst). The bound ends
# the repair with RSZ-0060, an error that keeps the buffers already placed.
if {$::env(HOLD_REPAIR)} {
  if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent $::env(ROUTE_HOLD_BUFFER_PERCENT) -max_passes 20 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "route: hold repair stopped at its buffer bound"
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/route_congestion_timing.rpt
puts "route: repair done after [expr {[clock seconds] - $start_time}] s"

# Check placement after repair
check_placement -verbose

# Connect the supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_guides $flow_dir/route.guide
write_db $flow_dir/route.odb
puts "route: wrote $flow_dir/route.odb after [expr {[clock seconds] - $start_time}] s"

# Report timing at both corners in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set report $flow_dir/reports/route_timing.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
