# Knysna-RP sizing and delay cells on extracted wires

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

# Return whether a cell may take a new footprint
# Its nets are routed again among kept wires. A cell on a clock net would lose
# the tree's spacing rules, and a net of many pins did not route again in
# run eco2-5, so cells on either stay as they are.
proc sizing_allowed {inst max_pins} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $max_pins} {
      return 0
    }
  }
  return 1
}

# Size up cells along each failing setup path
# A stronger drive changes the footprint, so the caller routes the cell's
# nets again. Each trial is judged on the extracted wires and kept only where
# the path's endpoint gains, the worst setup slack gets no worse, the cell
# keeps 20 ps of hold slack and the worst hold slack gets no worse. Returns a
# dictionary of the sized cells.
proc size_failing_paths {stage setup_margin rounds max_pins} {
  set sized {}
  for {set round 1} {$round <= $rounds && [worst max] < $setup_margin} {incr round} {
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
      if {![sizing_allowed $inst $max_pins]} {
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
    puts [format "%s: setup round %d, %d of %d cells stronger, setup %.1f ps, hold %.1f ps" \
      $stage $round $count [dict size $trials] [worst max] [worst min]]
    if {!$count} {
      break
    }
  }
  return $sized
}

# Return an endpoint's timing object, a pin or an output port
proc endpoint_object {name} {
  return [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
}

# Return the pin that a delay cell goes in front of for an endpoint
# An output port takes it at the input of the buffer that drives the port.
proc delay_load_pin {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs "[$inst getName]/[[$input getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $inputs] != 1} {
    error "delay_load_pin: the driver of output $name has [llength $inputs] inputs"
  }
  return [get_pins [lindex $inputs 0]]
}

# Delay the data of each remaining hold miss
# A delay cell goes in front of the endpoint, and its master is chosen from
# the weakest up until hold reaches the margin while setup at the endpoint
# keeps its own. Where none reaches it, the best is kept and a second cell
# goes in front of the first. The new net has no extracted wire until
# sign-off, which the margin covers. HB cells are barred from repair only
# because their pins differ from BUFx2's for an in-place swap. The checked
# dictionary gives the hold check's slack of further endpoints, and each of
# those aims higher on this view by as much as this view reads better.
# Returns the number of cells inserted.
proc delay_hold_misses {stage prefix setup_margin hold_margin {checked {}}} {
  set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set inserted 0
  set hold_endpoints [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -sort_by_slack \
                                   -group_path_count 20 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]
  foreach name [dict keys $checked] {
    if {$name ni $hold_endpoints} {
      lappend hold_endpoints $name
    }
  }
  foreach name $hold_endpoints {
    set endpoint [endpoint_object $name]
    set hold_before [get_property $endpoint slack_min]
    set goal $hold_margin
    if {[dict exists $checked $name]} {
      set goal [expr {$hold_margin + max(0.0, $hold_before - [dict get $checked $name])}]
    }
    for {set stage_count 0} {$stage_count < 2 && [get_property $endpoint slack_min] < $goal} \
        {incr stage_count} {
      set load [delay_load_pin $name]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $load] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_hold_$inserted -net_name ${prefix}_hold_net_$inserted
      incr inserted
      set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
      set buffer [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set best ""
      set best_hold -1e9
      foreach master_name $delay_cells {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        set hold [get_property $endpoint slack_min]
        if {[get_property $endpoint slack_max] < $setup_margin} {
          break
        }
        if {$hold > $best_hold} {
          set best $master_name
          set best_hold $hold
        }
        if {$hold >= $goal} {
          break
        }
      }
      if {$best eq ""} {
        error "$stage: no delay cell in front of $name keeps setup"
      }
      $buffer swapMaster [[ord::get_db] findMaster $best]
    }
    set at_check [expr {[dict exists $checked $name] ? [format ", %.1f ps at the check" [dict get $checked $name]] : ""}]
    puts [format "%s: %s hold %.1f to %.1f ps%s, setup %.1f ps" $stage $name $hold_before \
      [get_property $endpoint slack_min] $at_check [get_property $endpoint slack_max]]
  }
  return $inserted
}
