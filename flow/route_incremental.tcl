# Knysna-RP incremental detailed routing of a repaired revision

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]

# Route the repair stage's folder unless told otherwise
set route_dir [expr {[info exists ::env(ROUTE_DIR)] ? $::env(ROUTE_DIR) : "$flow_dir/repair"}]
set reports $route_dir/reports
file mkdir $reports
load_design $route_dir/route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Lift the clock nets' non-default rules for the route
# Read back, a routed database showed the router about 1,400 spacing
# violations between the clock nets' cell pins and the supply rails, which the
# sign-off deck does not flag and no pass mends (runs/eco1-5.rst). They come
# from the tree's double-spacing rules. With the rules lifted the router sees
# only real violations, and the rules go back on the nets before the write.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set lifted [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "route_incremental: [dict size $lifted] non-default rules lifted"

# Route the nets without wires in detail
# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). That net's wire is destroyed too and the route runs again.
proc route_unrouted_nets {} {
  global reports block
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    set log $reports/droute_attempt_$attempt.log
    set command [list detailed_route -output_drc $reports/droute_drc.rpt -drc_report_iter_step 5 \
                   -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "route_incremental: cannot find $inst_name after DRT-1231"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "route_incremental: attempt $attempt stopped on $inst_name/$pin_name, wire of [$net getName] destroyed"
  }
  error "route_incremental: detailed routing stopped eight times"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "route_incremental: $unrouted nets to route"
route_unrouted_nets
puts "route_incremental: detailed routing done after [expr {[clock seconds] - $start_time}] s"

# Count the router's violations and the signal nets they name
proc read_violations {} {
  global reports block
  set handle [open $reports/droute_drc.rpt]
  set violations 0
  set nets {}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {[string match "srcs:*" $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  close $handle
  return [list $violations [dict keys $nets]]
}
lassign [read_violations] violations violation_nets
puts "route_incremental: $violations router violations"

# Route the nets of violations the router left again from nothing
# Shorts on M2 and M3 stood unchanged from the eighth pass on in ECO 1's
# route (runs/eco1-8.rst). With those nets' wires destroyed the router
# routes them again around the kept wires. Freeing the clean nets within 1 um
# of each violation as well made a crowded region worse, 955 violations
# becoming 2,109 (runs/eco2-7.rst).
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set freed 0
  foreach name $violation_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  puts "route_incremental: violation round $round freed $freed nets"
  route_unrouted_nets
  lassign [read_violations] violations violation_nets
  puts "route_incremental: $violations router violations after round $round"
}

# Refuse a route that still has violations
# Without this the stage wrote its database anyway, and the violations
# surfaced only at sign-off.
if {$violations > 0} {
  error "route_incremental: $violations router violations remain after the violation rounds"
}

# Repair antennas once, and route again
if {[check_antennas -report_file $reports/route_incremental_antennas.txt]} {
  repair_antennas
  route_unrouted_nets
  if {[check_antennas -report_file $reports/route_incremental_antennas.txt]} {
    puts "route_incremental: antenna violations remain after one round"
  }
}

# Put the non-default rules back
foreach {name rule} $lifted {
  [$block findNet $name] setNonDefaultRule $rule
}

# Connect the supplies and write the database for the closure round
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $route_dir/droute.odb
puts "route_incremental: wrote $route_dir/droute.odb after [expr {[clock seconds] - $start_time}] s"
