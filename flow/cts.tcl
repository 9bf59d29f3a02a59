# Knysna-RP clock tree

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]
load_design $flow_dir/place.odb
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# Take the macros' clock pins off the tree
# The tree builder would give the 12 SRAMs a macro tree of their own and
# clock them well ahead of the flops, so they join the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: took [llength $macro_clock_pins] macro clock pins off the tree"

# Cut a list of sinks into compact groups of at most limit
# Each cut halves the group count along the wider side of the sinks' box.
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_sinks [lrange $sorted $first end] $limit]]
}

# Put the clock gates at the leaves
# Each gate is cloned until every copy drives one compact group of its
# registers, and every copy is an SLVT gate like the tree's buffers, so that
# gated and ungated registers sit one cell below the tree at every corner.
set leaf_gate_limit $::env(LEAF_GATE_SINKS)
set leaf_gate_master [[ord::get_db] findMaster $::env(LEAF_GATE_MASTER)]
set gate_count 0
set leaf_gate_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gate_count
  $gate swapMaster $leaf_gate_master
  if {$leaf_gate_limit == 0} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $leaf_gate_limit]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {[incr index] == 1} {
      $gate setLocation $x $y
      continue
    }
    set clone [odb::dbInst_create $block $leaf_gate_master "leaf_gate_[$gate getId]_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "leaf_gate_net_[$gate getId]_$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr leaf_gate_count
  }
}
puts "cts: $gate_count clock gates as $::env(LEAF_GATE_MASTER), $leaf_gate_count leaf copies added"
if {$leaf_gate_count} {
  detailed_placement
}

# Build the trees for clk and reg_clk
repair_clock_inverters
# SLVT buffers cut the mean insertion at SS from 522 to 443 ps and the skew
# from 192 to 124 ps on the same placement (runs/cts-2.rst). The builder's
# obstruction-aware mode moved leaf buffers up to 65 um from their sinks
# under the notch, so it is off (runs/cts-4.rst).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -no_obstruction_aware
puts "cts: trees built after [expr {[clock seconds] - $start_time}] s"

# Return the instance that drives a net
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

