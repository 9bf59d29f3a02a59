# Knysna-RP freeing of kept wires around a repair

# Destroy the wires of signal nets that pass near any of the given boxes
# Boxes are {x0 y0 x1 y1} in database units, and margin is in microns. A pin
# of a freed net can be boxed in by the kept wires of clean nets, which the
# router's repair passes never rip up (runs/eco2-6.rst). Clock nets and nets
# of more than max_pins pins keep their wires. Returns the names of the nets
# whose wires were destroyed.
proc free_nets_near {block boxes margin max_pins} {
  set bin_size [expr {5 * [$block getDbUnitsPerMicron]}]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]

  # Sort the grown boxes into bins of 5 um
  set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    lassign $grown x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        dict lappend bins $bx,$by $grown
      }
    }
  }

  # Find the nets with a wire shape in a grown box
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set near {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$net getITermCount] + [$net getBTermCount] > $max_pins} {
      continue
    }
    $iterator begin $wire
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
      while {!$hit && [$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set bx [expr {$sx0 / $bin_size}]} {!$hit && $bx <= $sx1 / $bin_size} {incr bx} {
          for {set by [expr {$sy0 / $bin_size}]} {!$hit && $by <= $sy1 / $bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} {
              continue
            }
            foreach grown [dict get $bins $bx,$by] {
              lassign $grown x0 y0 x1 y1
              if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend near $net
    }
  }

  # Destroy their wires
  foreach net $near {
    odb::dbWire_destroy [$net getWire]
  }
  return [lmap net $near {$net getName}]
}
