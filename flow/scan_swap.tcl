# Knysna-RP scan flop swap

source [file join [file dirname [info script]] platform.tcl]
load_design $flow_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# Tie every scan input low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# Swap each plain flop for its scan twin, keeping its name
# The asynchronous reset synchronizer flops have no scan twin and stay.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

# Drive every clock gate's test enable from scan_en
set gates 0
set old_ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net ne $scan_en} {
    if {$net ne "NULL"} {
      $enable disconnect
      lappend old_ties $net
    }
    $enable connect $scan_en
    incr gates
  }
}
puts "scan_swap: $gates clock gates moved to scan_en"

# Remove tie cells left without loads
foreach net [lsort -unique $old_ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Check that every flop left is a scan flop or a reset synchronizer flop
set plain {}
set asynchronous 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASR* $master_name]} {
    incr asynchronous
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
puts "scan_swap: $asynchronous asynchronous synchronizer flops kept"
if {[llength $plain]} {
  error "scan_swap: flops without scan: [join [lrange $plain 0 9] {, }]"
}

write_db $flow_dir/scan.odb
puts "scan_swap: wrote $flow_dir/scan.odb"
