# Knysna-RP repair after detailed routing

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]
load_design $flow_dir/closure.odb
set block [ord::get_db_block]
set reports $flow_dir/reports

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

# Return the worst slack over every path group
proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "route_repair: no $delay path to judge"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}
set setup_margin $::env(REPAIR_SETUP_MARGIN)
set hold_margin $::env(REPAIR_HOLD_MARGIN)
set setup_start [worst_slack max]
set hold_start [worst_slack min]
puts [format "route_repair: setup %.1f ps and hold %.1f ps against margins of %s and %s ps" \
  $setup_start $hold_start $setup_margin $hold_margin]

# Keep the routed database where nothing misses
proc write_final {} {
  global flow_dir
  write_db $flow_dir/final.odb
  write_def $flow_dir/final.def
  write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $flow_dir/final.v
  puts "route_repair: wrote $flow_dir/final.odb"
}
if {$setup_start >= 0.0 && $hold_start >= 0.0} {
  puts "route_repair: no setup or hold miss, database unchanged"
  write_final
  exit
}

# Record every cell before the repair
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Take the fill out and start the router's incremental mode
# The detailed routing stage fills the rows again.
remove_fillers
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Return the stronger drives of a master in its own Vt, smallest first
# Names run FUNCTIONx<drive>_ASAP7_75t_<Vt>, where a buffer's drive may end
# in f. Only drives that repair may use are offered, and only masters with
# the same signal pins.
proc stronger_drives {master_name} {
  if {![regexp {^(.+?)x([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master_name -> function drive vt]} {
    return {}
  }
  set original [[ord::get_db] findMaster $master_name]
  set pins [lsort [lmap term [$original getMTerms] {$term getName}]]
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${function}x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> other]
          && $other > $drive && [lsort [lmap term [$master getMTerms] {$term getName}]] eq $pins} {
        lappend candidates [list $other $name]
      }
    }
  }
  return [lmap candidate [lsort -integer -index 0 $candidates] {lindex $candidate 1}]
}

# Return the worst slack quickly, in ps
proc worst {delay} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# Size up cells along each failing setup path
# A stronger drive changes the footprint, so the cell's nets are routed again
# below. Each trial is judged on the extracted wires and kept only where the
# path's endpoint gains, the worst setup slack gets no worse, the cell keeps
# 20 ps of hold slack and the worst hold slack gets no worse. Clock tree
# cells stay as they are.
set sized {}
for {set round 1} {$round <= $::env(REPAIR_SETUP_ROUNDS) && [worst max] < $setup_margin} {incr round} {
  set trials {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -sort_by_slack \
                  -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $trials $cell]} {
        dict set trials $cell [list [get_full_name $pin] $endpoint]
      }
    }
  }
  set count 0
  foreach {cell_name trial} $trials {
    lassign $trial pin_name endpoint_name
    set inst [sta::sta_to_db_inst [get_cells $cell_name]]
    set output_net [[$inst findITerm [lindex [split $pin_name /] end]] getNet]
    if {$output_net eq "NULL" || [$output_net getSigType] eq "CLOCK"} {
      continue
    }
    set original [[$inst getMaster] getName]
    set best $original
    set best_slack [get_property [get_pins $endpoint_name] slack_max]
    set worst_setup [worst max]
    set worst_hold [worst min]
    foreach candidate [stronger_drives $original] {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set slack [get_property [get_pins $endpoint_name] slack_max]
      if {$slack > $best_slack + 0.2 && [worst max] >= $worst_setup
          && [get_property [get_pins $pin_name] slack_min] >= 20.0 && [worst min] >= $worst_hold} {
        set best $candidate
        set best_slack $slack
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      dict set sized [$inst getName] $best
      incr count
    }
  }
  puts [format "route_repair: setup round %d, %d of %d cells stronger, setup %.1f ps, hold %.1f ps" \
    $round $count [dict size $trials] [worst max] [worst min]]
  if {!$count} {
    break
  }
}

