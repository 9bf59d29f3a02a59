# Knysna-RP floorplan and scan check

set failures 0
set platform $::env(PLATFORM_DIR)

# Print one check and its figure
proc check {name passed figure} {
  if {$passed} {
    puts "PASS  $name: $figure"
  } else {
    puts "FAIL  $name: $figure"
    incr ::failures
  }
}

# Stop on a missing input, which must never pass
proc require {path} {
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL  input: $path is missing"
    exit 1
  }
}

set design $::env(CHECK_DESIGN)
set floorplan $::env(CHECK_FLOORPLAN)
require $design
require $floorplan
puts "check: placed design $design, floorplan $floorplan"

# Read the placed design, from a database or from DEF with the kit's LEFs
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Check the outline against the numbers fixed at RTL freeze
# The die is 387.72 by 193.86 um with its northeast quarter notched, and the
# core is inset by 2.16 um (doc/spec.rst, Floorplan).
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die xMax]
set height [$die yMax]
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
set fixed_die [list 0 0 [expr {round(387.72 * $dbu)}] [expr {round(193.86 * $dbu)}]]
set fixed_core [list [expr {round(2.16 * $dbu)}] [expr {round(2.16 * $dbu)}] [expr {round(385.56 * $dbu)}] [expr {round(191.70 * $dbu)}]]
check "outline" [expr {[list [$die xMin] [$die yMin] $width $height] eq $fixed_die}] \
  [format "die %.2f x %.2f um (fixed 387.72 x 193.86)" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
check "core" [expr {[list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] eq $fixed_core}] \
  [format "core %.2f %.2f %.2f %.2f um (fixed 2.16 2.16 385.56 191.70)" [expr {[$core xMin] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# Return 1 when a box reaches into the notch
proc in_notch {box} {
  expr {[$box xMax] > $::half_x && [$box yMax] > $::half_y}
}

# Return the hard placement blockage that covers the core's notch
proc notch_blockage {block} {
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0 && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax] &&
        [$box xMin] <= $::half_x && [$box yMin] <= $::half_y} {
      return $box
    }
  }
  return ""
}

# Check that the notch is blocked for placement, rows and every routing layer
set notch_box [notch_blockage $block]
set notch_rows 0
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr notch_rows
  }
}
set routing_layers 0
set blocked_layers 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  incr routing_layers
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= $half_x && [$box yMin] <= $half_y && [$box xMax] >= $width && [$box yMax] >= $height} {
      incr blocked_layers
      break
    }
  }
}
check "notch keep-out" [expr {$notch_box ne "" && $notch_rows == 0 && $blocked_layers == $routing_layers}] \
  "placement blockage [expr {$notch_box ne "" ? "present" : "missing"}], $notch_rows rows, $blocked_layers of $routing_layers routing layers obstructed"

# Check that nothing sits in the notch
set notch_cells 0
set notch_macros 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    if {[[$inst getMaster] isBlock]} {
      incr notch_macros
    } else {
      incr notch_cells
    }
  }
}
set notch_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        incr notch_pins
      }
    }
  }
}
set notch_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} {
        incr notch_wires
      }
    }
  }
}
check "empty notch" [expr {$notch_cells + $notch_macros + $notch_pins + $notch_wires == 0}] \
  "$notch_cells cells, $notch_macros macros, $notch_pins pins, $notch_wires supply shapes"

# Check the utilization of the L core on the scan netlist at floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set floorplan_notch [notch_blockage $floorplan_block]
if {$floorplan_notch ne ""} {
  set notch_x [expr {min([$core xMax], [$floorplan_notch xMax]) - max([$core xMin], [$floorplan_notch xMin])}]
  set notch_y [expr {min([$core yMax], [$floorplan_notch yMax]) - max([$core yMin], [$floorplan_notch yMin])}]
  set core_area [expr {$core_area - double($notch_x) * $notch_y}]
}
set core_area [expr {$core_area / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / ($dbu * $dbu) / $core_area}]
set target [expr {100.0 * $::env(CORE_UTILIZATION)}]
check "floorplan utilization" [expr {$floorplan_notch ne "" && abs($utilization - $target) <= 1.5}] \
  [format "%.1f%% of the %.0f um2 L core (target %.0f%%)" $utilization $core_area $target]

