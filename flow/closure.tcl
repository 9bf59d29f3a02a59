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

# Return the worst slack over every path group
proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "closure: no $delay path to judge"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Record every cell's master before the round
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set hold_margin $::env(CLOSURE_HOLD_MARGIN)
set setup_margin $::env(CLOSURE_SETUP_MARGIN)
puts [format "closure: setup %.1f ps and hold %.1f ps against margins of %s and %s ps" \
  [worst_slack max] [worst_slack min] $setup_margin $hold_margin]

# Start the router's incremental mode
# Every master swap calls back into the global router, which crashes on a
# database it has not routed in this session (a signal in addDirtyNet).
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Return a master's Vt twin one step slower or faster, or an empty name
# The delay cell HB2xp67 has the size of BUFx2, but its narrower output pin
# left a routed wire open and its wider input pin shorted another
# (runs/signoff-4.rst), so only true Vt twins serve.
proc vt_twin {master_name direction} {
  set steps [expr {$direction eq "slower" ? {_SL _L _L _R} : {_R _L _L _SL}}]
  foreach {from to} $steps {
    if {[string match *_ASAP7_75t$from $master_name]} {
      set twin [[ord::get_db] findMaster [string range $master_name 0 end-[string length $from]]$to]
      return [expr {$twin eq "NULL" ? "" : [$twin getName]}]
    }
  }
  return ""
}

# Swap cells along each failing path to their Vt twins
# A Vt twin has the footprint and pins of its cell, so the routed wires stay
# as they are. Setup paths take faster twins while the cell's own hold slack
# keeps a guard, and hold paths take slower twins while its setup slack keeps
# one. At most two cells of a path change in a round.
proc vt_round {delay margin direction guard_delay guard} {
  set block [ord::get_db_block]
  set swapped {}
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -sort_by_slack \
                  -group_path_count 500 -endpoint_path_count 1] {
    lappend paths [lmap point [lrange [lreverse [get_property $path points]] 1 end] {
      get_property $point pin
    }]
  }

  # Swap only once every path is read, since a swap frees the paths found
  foreach pins $paths {
    set changed 0
    foreach pin $pins {
      if {$changed == $::env(CLOSURE_PATH_CELLS) || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set twin [vt_twin [get_property $cell ref_name] $direction]
      if {$twin eq "" || [dict exists $swapped $name] || [get_property $pin slack_$guard_delay] < $guard} {
        continue
      }
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
      dict set swapped $name 1
      incr changed
    }
  }
  return [dict size $swapped]
}

# Strengthen the drivers of slow pins
# The electrical check holds every pin to 320 ps at SS. A faster Vt twin of
# the driver drives harder with the same footprint.
set slow_pins 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $::env(CLOSURE_SLEW_PS)} {
    continue
  }
  incr slow_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set twin [vt_twin [get_property $cell ref_name] faster]
    if {$twin ne "" && [get_property $driver slack_min] >= 20.0} {
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
      puts [format "closure: %s at %.1f ps, driver %s now %s" [get_full_name $pin] $slew [get_full_name $cell] $twin]
    }
  }
}
puts "closure: $slow_pins pins over $::env(CLOSURE_SLEW_PS) ps of slew at SS"

# Mend setup first
foreach {delay margin direction guard_delay guard} [list max $setup_margin faster min 20.0] {
  for {set round 1} {$round <= $::env(CLOSURE_SETUP_ROUNDS) && [worst_slack $delay] < $margin} {incr round} {
    set count [vt_round $delay $margin $direction $guard_delay $guard]
    puts [format "closure: setup round %d, %d cells faster, setup %.1f ps, hold %.1f ps" \
      $round $count [worst_slack max] [worst_slack min]]
    if {!$count} {
      break
    }
  }
}

# Speed up the tokenizer loop for the ECO 1 reserve
# The loop keeps routed slack at SS for the clamp of ECO 1 (doc/spec.rst, Late
# changes). Every cell of a path under the margin may take its faster twin,
# launching flops included, while the cell keeps 20 ps of hold slack and the
# design's SLVT share stays under its cap.
source [file join [file dirname [info script]] summary.tcl]
set loop_flops {}
foreach pattern {cursor* level_valid* level_top* level_remaining* level_kind* level_upper_zero*
                 mode* op_value* value_pending* value_emit* wait_match* key_seen* feature_state*
                 end_pending* decode_done* check_* defer_* duplicate_held* tok_valid*} {
  lappend loop_flops {*}[get_cells -quiet u_tokenizer.$pattern]
}
proc loop_slack {flops} {
  set paths [find_timing_paths -path_delay max -from $flops -to $flops -group_path_count 1]
  if {![llength $paths]} {
    error "closure: no tokenizer loop path found"
  }
  return [get_property [lindex $paths 0] slack]
}
set loop_margin $::env(CLOSURE_LOOP_MARGIN)
puts [format "closure: tokenizer loop %.1f ps against a margin of %s ps" [loop_slack $loop_flops] $loop_margin]
for {set round 1} {$round <= 6 && [loop_slack $loop_flops] < $loop_margin} {incr round} {
  set swapped {}
  set paths [lmap path [find_timing_paths -path_delay max -from $loop_flops -to $loop_flops -slack_max $loop_margin \
                          -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
    lmap point [get_property $path points] {get_property $point pin}
  }]
  set summary [cell_summary]
  set slvt_cells [dict get $summary flavors SL]
  set logic_cells [dict get $summary logic_cells]
  set share [dict get $summary slvt_share]
  foreach pins $paths {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output" || $share >= $::env(CLOSURE_SLVT_CAP)} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set twin [vt_twin [get_property $cell ref_name] faster]
      if {$twin eq "" || [dict exists $swapped $name] || [get_property $pin slack_min] < 20.0} {
        continue
      }
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
      dict set swapped $name 1
      if {[string match *_SL $twin]} {
        incr slvt_cells
        set share [expr {100.0 * $slvt_cells / $logic_cells}]
      }
    }
  }
  puts [format "closure: loop round %d, %d cells faster, loop %.1f ps, setup %.1f ps, hold %.1f ps, SLVT %.1f%%" \
    $round [dict size $swapped] [loop_slack $loop_flops] [worst_slack max] [worst_slack min] $share]
  if {![dict size $swapped]} {
    break
  }
}

