# Knysna-RP ECO on a routed database

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_cones.tcl]
source [file join [file dirname [info script]] fill_restore.tcl]
set start_time [clock seconds]
set revision [file tail $flow_dir]
set reports $flow_dir/reports
file mkdir $reports

# Load the start database
load_design $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set routed [grt::have_detailed_routes]
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$route_mode ni {full incremental}} {
  error "eco: ECO_ROUTE is $route_mode, not full or incremental"
}
puts "eco: $revision starts from $::env(ECO_START), [expr {$routed ? "routed, $route_mode route" : {placed only}}]"

# Read the constraints against the built tree
# A placed start has no tree yet, so its clocks stay ideal.
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# Read the start's extracted wires, or estimate them on a placed start
# The extractor rewrites every wire it reads and drops the router's patches,
# so the start is extracted in a run of its own (flow/extract.tcl) and this
# session, which writes the database, only reads the result.
proc load_parasitics {routed corners path} {
  if {$routed} {
    if {![file exists $path]} {
      error "eco: $path is missing, extract the start database first"
    }
    foreach corner $corners {
      read_spef -corner $corner $path
    }
  } else {
    estimate_parasitics -placement
  }
}

# Report the tokenizer loop at the slow corner
proc loop_slack {} {
  set paths [find_timing_paths -path_delay max -corner slow -from [get_cells u_tokenizer.cursor_select*] \
    -to [get_cells u_tokenizer.level_remaining*] -group_path_count 1]
  if {![llength $paths]} {
    error "eco: no path from u_tokenizer.cursor_select to u_tokenizer.level_remaining"
  }
  return [get_property [lindex $paths 0] slack]
}

# Measure the loop and the design before the change
load_parasitics $routed $corners $flow_dir/start.spef
set loop_before [loop_slack]
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: before the change, tokenizer loop %.1f ps, worst setup %.1f ps at SS" $loop_before $worst_before]
report_checks -path_delay max -corner slow -from [get_cells u_tokenizer.cursor_select*] \
  -to [get_cells u_tokenizer.level_remaining*] -fields {fanout cap slew} -digits 1 > $reports/eco_loop_before.txt

# Record every instance's place and size before the change
array set start_place {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(FILLER|DECAP)} $master_name]} {
    set start_place([$inst getName]) [list {*}[$inst getLocation] $master_name]
  }
}

# Record each net's pins, their places and masters before the change
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
array set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_nets([$net getName]) [net_signature $net]
  }
}

# Record and remove the fill
set fill [record_fill]
remove_fillers
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

# Read both netlists
source $flow_dir/synth_table.tcl
eco::read_block old
eco::register_clocks old
eco::register_clocks new
array set eco::old_registers {}
array set new_registers {}
foreach inst [array names eco::old_master] {
  if {[eco::kind $eco::old_master($inst)] eq "register" && [regexp {^(DFF|SDF)} $eco::old_master($inst)]} {
    set eco::old_registers([eco::register_key $inst]) $inst
  }
}
foreach inst [array names eco::new_master] {
  if {[eco::kind $eco::new_master($inst)] eq "register"} {
    set new_registers([eco::register_key $inst]) $inst
  }
}

# Compare registers by name
set added_registers {}
set removed_registers {}
foreach key [array names new_registers] {
  if {![info exists eco::old_registers($key)]} {
    lappend added_registers $key
  }
}
foreach key [array names eco::old_registers] {
  if {![info exists new_registers($key)]} {
    lappend removed_registers $key
  }
}
set added_registers [lsort $added_registers]
set removed_registers [lsort $removed_registers]
puts "eco: [array size new_registers] registers in the new netlist, [llength $added_registers] added, [llength $removed_registers] removed"

# Check that the scan flops kept the synthesized names
# The base flow's scan swap keeps each flop's name, so nearly every start
# register must be found in the new netlist. A low count means that the two
# netlists were named differently, and nothing below would be right.
set matched [expr {[array size eco::old_registers] - [llength $removed_registers]}]
if {$matched < 0.95 * [array size eco::old_registers]} {
  error "eco: only $matched of [array size eco::old_registers] start registers are named in the new netlist"
}

