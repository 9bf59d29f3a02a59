# Knysna-RP repair on the routed database

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] route_sizing.tcl]
set start_time [clock seconds]
load_design $flow_dir/closure.odb
set block [ord::get_db_block]
set repair_dir $flow_dir/repair
set reports $repair_dir/reports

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
puts [format "route_repair: setup %.1f ps and hold %.1f ps against margins of %s and %s ps" \
  $setup_start $hold_start $setup_margin $hold_margin]

# Leave a database without a miss as it is
if {$setup_start >= 0.0 && $hold_start >= 0.0} {
  puts "route_repair: no setup or hold miss, database unchanged"
  write_db $flow_dir/final.odb
  write_def $flow_dir/final.def
  write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $flow_dir/final.v
  exit
}
file mkdir $reports

# Record every cell and the fill before the change
# The decaps carry M1 shapes that the routed wires were drawn around. Fill
# placed again would land elsewhere under wires kept in place, so the fill
# goes back where it stood.
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set before([$inst getName]) [list [$master getName] [$inst getPlacementStatus] {*}[$inst getLocation]]
  if {[$master isFiller]} {
    lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
  }
}
puts "route_repair: [llength $fill] fill cells recorded"

# Take the fill out and start the router's incremental mode
remove_fillers
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Size the failing paths and delay the hold misses
set sized [size_failing_paths route_repair $setup_margin $::env(REPAIR_SETUP_ROUNDS)]
set inserted [delay_hold_misses route_repair route_repair $setup_margin $hold_margin]
puts [format "route_repair: %d cells sized, %d delay cells, setup %.1f ps, hold %.1f ps" \
  [dict size $sized] $inserted [worst max] [worst min]]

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

# Put back the fill that no changed cell covers
# The placer takes no account of fill, so the gaps are found here. A gap is
# what the changed cells and the dropped fill covered before and the changed
# cells do not cover now.
set covered {}
set vacated {}
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  set name [$inst getName]
  if {[info exists before($name)]} {
    lassign $before($name) master_name status x y
    regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavor
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    dict lappend vacated $y [list $x [expr {$x + $width}] $flavor]
  }
}
set restored 0
foreach record $fill {
  lassign $record name master location orient
  lassign $location x y
  set width [$master getWidth]
  set span [list $x [expr {$x + $width}] {}]
  if {[dict exists $covered $y] && [subtract_spans [list $span] [dict get $covered $y]] ne [list $span]} {
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor
    dict lappend vacated $y [list $x [expr {$x + $width}] $flavor]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "route_repair: [llength $changed] cells changed, $restored of [llength $fill] fill cells put back"

# Fill the gaps with plain fillers of the flavor that stood there
# A plain filler has no M1 shape, so it cannot touch a wire kept in place.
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
      set inst [odb::dbInst_create $block $master route_repair_fill_$gap_cells]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr gap_cells
    }
  }
}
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
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt
puts "route_repair: global route done after [expr {[clock seconds] - $start_time}] s"

# Connect the supplies and write the revision for the incremental route
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $repair_dir/route.odb
puts "route_repair: wrote $repair_dir/route.odb after [expr {[clock seconds] - $start_time}] s"
