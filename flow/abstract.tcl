# Knysna-RP abstract view

source [file join [file dirname [info script]] platform.tcl]
set design $::env(HANDOFF_DESIGN)
set handoff $::env(HANDOFF_DIR)
puts "abstract: reading $design"
load_design $design
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print one check and count a failure
proc check {name passed figure} {
  if {$passed} {
    puts "PASS  $name: $figure"
  } else {
    puts "FAIL  $name: $figure"
    incr ::failures
  }
}

# Format a database length in microns
proc microns {value} {
  set text [format %.4f [expr {$value / double($::dbu)}]]
  return [string trimright [string trimright $text 0] .]
}

# Find the notch as the routing obstruction in the die's northeast corner
# The floorplan blocks the notch on every routing layer, so the box must be
# the same on each of them.
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == $width && [$box yMax] == $height} {
    dict set notch_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
    lappend routing_layers $layer
  }
}
set notch [lsort -unique [dict values $notch_boxes]]
check "notch" [expr {[llength $notch] == 1 && [dict size $notch_boxes] >= [llength $routing_layers]}] \
  "[dict size $notch_boxes] layers blocked from [join [lmap value [lindex $notch 0] {microns $value}] { }]"
if {[llength $notch] != 1} {
  exit 1
}
set notch [lindex $notch 0]
lassign $notch notch_x notch_y
set handle [open $handoff/work/notch.txt w]
puts $handle [join [lmap value $notch {microns $value}] " "]
close $handle

# Test whether a box's interior meets the notch
proc in_notch {box} {
  lassign $::notch x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Check that no cell, strap or pin enters the notch
# Signal wires are checked in the GDS, where every mask layer is seen at once.
set cells 0
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    incr cells
  }
}
check "notch cells" [expr {$cells == 0}] "$cells instances"
set straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if {[in_notch $wire_box]} {
        incr straps
      }
    }
  }
}
check "notch straps" [expr {$straps == 0}] "$straps supply shapes"
set pins_inside 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        incr pins_inside
      }
    }
  }
}
check "notch pins" [expr {$pins_inside == 0}] "$pins_inside pin shapes"

# Describe the L as the die less the notch
# The kit's technology LEF defines no OVERLAP layer, so the L is given by
# obstructions alone: two boxes on every layer, and nothing over the notch.
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

# Cut an obstruction set around a layer's pins
# The L is split on a grid of every box edge, the cells inside the L and
# outside every cutout are kept, and runs of kept cells are merged back
# into rectangles, first along x and then along y.
proc cut_boxes {outline cutouts} {
  set xs {}
  set ys {}
  foreach box [concat $outline $cutouts] {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set bands {}
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    set runs {}
    set start ""
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set kept 0
      if {$i < [llength $xs] - 1} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        foreach box $outline {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set kept 1
            break
          }
        }
        foreach box $cutouts {
          lassign $box x0 y0 x1 y1
          if {$kept && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set kept 0
            break
          }
        }
      }
      if {$kept && $start eq ""} {
        set start [lindex $xs $i]
      } elseif {!$kept && $start ne ""} {
        lappend runs [list $start [lindex $xs $i]]
        set start ""
      }
    }
    lappend bands [list [lindex $ys $j] [lindex $ys $j+1] $runs]
  }
  set boxes {}
  set open {}
  foreach band $bands {
    lassign $band y0 y1 runs
    set next {}
    foreach run $runs {
      if {[dict exists $open $run]} {
        dict set next $run [dict get $open $run]
      } else {
        dict set next $run $y0
      }
    }
    dict for {run bottom} $open {
      if {![dict exists $next $run]} {
        lappend boxes [list [lindex $run 0] $bottom [lindex $run 1] $y0]
      }
    }
    set open $next
    set top $y1
  }
  dict for {run bottom} $open {
    lappend boxes [list [lindex $run 0] $bottom [lindex $run 1] $top]
  }
  return $boxes
}