# Trace a clock net up through buffers to its port
# A net behind a clock gate or any other cell gives an empty name.
proc root_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Find the leaf nets of a clock's register tree
# A leaf net is driven by a tree buffer and loads at least one flop.
proc leaf_nets {root_name} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [root_port $net] eq $root_name} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Give each macro clock pin a buffer beside it, fed ahead of the nearest leaf
# Hung on the leaf itself, the wire to the pin (up to 52 um) slowed the edge
# at the macro to 175 ps at SS. The buffer is fed from the net ahead of the
# leaf buffer, so the macro is clocked with that leaf's flops.
set macro_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set leaves_by_root {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_nets $root_name]
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves_by_root $root_name] {
    lassign $leaf net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root_name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set feed $best
  for {set level 0} {$level < $::env(MACRO_CLOCK_LEVELS)} {incr level} {
    set driver [output_driver $feed]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  set buffer_name "macro_clock_[[$iterm getInst] getId]_[[$iterm getMTerm] getName]"
  set buffer [odb::dbInst_create $block $macro_buffer_master $buffer_name]
  [$buffer findITerm A] connect $feed
  set macro_net [odb::dbNet_create $block "${buffer_name}_net"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s behind %s on %s, %.1f um from its leaf buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $buffer_name [$feed getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Return the scan flop or latch whose scan or data input a net feeds
# Placement repair may have put buffers on a chain, so they are followed too.
# The result is the instance and the net that reaches its input.
proc next_on_chain {net} {
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
          return [list $inst $net]
        }
        if {[string match BUF* $master] && $pin eq "A"} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return {}
}

# Order flops leaf by leaf, each leaf's flops nearest first
# Starting from a point, the next leaf is the one with the flop nearest to
# the last flop placed, so a chain changes leaf only once per leaf it visits.
proc leaf_order {flops x y} {
  set by_leaf {}
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] [list $fx $fy $inst]
  }
  set order {}
  while {[dict size $by_leaf]} {
    set best_leaf ""
    set best_distance -1
    dict for {leaf members} $by_leaf {
      foreach member $members {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $by_leaf $best_leaf]
    dict unset by_leaf $best_leaf
    while {[llength $members]} {
      set best 0
      set best_distance -1
      set index 0
      foreach member $members {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $members $best] x y inst
      lappend order $inst
      set members [lreplace $members $best $best]
    }
  }
  return $order
}

# Re-order each scan chain by clock leaf
# Chain neighbours on one leaf share their clock edge, so their shift paths
# need no hold buffers. Each chain keeps its flops, its last clk flop (which
# launches into the lockup latch or ends the chain clear of a synchronizer
# first stage) and the reg_clk flops behind the latch.
set reordered 0
set leaf_changes 0
set removed_buffers 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set feeds {}
  set net $in_net
  while {[llength [set found [next_on_chain $net]]]} {
    lassign $found inst feed
    if {[string match DLL* [[$inst getMaster] getName]]} {
      break
    }
    lappend flops $inst
    lappend feeds $feed
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 3} {
    continue
  }
  set last [lindex $flops end]
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set order [leaf_order [lrange $flops 0 end-1] [$box xMin] [$box yMin]]
  lappend order $last
  set previous [lindex $feeds 0]
  set previous_leaf ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
  }
  incr reordered [llength $order]

  # Remove chain buffers left without loads
  foreach net [lrange $feeds 1 end] {
    while {[llength [$net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed_buffers
      set net $above
    }
  }
}
puts "cts: $reordered scan flops re-ordered by leaf, $leaf_changes leaf changes along the chains, $removed_buffers chain buffers removed"

# Legalize the clock buffers
detailed_placement
write_db $flow_dir/cts_tree.odb

# Source the constraints again against the built tree
# Port budgets now count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers on port paths
# Each port's net is followed through logic, forwards from an input and
# backwards from an output, to the first register on each branch. The result
# maps each register's name, as the timer writes it, to its instance.
proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[regexp {clk|rst|^scan} [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen {}
    set front [list $net]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal]) || [[$inst getMaster] isBlock]} {
            continue
          }
          if {[is_register $inst]} {
            dict set found [string map {\\ {}} [$inst getName]] $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {(($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return $found
}

# Report the tree before any repair
# The clocks check holds port registers within 47.1 ps of the mean at every
# corner and clock pins to 60 ps at TT. The flow has no TT view, so pin slew
# is read at SS, which bounds it.
proc tree_report {} {
  lassign [::clock_arrival::measure clk] name latencies means
  set ports [port_registers]
  dict for {corner mean} $means {
    set worst 0.0
    set over 0
    set count 0
    dict for {pin corners} $latencies {
      if {![dict exists $ports [get_full_name [$pin instance]]]} {
        continue
      }
      incr count
      set offset [expr {abs([dict get $corners $corner] - $mean) * 1e12}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > 47.1} {
        incr over
      }
    }
    puts [format "cts: tree %s port registers up to %.1f ps from the mean %.1f ps, %d of %d over 47.1" \
      $corner $worst [expr {$mean * 1e12}] $over $count]
  }
  set worst_slew 0.0
  set slow_pins 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 60} {
      incr slow_pins
    }
  }
  puts [format "cts: tree clock pin slew up to %.1f ps at SS, %d pins over 60" $worst_slew $slow_pins]
  clock_report $::flow_dir/reports/cts_tree_clocks.txt
  puts "cts: tree slack before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

source [file join [file dirname [info script]] clock_report.tcl]
tree_report
if {$::env(TREE_ONLY)} {
  puts "cts: tree only, stopped after [expr {[clock seconds] - $start_time}] s"
  exit
}

read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner and hold at the fast one
# The hold margin covers the gap between placement parasitics and extraction.
# Setup repair works on the worst tenth of the failing endpoints, in a bounded
# number of passes. Unbounded, it ran for an hour on the tokenizer loop
# without moving the worst slack (run cts-1). Slew is repaired 10% inside
# its limit, since routed slews came out up to 8 ps over 320 ps when the
# repair stopped at the limit (runs/signoff-2.rst).
repair_design -slew_margin 10 -cap_margin 10
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin 5 -repair_tns $::env(REPAIR_TNS_PERCENT) -max_passes 20 -verbose
}
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose
puts "cts: repair done after [expr {[clock seconds] - $start_time}] s"

# Connect the supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $flow_dir/cts.odb
puts "cts: wrote $flow_dir/cts.odb"

# Report timing at both corners in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $flow_dir/reports/cts_timing.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Report skew and insertion delay
clock_report $flow_dir/reports/cts_clocks.txt
