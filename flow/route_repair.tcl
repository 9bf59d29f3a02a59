# Knysna-RP repair on the routed database

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] route_sizing.tcl]
source [file join [file dirname [info script]] fill_restore.tcl]
source [file join [file dirname [info script]] route_window.tcl]
set start_time [clock seconds]
load_design $flow_dir/closure.odb
set block [ord::get_db_block]
set repair_dir $flow_dir/repair
set reports $repair_dir/reports

# Record every cell and the fill before the change
set fill [record_fill]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
}

# Apply the sizes that route_trial.tcl chose
# They go in before the router starts its incremental mode, so that no net of
# a rejected trial loses its wire.
set sized 0
set handle [open $repair_dir/sizes.txt]
while {[gets $handle line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "route_repair: cannot apply $line"
  }
  $inst swapMaster $master
  incr sized
}
close $handle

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
set hold_margin $::env(REPAIR_HOLD_MARGIN)
set setup_start [worst max]
set hold_start [worst min]
puts [format "route_repair: %d sizes applied, setup %.1f ps and hold %.1f ps against margins of %s and %s ps" \
  $sized $setup_start $hold_start $setup_margin $hold_margin]

# Read the hold check's endpoints under the margin
# The check times FF alone, as sign-off does, and this view of both corners
# can read a port path's hold several ps better. Each listed endpoint keeps
# its worst slack over the modes. An output port is delayed at its buffer.
set checked {}
set handle [open $::env(HOLD_TARGETS)]
while {[gets $handle line] >= 0} {
  lassign $line mode slack kind name
  if {![dict exists $checked $name] || $slack < [dict get $checked $name]} {
    dict set checked $name $slack
  }
}
close $handle
puts "route_repair: [dict size $checked] endpoints under the hold margin at the check"

# Leave a database without a setup miss and with hold at its margin as it is
# Hold is held to the margin on this view and at the check.
if {!$sized && $setup_start >= 0.0 && $hold_start >= $hold_margin && ![dict size $checked]} {
  puts "route_repair: no setup miss and hold at its margin, database unchanged"
  write_db $flow_dir/final.odb
  write_def $flow_dir/final.def
  write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $flow_dir/final.v
  exit
}
file mkdir $reports
puts "route_repair: [llength $fill] fill cells recorded"

# Take the fill out and start the router's incremental mode
# The mode only keeps the edits from crashing the router's callbacks.
remove_fillers
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Delay the hold misses
set inserted [delay_hold_misses route_repair route_repair $setup_margin $hold_margin $checked]
puts [format "route_repair: %d cells sized, %d delay cells, setup %.1f ps, hold %.1f ps" \
  $sized $inserted [worst max] [worst min]]

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {FIRM FIXED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    $inst setPlacementStatus [lindex $before($name) 1]
  }
}

# Put back the fill that no changed cell covers
set vacated {}
foreach inst $changed {
  set name [$inst getName]
  if {[info exists before($name)]} {
    lassign $before($name) master_name status x y
    dict lappend vacated {*}[master_span $master_name $x $y]
  }
}
lassign [restore_fill $fill $changed $vacated route_repair] restored gap_cells
puts "route_repair: [llength $changed] cells changed, $restored of [llength $fill] fill cells put back"
puts "route_repair: $gap_cells fillers in the gaps"
check_placement -verbose

# Destroy the wires of every net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set destroyed 0
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route_repair: wires of $destroyed of [dict size $nets] nets destroyed"

# Free the kept wires around the pins of those nets
# In run eco2-6 the driver of a freed net sat among the kept wires of clean
# nets, and the router stopped at 13 violations there. A window of 0.25 um
# around each cell on a freed net gives the router room at every pin.
set pin_boxes {}
foreach net [dict values $nets] {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set neighbours [free_nets_near $block $pin_boxes 0.25 $::env(REPAIR_NET_PINS)]
puts "route_repair: wires of [llength $neighbours] neighbouring nets destroyed"
global_route -end_incremental

# Free every signal wire for a full route
# With REPAIR_ROUTE=full every net is routed again from a fresh global route,
# as the detailed routing stage routes it. Among the kept wires the base's
# route of one delay cell stood at 184 violations after 64 passes.
set route_mode [expr {[info exists ::env(REPAIR_ROUTE)] ? $::env(REPAIR_ROUTE) : "kept"}]
if {$route_mode eq "full"} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "route_repair: wires of all $freed routed signal nets destroyed for a full route"
} elseif {$route_mode ne "kept"} {
  error "route_repair: REPAIR_ROUTE is $route_mode, not kept or full"
}

# Route the freed nets globally
# In the ECO stage the incremental mode routed nothing in a session that had
# not routed globally (runs/eco1-8.rst), and this stage starts the same way.
# A global route of its own routes only the nets without wires.
pin_access
global_route -congestion_report_file $reports/route_repair_congestion.rpt -verbose
puts "route_repair: global route done after [expr {[clock seconds] - $start_time}] s"

# Connect the supplies and write the revision for its detailed route
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_guides $repair_dir/route.guide
write_db $repair_dir/route.odb
puts "route_repair: wrote $repair_dir/route.odb after [expr {[clock seconds] - $start_time}] s"