# Check macro orientation, grid and keep-outs
set grid [expr {round([$tech getManufacturingGrid])}]
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set macros {}
set bad_orient {}
set off_grid {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  lassign [$inst getLocation] x y
  if {$x % max(1, $grid) || $y % max(1, $grid)} {
    lappend off_grid [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($center - $track_origin) % $track_step} {
        lappend off_grid "[$inst getName] pin off the M4 tracks"
      }
      break
    }
  }
}
check "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros"
check "macro orientation" [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? [join $bad_orient {, }] : "all R0, MY, MX or R180"}]
check "macro grid" [expr {[llength $off_grid] == 0}] \
  [expr {[llength $off_grid] ? [join $off_grid {, }] : "on the manufacturing grid, pins on M4 tracks"}]

# Check that each macro is inside the core and that cells keep their distance
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set outside {}
set crowded 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [in_notch $box]} {
    lappend outside [$inst getName]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo + 1 && [$box xMin] < [$keep xMax] + $halo - 1 &&
        [$box yMax] > [$keep yMin] - $halo + 1 && [$box yMin] < [$keep yMax] + $halo - 1} {
      incr crowded
    }
  }
}
check "macros in core" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? [join $outside {, }] : "[llength $macros] inside the L core"}]
check "macro keep-out" [expr {$crowded == 0}] "$crowded cells within $::env(MACRO_HALO) um of a macro"

# Check the bank pairs face each other across their channels
set channels {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![regexp {bank_a(\d)} [$inst getName] -> index]} {
    continue
  }
  set partner [$block findInst [string map [list bank_a$index bank_b$index] [$inst getName]]]
  if {$partner eq "NULL"} {
    lappend channels "bank $index unpaired"
    continue
  }
  set gap [expr {([[$partner getBBox] xMin] - [[$inst getBBox] xMax]) / double($dbu)}]
  set facing [expr {[$inst getOrient] in {MY R180} && [$partner getOrient] in {R0 MX}}]
  if {!$facing || $gap < 12.0 || $gap > 14.0} {
    lappend channels [format "bank %d gap %.2f um %s %s" $index $gap [$inst getOrient] [$partner getOrient]]
  } else {
    lappend channels [format "bank %d %.2f um" $index $gap]
  }
}
check "bank channels" [expr {[llength $channels] == 4 && ![regexp {gap|unpaired} $channels]}] [join $channels {, }]

# Check the notch corner against the fixed numbers
set fixed_corner [list [expr {round(191.70 * $dbu)}] [expr {round(94.77 * $dbu)}]]
set notch_corner [expr {$notch_box ne "" ? [list [$notch_box xMin] [$notch_box yMin]] : {}}]
check "notch corner" [expr {$notch_corner eq $fixed_corner}] \
  [expr {$notch_box ne "" ? [format "blocked from x %.2f, y %.2f um (fixed 191.70, 94.77)" \
    [expr {[$notch_box xMin] / double($dbu)}] [expr {[$notch_box yMin] / double($dbu)}]] : "no notch blockage"}]

# Check the density limit at the inner corner and the room in front of macro pins
# The placer drops the partial blockages after global placement, so they are read at floorplan.
set corner_x [expr {$half_x - ([$die xMax] - [$core xMax])}]
set corner_y [expr {$half_y - ([$die yMax] - [$core yMax])}]
set corner_blockages 0
set pin_blockages 0
foreach blockage [$floorplan_block getBlockages] {
  set box [$blockage getBBox]
  set density [$blockage getMaxDensity]
  if {$density > 0.0 && $density < 100.0 && [$box xMin] <= $corner_x && [$box xMax] >= $corner_x &&
      [$box yMin] <= $corner_y && [$box yMax] >= $corner_y} {
    incr corner_blockages
  } elseif {[$blockage isSoft] && $density == 0.0} {
    incr pin_blockages
  }
}
check "inner corner density" [expr {$corner_blockages > 0}] "$corner_blockages partial blockages at the inner corner"
check "hold buffer room" [expr {$pin_blockages >= [llength $macros]}] "$pin_blockages soft blockages in front of macro pins"

# Return the side of the outline that a pin sits on
proc pin_side {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return none
  }
  set box [$bpin getBBox]
  if {[$box xMin] == 0} {
    return west
  } elseif {[$box yMin] == 0} {
    return south
  } elseif {[$box yMax] == $::half_y && [$box xMin] >= $::half_x} {
    return notch
  } elseif {[$box xMax] == $::width} {
    return east
  }
  return inner
}