# Speed up the capturing flops of setup misses
# The rounds above swap driving cells only, so a capturing flop stays LVT.
# Its SLVT twin takes about 7 ps less setup time (eco1-2 probe, -14.4 to
# -9.3 ps). A flop is kept faster only where its setup improves, its own hold
# slack keeps 20 ps, the worst hold slack gets no worse and the SLVT share
# stays under its cap.
set capture_pins [lmap path [find_timing_paths -path_delay max -to [all_registers -data_pins] \
                               -slack_max $setup_margin -sort_by_slack -group_path_count 1000 -endpoint_path_count 1] {
  get_property $path endpoint
}]
set summary [cell_summary]
set slvt_cells [dict get $summary flavors SL]
set logic_cells [dict get $summary logic_cells]
set worst_hold [worst_slack min]
set captured 0
foreach pin $capture_pins {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set original [[$inst getMaster] getName]
  set twin [vt_twin $original faster]
  if {$twin eq "" || 100.0 * ($slvt_cells + 1) / $logic_cells >= $::env(CLOSURE_SLVT_CAP)} {
    continue
  }
  set setup_before [get_property $pin slack_max]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  if {[get_property $pin slack_max] > $setup_before && [get_property $pin slack_min] >= 20.0
      && [worst_slack min] >= $worst_hold} {
    incr captured
    if {[string match *_SL $twin]} {
      incr slvt_cells
    }
  } else {
    $inst swapMaster [[ord::get_db] findMaster $original]
  }
}
puts [format "closure: %d of %d capturing flops faster, setup %.1f ps, hold %.1f ps" \
  $captured [llength $capture_pins] [worst_slack max] [worst_slack min]]

# Mend hold
foreach {delay margin direction guard_delay guard} [list min $hold_margin slower max 15.0] {
  for {set round 1} {$round <= 4 && [worst_slack $delay] < $margin} {incr round} {
    set count [vt_round $delay $margin $direction $guard_delay $guard]
    puts [format "closure: %s round %d, %d cells %s, setup %.1f ps, hold %.1f ps" \
      [expr {$delay eq "max" ? "setup" : "hold"}] $round $count $direction [worst_slack max] [worst_slack min]]
    if {!$count} {
      break
    }
  }
}

# Try the capturing flop's Vt twins on what hold misses remain
# A flop's hold time differs between its Vt twins by a few ps, in either
# direction with the edge and the slews, so each twin is tried and kept only
# where it helps the endpoint without making the worst hold slack worse.
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
                -group_path_count 50 -endpoint_path_count 1] {
  lappend hold_endpoints [get_property $path endpoint]
}
foreach pin [expr {[info exists hold_endpoints] ? $hold_endpoints : {}}] {
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set original [[$inst getMaster] getName]
  set best $original
  set best_slack [get_property $pin slack_min]
  set worst_before [worst_slack min]
  foreach direction {faster slower} {
    set twin [vt_twin $original $direction]
    if {$twin eq ""} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set slack [get_property $pin slack_min]
    if {$slack > $best_slack && [worst_slack min] >= min($worst_before, $slack) && [worst_slack max] >= 0.0} {
      set best $twin
      set best_slack $slack
    }
    $inst swapMaster [[ord::get_db] findMaster $original]
  }
  if {$best ne $original} {
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts [format "closure: %s now %s, hold %.1f ps" [get_full_name $pin] $best $best_slack]
  }
}

# Check that every change kept its footprint, and write the changes
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "closure: $name is new, which the round does not allow"
  }
  set before [[ord::get_db] findMaster [dict get $masters_before $name]]
  set master [$inst getMaster]
  if {[$master getName] eq [$before getName]} {
    continue
  }
  if {[$master getWidth] != [$before getWidth] || [$master getHeight] != [$before getHeight]} {
    error "closure: $name went from [$before getName] to [$master getName], which changes its footprint"
  }
  lappend changes [list $name [$master getName]]
}
set handle [open $flow_dir/closure_swaps.txt w]
foreach change $changes {
  puts $handle $change
}
close $handle
puts [format "closure: %d cells changed Vt, setup %.1f ps, hold %.1f ps after %d s" \
  [llength $changes] [worst_slack max] [worst_slack min] [expr {[clock seconds] - $start_time}]]
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 1 > $flow_dir/reports/closure_timing.txt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $flow_dir/reports/closure_timing.txt