# Find which nets of the two netlists are equal
# Both netlists are written as logic between the same leaves, registers by
# name, and ABC's equivalence classes then show which endpoints changed and
# which start nets the new cones can reuse.
eco::write_blif old $flow_dir/eco_old.blif
eco::write_blif new $flow_dir/eco_new.blif
set unproved [eco::prove $flow_dir/eco_old.blif $flow_dir/eco_new.blif $flow_dir/eco_classes.txt]
eco::read_classes start $flow_dir/eco_classes.txt
puts "eco: equivalence classes read after [expr {[clock seconds] - $start_time}] s, $unproved proofs given up"

# Compare the endpoints' functions
set old_points [eco::endpoints old]
set new_points [eco::endpoints new]
set changed_points {}
dict for {key point} $new_points {
  set net [lindex $point 3]
  if {![dict exists $old_points $key] || ![eco::same start $net old [lindex [dict get $old_points $key] 3]]} {
    lappend changed_points $key
  }
}
puts "eco: [dict size $new_points] endpoints compared, [llength $changed_points] changed or new"

# Compare each clock gate's enable with the new netlist's gate of its registers
# A register that moves to another gate or loses its gate would change the
# clock tree, which the ECO must not do.
array set gate_of {}
foreach key [array names eco::old_registers] {
  if {![info exists new_registers($key)]} {
    continue
  }
  set old_source $eco::old_clock($key)
  set new_source $eco::new_clock($key)
  if {[lindex $old_source 0] ne [lindex $new_source 0]} {
    error "eco: the clock of $key changes from $old_source to $new_source"
  }
  if {[lindex $old_source 0] eq "gate"} {
    set old_gate [lindex $old_source 1]
    if {[info exists gate_of($old_gate)] && $gate_of($old_gate) ne [lindex $new_source 1]} {
      error "eco: clock gate $old_gate serves two gates of the new netlist"
    }
    set gate_of($old_gate) [lindex $new_source 1]
  }
}
set changed_gates {}
foreach old_gate [lsort [array names gate_of]] {
  set new_enable [dict get $eco::new_inputs($gate_of($old_gate)) ENA]
  if {![eco::same start $new_enable old [dict get $eco::old_inputs($old_gate) ENA]]} {
    lappend changed_gates $old_gate
  }
}
puts "eco: [array size gate_of] clock gates compared, [llength $changed_gates] with a changed enable"

# Plan the cones to copy
# Only nets that ABC listed as equal are reused. Its listing misses some equal
# pairs, which then count as changed and are copied, so the plan errs towards
# copying more than it needs.
array set eco::copies {}
foreach key $added_registers {
  set eco::copies($new_registers($key)) 1
}
foreach key $changed_points {
  eco::resolve [lindex [dict get $new_points $key] 3]
}
foreach old_gate $changed_gates {
  eco::resolve [dict get $eco::new_inputs($gate_of($old_gate)) ENA]
}
foreach key $added_registers {
  foreach {pin net} $eco::new_inputs($new_registers($key)) {
    if {$pin ne "CLK"} {
      eco::resolve $net
    }
  }
}
set handle [open $reports/eco_changed.txt w]
puts $handle [join [lsort $changed_points] \n]
close $handle
set copied_logic 0
foreach inst [array names eco::copies] {
  if {[eco::kind $eco::new_master($inst)] eq "logic"} {
    incr copied_logic
  }
}
puts "eco: $copied_logic logic cells and [llength $added_registers] registers to copy, [llength $changed_points] endpoints and [llength $changed_gates] clock gates to move"

# Copy the cones into the start database
eco::create_copies $revision
eco::connect_copies
set scan_enable [[$block findBTerm scan_en] getNet]
foreach key $added_registers {
  set inst $eco::created($new_registers($key))
  if {[$inst findITerm SE] ne "NULL"} {
    eco::attach [$inst findITerm SE] $scan_enable
  }
}

# Move each changed endpoint onto its new cone
# An output port keeps its net, which a new buffer then drives.
foreach key $changed_points {
  if {![dict exists $old_points $key]} {
    continue
  }
  lassign [dict get $old_points $key] type inst pin
  set net [eco::db_net [lindex [dict get $new_points $key] 3]]
  if {$type eq "pin"} {
    eco::attach [[$block findInst $inst] findITerm $pin] $net
  } else {
    set port_net [[$block findBTerm $pin] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        eco::touch $port_net
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] [eco::free_inst_name ${revision}_port_$pin]]
    eco::attach [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $port_net
    lappend eco::port_buffers $buffer
  }
}
foreach old_gate $changed_gates {
  eco::attach [[$block findInst $old_gate] findITerm ENA] [eco::db_net [dict get $eco::new_inputs($gate_of($old_gate)) ENA]]
}

