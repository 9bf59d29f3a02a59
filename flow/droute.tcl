# Knysna-RP detailed routing and fill

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]
load_design $flow_dir/route.odb
read_guides $flow_dir/route.guide

# Fill the rows with decaps first, then fillers
# Decaps go in before the router, since a decap added after it can break
# spacing to the wires over it.
# Each gap takes fill of its neighbours' threshold voltage, so every flavor is offered.
set fill_masters {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach tag {L R SL} {
    lappend fill_masters ${cell}_ASAP7_75t_${tag}
  }
}
filler_placement $fill_masters
check_placement -verbose

# Route in detail
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $flow_dir/reports/droute_drc.rpt \
  -drc_report_iter_step 5 -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
puts "droute: detailed routing done after [expr {[clock seconds] - $start_time}] s"

# Repair antennas the router left, and route again
set antenna_rounds 0
while {[check_antennas -report_file $flow_dir/reports/droute_antennas.txt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $flow_dir/reports/droute_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  incr antenna_rounds
}
puts "droute: $antenna_rounds antenna rounds"

# Connect the supplies of the fill
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $flow_dir/droute.odb
puts "droute: wrote $flow_dir/droute.odb after [expr {[clock seconds] - $start_time}] s"