# Collect each layer's pin shapes, grown by two track pitches
# An obstruction over a pin leaves the router no access to it (DRT-0073).
# One pitch was not enough either, because the router spaces an access wire
# from an obstruction as from wide metal, 0.072 um on M4 and M5.
set cutouts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set clearance [expr {2 * [$layer getPitch]}]
      dict lappend cutouts [$layer getName] [list \
        [expr {max(0, [$box xMin] - $clearance)}] [expr {max(0, [$box yMin] - $clearance)}] \
        [expr {min($width, [$box xMax] + $clearance)}] [expr {min($height, [$box yMax] + $clearance)}]]
    }
  }
}

# Write the macro header
set lef_path $handoff/knysna_rp.lef
set lef [open $lef_path w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO knysna_rp"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN knysna_rp 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"

# Write every pin with its shapes
set signal_pins 0
set supply_pins 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    set layer_name ""
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $layer_name} {
        set layer_name [[$box getTechLayer] getName]
        puts $lef "      LAYER $layer_name ;"
      }
      puts $lef "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
  if {$use in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}

# Write the L as obstructions from M1 up to the supply pins' layer
# Layers above it, where the chip may put its bumps, stay open.
set top_level 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set obstruction_count 0
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set levels [list [$layer getRoutingLevel]]
  } elseif {[$layer getType] eq "CUT"} {
    set levels [list [[$layer getLowerLayer] getRoutingLevel] [[$layer getUpperLayer] getRoutingLevel]]
  } else {
    continue
  }
  if {[tcl::mathfunc::min {*}$levels] < 1 || [tcl::mathfunc::max {*}$levels] > $top_level} {
    continue
  }
  set layer_name [$layer getName]
  set boxes $outline
  if {[dict exists $cutouts $layer_name]} {
    set boxes [cut_boxes $outline [dict get $cutouts $layer_name]]
  }
  puts $lef "    LAYER $layer_name ;"
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    puts $lef "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
    incr obstruction_count
  }
}
puts $lef "  END"
puts $lef "END knysna_rp"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: wrote $lef_path with $signal_pins signal pins, $supply_pins supply pins and $obstruction_count obstruction boxes"

# Read the abstract back as a library cell
read_lef $lef_path
set master [[ord::get_db] findMaster knysna_rp]
check "abstract read" [expr {$master ne "NULL"}] "master knysna_rp from $lef_path"
if {$master eq "NULL"} {
  exit 1
}
check "abstract size" [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  "[microns [$master getWidth]] x [microns [$master getHeight]] um"

# Compare every pin's shapes with the database's
set pin_mismatches 0
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    incr pin_mismatches
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found]} {
    incr pin_mismatches
  }
}
check "abstract pins" [expr {$pin_mismatches == 0 && [llength [$master getMTerms]] == [llength [$block getBTerms]]}] \
  "[llength [$master getMTerms]] pins read back, $pin_mismatches differ from the database"

# Check that the obstructions cover the L, spare the notch and clear every pin
set covered {}
set over_notch 0
set over_pins 0
foreach box [$master getObstructions] {
  set layer_name [[$box getTechLayer] getName]
  dict incr covered $layer_name [expr {([$box xMax] - [$box xMin]) * wide([$box yMax] - [$box yMin])}]
  if {[in_notch $box]} {
    incr over_notch
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] eq $layer_name && [$pin_box xMax] > [$box xMin] && [$pin_box xMin] < [$box xMax] \
            && [$pin_box yMax] > [$box yMin] && [$pin_box yMin] < [$box yMax]} {
          incr over_pins
        }
      }
    }
  }
}
set l_area [expr {wide($width) * $height - wide($width - $notch_x) * ($height - $notch_y)}]
set full_layers 0
dict for {layer_name area} $covered {
  if {![dict exists $cutouts $layer_name] && $area == $l_area} {
    incr full_layers
  }
}
check "abstract obstructions" [expr {$over_notch == 0 && $over_pins == 0}] \
  "[dict size $covered] layers, $over_notch boxes in the notch, $over_pins over a pin"
check "abstract outline" [expr {$full_layers == [dict size $covered] - [dict size $cutouts]}] \
  [format "%d layers without pins cover the L of %.1f um2" $full_layers [expr {$l_area / double($dbu * $dbu)}]]

if {$failures} {
  puts "abstract: $failures checks failed"
  exit 1
}
puts "abstract: all checks passed"
