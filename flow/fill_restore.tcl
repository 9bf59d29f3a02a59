# Knysna-RP fill kept in place around a change

# Record the fill cells
# The decaps carry M1 shapes that the routed wires were drawn around. Fill
# placed again would land elsewhere under wires kept in place, so a change on
# a routed database puts the fill back where it stood.
proc record_fill {} {
  set fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    }
  }
  return $fill
}

# Return the spans of a list that a second list leaves free
proc subtract_spans {spans taken} {
  foreach cut $taken {
    lassign $cut cut_low cut_high
    set rest {}
    foreach span $spans {
      lassign $span low high flavor
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend rest $span
        continue
      }
      if {$low < $cut_low} {
        lappend rest [list $low $cut_low $flavor]
      }
      if {$cut_high < $high} {
        lappend rest [list $cut_high $high $flavor]
      }
    }
    set spans $rest
  }
  return $spans
}

# Return a span of a master at a place, with its flavor
proc master_span {master_name x y} {
  regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavor
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  return [list $y [list $x [expr {$x + $width}] $flavor]]
}

# Put back the fill that no changed cell covers, and fill the gaps
# The placer takes no account of fill, so the gaps are found here. A gap is
# what the vacated spans (the changed and removed cells' old places) and the
# dropped fill covered before and the changed cells do not cover now. Each
# gap takes plain fillers of the flavor that stood there, since a plain
# filler has no M1 shape and cannot touch a wire kept in place. Returns the
# fill cells put back and the fillers added.
proc restore_fill {fill changed vacated prefix} {
  set block [ord::get_db_block]
  set covered {}
  foreach inst $changed {
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Put back the fill outside the changed cells
  set restored 0
  foreach record $fill {
    lassign $record name master location orient
    lassign $location x y
    set span [list $x [expr {$x + [$master getWidth]}] {}]
    if {[dict exists $covered $y] && [subtract_spans [list $span] [dict get $covered $y]] ne [list $span]} {
      dict lappend vacated {*}[master_span [$master getName] $x $y]
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }

  # Fill the gaps with plain fillers
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set site [[[ord::get_db] findMaster FILLERxp5_ASAP7_75t_R] getWidth]
  set gap_cells 0
  dict for {y spans} $vacated {
    set taken [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]
    foreach gap [subtract_spans $spans $taken] {
      lassign $gap low high flavor
      for {set x $low} {$x < $high} {incr x $width} {
        set master [[ord::get_db] findMaster [expr {$high - $x >= 2 * $site ? "FILLER" : "FILLERxp5"}]_ASAP7_75t_$flavor]
        set width [$master getWidth]
        set inst [odb::dbInst_create $block $master ${prefix}_fill_$gap_cells]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr gap_cells
      }
    }
  }
  return [list $restored $gap_cells]
}