# Return a pin's position along its edge
proc pin_position {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Check pin sides
set wrong {}
set counted 0
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  switch -glob -- $name {
    rec_* { set side notch }
    feat_* { set side west }
    default { set side south }
  }
  if {[pin_side $bterm] ne $side} {
    lappend wrong "$name on [pin_side $bterm]"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        lappend wrong "$name above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}
check "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 7] {, }] : "$counted signal pins: record on the notch edge, features west, the rest south"}]

# Check clocks and resets sit near the middle of the south edge
set far {}
foreach name {clk rst_n reg_clk reg_rst_n} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || abs([pin_position $bterm] - $half_x) > $width / 10} {
    lappend far $name
  }
}
check "clock and reset pins" [expr {[llength $far] == 0}] \
  [expr {[llength $far] ? "away from the middle: [join $far {, }]" : "within a tenth of the width of the middle"}]

# Check byte lane order along the record edge
set previous -1
set misordered {}
for {set lane 0} {$lane < 16} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "rec_data\[[expr {8 * $lane + $bit}]\]"
  }
  lappend names "rec_byte_en\[$lane\]"
  set low -1
  set high -1
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend misordered "$name missing"
      continue
    }
    set position [pin_position $bterm]
    if {$low < 0 || $position < $low} {
      set low $position
    }
    set high [expr {max($high, $position)}]
  }
  if {$low <= $previous} {
    lappend misordered "lane $lane"
  }
  set previous $high
}
foreach name {rec_valid rec_ready rec_start rec_end} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [pin_position $bterm] <= $previous} {
    lappend misordered $name
  }
}
check "record lane order" [expr {[llength $misordered] == 0}] \
  [expr {[llength $misordered] ? [join $misordered {, }] : "lanes 0 to 15 west to east, controls east of lane 15"}]

# Check supplies: every cell pin on its net, and the block pins on the top supply layer
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
      }
    }
  }
}
check "supply connections" [expr {$unconnected == 0}] "$unconnected supply pins unconnected"
set supply_layers {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$name none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers "$name [[$box getTechLayer] getName]"
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check "supply pins" [expr {$supply_layers eq [list "VDD $::env(SUPPLY_LAYER)" "VSS $::env(SUPPLY_LAYER)"]}] [join $supply_layers {, }]

# Check the routing layer settings against the specification's
set max_level [$block getMaxRoutingLayer]
set setting_ok [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(SUPPLY_LAYER) eq "M9"}]
if {$max_level > 0} {
  set setting_ok [expr {$setting_ok && $max_level == $top_layer}]
}
check "routing layers" $setting_ok "signals up to $::env(MAX_ROUTING_LAYER) (database [expr {$max_level > 0 ? "M$max_level" : "unset"}]), supply pins on $::env(SUPPLY_LAYER)"

# Follow a scan net through repair buffers to the next chain element
# Returns {kind instance} for a scan flop or lockup latch, {end} at scan_out.
proc next_on_chain {net out_net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {$net eq $out_net} {
      return end
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master_name [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master_name]} {
        return [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master_name]} {
        return [list latch $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name] || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return none
}

# Trace the scan chains from scan_in to scan_out
set lengths {}
set broken {}
set on_chain {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    lappend broken "chain $chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set ended 0
  while {$length < 100000} {
    set step [next_on_chain $net [$out_port getNet]]
    if {$step eq "end"} {
      set ended 1
      break
    } elseif {$step eq "none"} {
      break
    }
    lassign $step kind inst
    if {$kind eq "flop"} {
      if {[dict exists $on_chain $inst]} {
        break
      }
      incr length
      dict set on_chain $inst 1
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended} {
    lappend broken "chain $chain stops after $length flops"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
check "scan chains" [expr {[llength $broken] == 0 && [llength $lengths] == 16 && $::env(SCAN_CHAINS) == 16}] \
  [expr {[llength $broken] ? [join $broken {, }] : "[llength $lengths] chains from scan_in to scan_out"}]
check "scan coverage" [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  check "scan balance" [expr {$spread <= 10.0}] [format "%d to %d flops, spread %.1f%%" $shortest $longest $spread]
}

if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
exit 0
