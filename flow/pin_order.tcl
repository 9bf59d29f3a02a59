# Knysna-RP pin order

source [file join [file dirname [info script]] platform.tcl]
set design $::env(PIN_DESIGN)
set output $::env(PIN_ORDER_FILE)
puts "pin_order: reading $design"

# Load a database, or a DEF on the kit's LEFs
if {![file exists $design]} {
  puts "pin_order: $design is missing"
  exit 1
}
if {[file extension $design] eq ".def"} {
  read_def $design
} else {
  load_design $design
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# Find the notch corner from the routing obstruction in the northeast corner
set notch_x ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == $width && [$box yMax] == $height && [[$box getTechLayer] getType] eq "ROUTING"} {
    set notch_x [$box xMin]
    set notch_y [$box yMin]
  }
}
if {$notch_x eq ""} {
  puts "pin_order: no notch obstruction found"
  exit 1
}

# Name the L edge that a pin shape touches
# Each edge is walked from its west or south end, so order rises with x on
# the south, north and notch south edges and with y on the others.
proc edge_of {box} {
  upvar #0 width width height height notch_x notch_x notch_y notch_y
  if {[$box xMin] == 0} {
    return [list west [$box yMin]]
  } elseif {[$box yMin] == 0} {
    return [list south [$box xMin]]
  } elseif {[$box xMax] == $width} {
    return [list east [$box yMin]]
  } elseif {[$box yMax] == $height} {
    return [list north [$box xMin]]
  } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
    return [list notch_south [$box xMin]]
  } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
    return [list notch_west [$box yMin]]
  }
  return [list inside [$box xMin]]
}

# Collect a row for each pin shape
# Supply pins are the M9 straps over the whole block, listed as area shapes
# from west to east.
set rows {}
foreach bterm [$block getBTerms] {
  set direction [string tolower [$bterm getIoType]]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {$supply} {
        lassign [list area [$box xMin]] edge key
      } else {
        lassign [edge_of $box] edge key
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend rows [list $edge $key [$bterm getName] $direction [[$box getTechLayer] getName] $x $y]
    }
  }
}

# Number the pins along each edge and write the table
set edge_rank {south 0 east 1 notch_south 2 notch_west 3 north 4 west 5 inside 6 area 7}
set rows [lsort -command {apply {{a b} {
  upvar #0 edge_rank rank
  set by_edge [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
  if {$by_edge != 0} {
    return $by_edge
  }
  set by_position [expr {[lindex $a 1] - [lindex $b 1]}]
  if {$by_position != 0} {
    return $by_position
  }
  return [string compare [lindex $a 2] [lindex $b 2]]
}}} $rows]
set source [expr {[info exists ::env(PIN_ORDER_SOURCE)] ? $::env(PIN_ORDER_SOURCE) : $design}]
set handle [open $output w]
puts $handle "# Written by flow/pin_order.tcl from $source"
puts $handle [format "%-12s %5s  %-18s %-9s %-5s %10s %10s" "# edge" order pin direction layer "x (um)" "y (um)"]
set order 0
set previous ""
set counts {}
foreach row $rows {
  lassign $row edge key name direction layer x y
  set order [expr {$edge eq $previous ? $order + 1 : 1}]
  set previous $edge
  dict incr counts $edge
  puts $handle [format "%-12s %5d  %-18s %-9s %-5s %10.3f %10.3f" $edge $order $name $direction $layer $x $y]
}
close $handle
dict for {edge count} $counts {
  puts "pin_order: $edge $count"
}
puts "pin_order: wrote [llength $rows] pin shapes of [llength [$block getBTerms]] pins to $output"
if {[dict exists $counts inside]} {
  puts "pin_order: [dict get $counts inside] pin shapes lie on no edge of the L"
  exit 1
}

# Compare with the committed table, its first line aside
if {![info exists ::env(PIN_ORDER_REFERENCE)]} {
  exit 0
}
set reference $::env(PIN_ORDER_REFERENCE)
if {![file exists $reference] || [file size $reference] == 0} {
  puts "FAIL  pin order: $reference is missing or empty"
  exit 1
}
set handle [open $reference r]
set expected [lrange [split [string trimright [read $handle] \n] \n] 1 end]
close $handle
set handle [open $output r]
set found [lrange [split [string trimright [read $handle] \n] \n] 1 end]
close $handle
set differences 0
for {set index 0} {$index < max([llength $expected], [llength $found])} {incr index} {
  set want [lindex $expected $index]
  set have [lindex $found $index]
  if {$want ne $have} {
    incr differences
    if {$differences <= 10} {
      puts "pin_order: line [expr {$index + 2}] should read: $want"
      puts "pin_order: line [expr {$index + 2}] reads:       $have"
    }
  }
}
if {$differences} {
  puts "FAIL  pin order: $differences of [llength $expected] lines differ from $reference"
  exit 1
}
puts "PASS  pin order: [llength $rows] pin shapes match $reference"
