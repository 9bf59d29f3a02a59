# Knysna-RP sizing trials on the routed database

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] route_sizing.tcl]
set start_time [clock seconds]
load_design $flow_dir/closure.odb
set repair_dir $flow_dir/repair
file mkdir $repair_dir

# Read the closure round's extracted wires
# The round swapped Vt twins only, so the wires of droute.spef are still those
# of this database.
foreach corner $corners {
  read_spef -corner $corner $flow_dir/droute.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set setup_margin $::env(REPAIR_SETUP_MARGIN)
puts [format "route_trial: setup %.1f ps and hold %.1f ps" [worst max] [worst min]]

# Start the router's incremental mode
# Every master swap marks the cell's nets dirty, and the router destroys the
# wires of dirty nets when the mode ends. This session therefore only decides
# and is thrown away, and route_repair.tcl applies the sizes to a fresh load.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Size the failing paths
set sized {}
if {[worst max] < 0.0 || [worst min] < 0.0} {
  set sized [size_failing_paths route_trial $setup_margin $::env(REPAIR_SETUP_ROUNDS) $::env(REPAIR_NET_PINS)]
}

# Write the chosen masters
set handle [open $repair_dir/sizes.txt w]
foreach {name master_name} $sized {
  puts $handle [list $name $master_name]
}
close $handle
puts [format "route_trial: %d cells sized, setup %.1f ps, hold %.1f ps after %d s" \
  [dict size $sized] [worst max] [worst min] [expr {[clock seconds] - $start_time}]]