# Take removed registers out of their chains and the design
foreach key $removed_registers {
  set inst [$block findInst $eco::old_registers($key)]
  eco::unstitch $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      eco::touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# Sweep dead gates
set swept [eco::sweep]
puts "eco: [llength $removed_registers] registers and $swept dead cells removed"

# Check that no load was left without a driver
foreach name [array names eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {!$drivers} {
    error "eco: net $name has loads but no driver after the change"
  }
}

# Place the new cells near what they connect to
set new_insts {}
foreach inst [array names eco::created] {
  lappend new_insts $eco::created($inst)
}
if {[info exists eco::port_buffers]} {
  lappend new_insts {*}$eco::port_buffers
}
foreach {source inst} [array get eco::inverters] {
  lappend new_insts $inst
}
eco::initial_places $new_insts

# Hang each new flop on the leaf of a nearby register of its clock
# The nearest register behind the same clock gate, or on the same port when the
# flop is ungated, gives the leaf net. A flop whose gate is new gets a copy of
# the leaf gate on the nearest ungated leaf of that clock. A leaf takes at most
# eight new flops, and a flop more than 10 um from its register is moved beside
# it, since eco2-1 hung 16 counter flops on one leaf up to 53 um away and their
# clock pins reached 298 ps of slew.
array set leaf_added {}
set beside {}
set leaf_gate_master ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set leaf_gate_master [$inst getMaster]
    break
  }
}
array set new_gates {}
foreach key $added_registers {
  set inst $eco::created($new_registers($key))
  lassign [eco::center $inst] x y
  set source $eco::new_clock($key)
  if {[lindex $source 0] eq "other" || $source eq ""} {
    error "eco: the clock of $key comes from $source"
  }
  set peers {}
  foreach other [array names eco::old_registers] {
    if {[info exists new_registers($other)] && $eco::new_clock($other) eq $source} {
      lappend peers $eco::old_registers($other)
    }
  }
  if {![llength $peers] && [lindex $source 0] eq "gate"} {
    set new_gate [lindex $source 1]
    if {![info exists new_gates($new_gate)]} {
      set gate_port [eco::clock_port [$block findNet [dict get $eco::new_inputs($new_gate) CLK]]]
      regsub {\\\[[0-9]+\\\]$} $key {} stem
      set gate [odb::dbInst_create $block $leaf_gate_master [eco::free_inst_name ${stem}_clock_gate]]
      eco::attach [$gate findITerm ENA] [eco::db_net [dict get $eco::new_inputs($new_gate) ENA]]
      eco::attach [$gate findITerm SE] $scan_enable
      set gated_net [odb::dbNet_create $block [eco::free_net_name ${stem}_clock_gate_net]]
      $gated_net setSigType CLOCK
      [$gate findITerm GCLK] connect $gated_net
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      lappend new_insts $gate
      set new_gates($new_gate) $gate
      set ungated {}
      foreach other [array names eco::old_registers] {
        if {$eco::old_clock($other) eq [list port $gate_port]} {
          lappend ungated $eco::old_registers($other)
        }
      }
      set best ""
      set best_distance -1
      foreach name $ungated {
        lassign [eco::center [$block findInst $name]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      eco::attach [$gate findITerm CLK] [[[$block findInst $best] findITerm CLK] getNet]
      puts "eco: new clock gate [$gate getName] on the leaf of $best"
    }
    eco::attach [$inst findITerm CLK] [[$new_gates($new_gate) findITerm GCLK] getNet]
    continue
  }

  # Rank the registers by distance
  set ranked {}
  foreach name $peers {
    set other [$block findInst $name]
    if {$other eq "NULL"} {
      continue
    }
    lassign [eco::center $other] other_x other_y
    lappend ranked [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
  }

  # Take the nearest leaf with room
  set best ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry distance other
    set leaf [[$other findITerm CLK] getNet]
    if {![info exists leaf_added([$leaf getName])] || $leaf_added([$leaf getName]) < 8} {
      set best $other
      set best_distance $distance
      break
    }
  }
  if {$best eq ""} {
    error "eco: no leaf with room for $key"
  }
  set leaf [[$best findITerm CLK] getNet]
  incr leaf_added([$leaf getName])
  eco::attach [$inst findITerm CLK] $leaf
  puts [format "eco: %s on leaf %s, %.1f um from %s" [$inst getName] [$leaf getName] \
    [expr {double($best_distance) / $dbu}] [$best getName]]

  # Move a distant flop beside its register
  if {$best_distance > 10 * $dbu} {
    $inst setLocation {*}[$best getLocation]
    lappend beside $inst
  }
}

# Stitch each new scan flop after a nearby flop of its clock
# Of the eight nearest chain members, the flop goes behind one that shares its
# leaf and whose successor does too, so that the new links see no skew in
# shift (eco1-1 missed hold at FF on such a link). Among equals, the shortest
# chain wins, so that the chains stay balanced. A member whose successor is
# the lockup latch or another clock's flop is passed over.
set chains [eco::scan_chains $::env(SCAN_CHAINS)]
array set chain_of {}
set lengths {}
set index 0
foreach chain $chains {
  foreach member $chain {
    set chain_of($member) $index
  }
  lappend lengths [llength $chain]
  incr index
}
foreach key $added_registers {
  set inst $eco::created($new_registers($key))
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [eco::clock_port [[$inst findITerm CLK] getNet]]
  lassign [eco::center $inst] x y
  set nearby {}
  foreach {member chain} [array get chain_of] {
    lassign [eco::center $member] member_x member_y
    lappend nearby [list [expr {abs($member_x - $x) + abs($member_y - $y)}] $member $chain]
  }
  set candidates {}
  foreach entry [lsort -integer -index 0 $nearby] {
    set member [lindex $entry 1]
    if {[llength $candidates] == 8} {
      break
    }
    if {![string match SDF* [[$member getMaster] getName]]
        || [eco::clock_port [[$member findITerm CLK] getNet]] ne $port} {
      continue
    }
    set load [eco::chain_load $member]
    if {$load ne "" && [string match DLL* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    if {$load ne "" && [string match SDF* [[[$load getInst] getMaster] getName]]
        && [eco::clock_port [[[$load getInst] findITerm CLK] getNet]] ne $port} {
      continue
    }
    lappend candidates $entry
  }
  if {![llength $candidates]} {
    error "eco: no chain member of clock $port for $key"
  }
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  set best_score -1
  foreach candidate $candidates {
    set member [lindex $candidate 1]
    set load [eco::chain_load $member]
    set score [expr {[[$member findITerm CLK] getNet] eq $leaf}]
    if {$load eq "" || [[[$load getInst] findITerm CLK] getNet] eq $leaf} {
      incr score
    }
    if {$score > $best_score
        || ($score == $best_score && [lindex $lengths [lindex $candidate 2]] < [lindex $lengths [lindex $best 2]])} {
      set best $candidate
      set best_score $score
    }
  }
  lassign $best distance member chain
  eco::stitch_after $member $inst
  set chain_of($inst) $chain
  lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
  puts [format "eco: %s stitched into chain %d after %s" [$inst getName] $chain [$member getName]]
}

# Check the chains' balance
set chains [eco::scan_chains $::env(SCAN_CHAINS)]
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "eco: %d chains, %d to %d elements, spread %.1f%%" [llength $chains] $shortest $longest $spread]
set handle [open $reports/eco_scan_chains.txt w]
set index 0
foreach chain $chains {
  puts $handle [format "chain %2d  length %4d  ends at %s" $index [llength $chain] [[lindex $chain end] getName]]
  incr index
}
close $handle
if {$spread > 10.0} {
  error "eco: chain spread $spread% is over 10%"
}

# Place the new cells with every other cell locked
# The placer spreads the new cells from their seeds among the locked ones, and
# the detailed placer then legalizes them alone.
proc legalize {{spread 0}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists ::movable([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$spread} {
    global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# Spread the cells with the moved flops held beside their registers
array set movable {}
foreach inst $new_insts {
  set movable([$inst getName]) 1
}
foreach inst $beside {
  unset movable([$inst getName])
}
legalize 1

# Legalize the moved flops alone
array unset movable
foreach inst $beside {
  set movable([$inst getName]) 1
}
if {[llength $beside]} {
  legalize
  puts "eco: [llength $beside] new flops moved beside their registers"
}
foreach inst $new_insts {
  set movable([$inst getName]) 1
}
check_placement -verbose
puts "eco: [llength $new_insts] new cells placed after [expr {[clock seconds] - $start_time}] s"

# Estimate the new and changed nets
# On a routed start the other nets take their extracted parasitics again. The
# estimate comes first, because it prepares the parasitics that a single net's
# estimate needs.
estimate_parasitics -placement
if {$routed} {
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/start.spef
  }
  est::set_parasitics_src placement
  foreach name [array names eco::touched] {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
}
set loop_placed [loop_slack]
puts [format "eco: after placing, tokenizer loop %.1f ps, worst setup %.1f ps at SS" \
  $loop_placed [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Repair the new cones within the move limit
# Setup is repaired on every miss with a margin for the routing that follows,
# since the first trial ended 37 ps short with the base flow's tenth of the
# misses (runs/eco1-route.rst). The shift paths need hold repair too, so
# scan_en is freed.
unset_case_analysis [get_ports scan_en]
array set before_repair {}
foreach inst [$block getInsts] {
  set before_repair([$inst getName]) [[$inst getMaster] getName]
}

# Repair slew with the route stage's margin when the wires are kept
# That mode repairs on placement parasitics only. In run eco2-5 this repair
# found 18 slew violations, and the routed revision had 290 pins over 300 ps.
if {$routed && $route_mode eq "incremental"} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin 10
} else {
  repair_design
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 40 -verbose
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 1 -max_passes 10 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "eco: hold repair stopped at its buffer bound"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_repair($name)] || $before_repair($name) ne [[$inst getMaster] getName]} {
    set movable($name) 1
  }
}
legalize
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
puts "eco: repair done after [expr {[clock seconds] - $start_time}] s"

# Keep the start's wires on unchanged nets
# The fill goes back where it stood around the changed cells, and only the
# nets whose pins, places or masters changed lose their wires. A full global
# route then routes only the nets without wires, so that their guides reach
# the new pins, and the kept nets keep their wires and guides. The global
# router's incremental mode routes nothing in a session that has not routed
# globally, and with it the new nets reached the detailed router without
# guides (runs/eco1-8.rst). The repair on the global route is left to the
# closure round and the repair stage.
if {$routed && $route_mode eq "incremental"} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
  set changed {}
  set vacated {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_place($name)]} {
      lappend changed $inst
      continue
    }
    lassign $start_place($name) x y start_master
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $start_place($name)} {
      lappend changed $inst
      dict lappend vacated {*}[master_span $start_master $x $y]
    }
  }
  foreach {name place} [array get start_place] {
    if {[$block findInst $name] eq "NULL"} {
      lassign $place x y start_master
      dict lappend vacated {*}[master_span $start_master $x $y]
    }
  }
  lassign [restore_fill $fill $changed $vacated $revision] restored gap_cells
  puts "eco: [llength $changed] cells changed, $restored of [llength $fill] fill cells put back, $gap_cells fillers in the gaps"
  check_placement -verbose

  # Free the changed nets for the router
  set destroyed 0
  set changed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[info exists start_nets($name)] && $start_nets($name) eq [net_signature $net]} {
      continue
    }
    incr changed_nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed of $changed_nets changed nets destroyed"
  pin_access
  global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
  puts "eco: global routing done after [expr {[clock seconds] - $start_time}] s"
}