# Delay the data of each remaining hold miss
# A delay cell goes in front of the endpoint, and its master is chosen from
# the weakest up until hold reaches the margin while setup at the endpoint
# keeps its own. Where none reaches it, the best is kept and a second cell
# goes in front of the first. The new net has no extracted wire until
# sign-off, which the margin covers. HB cells are barred from repair only
# because their pins differ from BUFx2's for an in-place swap.
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set inserted 0
set hold_endpoints [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
                                 -group_path_count 20 -endpoint_path_count 1] {
  get_full_name [get_property $path endpoint]
}]
foreach name $hold_endpoints {
  set hold_before [get_property [get_pins $name] slack_min]
  for {set stage 0} {$stage < 2 && [get_property [get_pins $name] slack_min] < $hold_margin} {incr stage} {
    set cell [get_cells -of_objects [get_pins $name]]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list [get_pins $name]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name route_repair_hold_$inserted -net_name route_repair_hold_net_$inserted
    incr inserted
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set best ""
    set best_hold -1e9
    foreach master_name $delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $master_name]
      set hold [get_property [get_pins $name] slack_min]
      if {[get_property [get_pins $name] slack_max] < $setup_margin} {
        break
      }
      if {$hold > $best_hold} {
        set best $master_name
        set best_hold $hold
      }
      if {$hold >= $hold_margin} {
        break
      }
    }
    if {$best eq ""} {
      error "route_repair: no delay cell in front of $name keeps setup"
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
  }
  puts [format "route_repair: %s hold %.1f to %.1f ps, setup %.1f ps" $name $hold_before \
    [get_property [get_pins $name] slack_min] [get_property [get_pins $name] slack_max]]
}
puts [format "route_repair: %d cells sized, %d delay cells, setup %.1f ps, hold %.1f ps" \
  [dict size $sized] $inserted [worst max] [worst min]]

# Legalize the new and resized cells only
# Every other cell is locked, so that only the changed cells move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]} {
    $inst setPlacementStatus [lindex $before($name) 2]
  }
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt

# Route the whole revision globally again
# An incremental detailed route of the changed nets alone ran for an hour,
# kept about 1,800 violations after its second pass and stopped on an
# untouched pin without access (DRT-1231, runs/eco1-4.rst). Every signal
# wire is therefore destroyed, as the ECO stage does, and the base flow's
# detailed routing stage routes the result.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route_repair: [llength $changed] cells changed, wires of $destroyed nets destroyed"
pin_access
global_route -congestion_report_file $reports/route_repair_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route_repair: at global route, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# Legalize the cells that a repair changed, the rest locked, and route them again
proc reroute {} {
  global block before unrepaired reports
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists unrepaired($name)] && $unrepaired($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]} {
      $inst setPlacementStatus [lindex $before($name) 2]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/route_repair_congestion_repair.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}

# Repair again on the global route, as the ECO stage does
# The ECO 2 stage's repair on this same database took the tokenizer loop from
# -8.8 to +9.9 ps at global route (runs/eco2-2.rst), which the ECO 1 stage's
# single pass had not reached.
foreach inst [$block getInsts] {
  set unrepaired([$inst getName]) [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin 10
reroute
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 40 \
  -max_iterations $::env(ECO_ROUTE_ITERATIONS) -verbose
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 1 -max_passes 10 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "route_repair: hold repair stopped at its buffer bound"
}
reroute
puts [format "route_repair: after the repair on the global route, setup %.1f ps, hold %.1f ps" [worst max] [worst min]]

# Connect the supplies and write the revision for detailed routing
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
file mkdir $flow_dir/repair/reports
write_guides $flow_dir/repair/route.guide
write_db $flow_dir/repair/route.odb
puts "route_repair: wrote $flow_dir/repair/route.odb after [expr {[clock seconds] - $start_time}] s"