# Route the revision globally from scratch
# In the full route mode every signal wire is destroyed here, and the base
# flow's detailed routing stage routes the revision from a full global route.
if {$routed && $route_mode eq "full"} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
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
  puts "eco: wires of $destroyed nets destroyed"
  pin_access
  global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
  puts "eco: global routing done after [expr {[clock seconds] - $start_time}] s"
}

# Repair again on the global route
# The copied cones came out far worse routed than their placement estimate
# (runs/eco1-1.rst). Reused start nets took up to 160 loads, and the loop lost
# 90 ps between the two. Slew takes the base flow's margin at this stage, and
# setup and hold are repaired on the global route's parasitics.
proc reroute {stage} {
  global block movable before_repair reports
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_repair($name)] || $before_repair($name) ne [[$inst getMaster] getName]} {
      set movable($name) 1
    }
  }
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$stage.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
}
set loop_global $loop_placed
set worst_global [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$routed && $route_mode eq "full"} {
  estimate_parasitics -global_routing
  set loop_global [loop_slack]
  set worst_global [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco: at global route, tokenizer loop %.1f ps, worst setup %.1f ps at SS" $loop_global $worst_global]
  unset_case_analysis [get_ports scan_en]
  array unset before_repair
  foreach inst [$block getInsts] {
    set before_repair([$inst getName]) [[$inst getMaster] getName]
  }
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin 10
  reroute design
  puts [format "eco: after slew repair, tokenizer loop %.1f ps, worst setup %.1f ps at SS" \
    [loop_slack] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

  # Bound the setup repair by its iterations
  # On placement parasitics it spent most of its 2,480 iterations within
  # 0.2 ps of where it ended.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 40 \
    -max_iterations $::env(ECO_ROUTE_ITERATIONS) -verbose
  if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 1 -max_passes 10 -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair stopped at its buffer bound"
  }
  reroute timing
  set_case_analysis 0 [get_ports scan_en]
  puts "eco: repair on the global route done after [expr {[clock seconds] - $start_time}] s"
}

# Count added, removed, resized and moved cells as the frozen check does
set added 0
set moved 0
set resized 0
set removed_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    incr added
    continue
  }
  lassign $start_place($name) x y start_master
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y} {
    incr moved
  }
  if {$start_master ne $master_name} {
    incr resized
  }
}
set placed_start 0
foreach {name place} [array get start_place] {
  if {![string match TAPCELL* [lindex $place 2]]} {
    incr placed_start
  }
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
set moved_share [expr {100.0 * $moved / $placed_start}]
puts [format "eco: %d cells added, %d removed, %d resized, %d moved (%.2f%% of %d)" \
  $added $removed_cells $resized $moved $moved_share $placed_start]
if {$moved_share > 2.0} {
  error "eco: $moved cells moved, over 2% of $placed_start"
}


# Connect the supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Write the revision for the base flow's detailed routing stage
write_guides $flow_dir/route.guide
write_db $flow_dir/route.odb
puts "eco: wrote $flow_dir/route.odb after [expr {[clock seconds] - $start_time}] s"

# Measure the loop on global-route parasitics
# In the incremental mode the kept wires take their extracted parasitics and
# the freed nets a placement estimate, since the estimator does not read the
# incremental global route.
if {$routed && $route_mode eq "incremental"} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/start.spef
  }
  est::set_parasitics_src placement
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net ne "NULL"} {
        est::estimate_parasitic_net $sta_net
      }
    }
  }
} else {
  estimate_parasitics -global_routing
}
set loop_after [loop_slack]
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -corner slow -from [get_cells u_tokenizer.cursor_select*] \
  -to [get_cells u_tokenizer.level_remaining*] -fields {fanout cap slew} -digits 1 > $reports/eco_loop_after.txt
set handle [open $reports/eco_summary.txt w]
foreach channel [list stdout $handle] {
  puts $channel "eco: $revision from $::env(ECO_START)"
  puts $channel "eco: [llength $changed_points] endpoints and [llength $changed_gates] clock gates changed"
  puts $channel "eco: [llength $added_registers] registers added: [join $added_registers { }]"
  puts $channel "eco: [llength $removed_registers] registers removed: [join $removed_registers { }]"
  puts $channel "eco: $copied_logic logic cells copied, $swept dead cells swept"
  puts $channel [format "eco: %d cells added, %d removed, %d resized, %d moved (%.2f%% of %d)" \
    $added $removed_cells $resized $moved $moved_share $placed_start]
  puts $channel [format "eco: scan chains %d to %d elements, spread %.1f%%" $shortest $longest $spread]
  puts $channel [format "eco: tokenizer loop at SS %.1f ps before, %.1f ps at global route before its repair, %.1f ps after" \
    $loop_before $loop_global $loop_after]
  puts $channel [format "eco: worst setup at SS %.1f ps before, %.1f ps at global route before its repair, %.1f ps after" \
    $worst_before $worst_global $worst_after]
  puts $channel "eco: run time [expr {[clock seconds] - $start_time}] s with $::env(THREADS) threads"
}
close $handle
