# Knysna-RP abstract route trial

set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# Read the technology and the abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff/knysna_rp.lef
set db [ord::get_db]
set master [$db findMaster knysna_rp]
if {$master eq "NULL"} {
  puts "FAIL  abstract route: no knysna_rp in $handoff/knysna_rp.lef"
  exit 1
}

# Build a top with one slice
# The slice sits 43.2 um in from the top's corner, a multiple of every
# layer's track pitch, so its pins stay on the top's tracks.
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] top]
set dbu [$block getDbUnitsPerMicron]
set margin 43.2
set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
$block setDieArea [odb::new_Rect 0 0 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
source $platform/openRoad/make_tracks.tcl
set inst [odb::dbInst_create $block $master u_slice]
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM

# Bring one pin of each signal edge out to the top's edge
# rec_data[0] leaves north across the notch, feat_data[0] west, and clk and
# reg_rdata[31] south.
set nets {}
foreach {pin_name side} {rec_data[0] north feat_data[0] west clk south reg_rdata[31] south} {
  set mterm [$master findMTerm $pin_name]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {$margin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {$margin + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net_name "port_[string map {[ _ ] {}} $pin_name]"
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $pin_name] connect $net
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType [$mterm getIoType]
  set depth [expr {[$box xMax] - [$box xMin]}]
  set across [expr {[$box yMax] - [$box yMin]}]
  if {$side ne "west"} {
    lassign [list $across $depth] depth across
  }
  set center_x [expr {round($x * $dbu)}]
  set center_y [expr {round($y * $dbu)}]
  set top [expr {round($height * $dbu)}]
  set pin_box [dict get [list \
    north [list [expr {$center_x - $across / 2}] [expr {$top - $depth}] [expr {$center_x + $across / 2}] $top] \
    west [list 0 [expr {$center_y - $across / 2}] $depth [expr {$center_y + $across / 2}]] \
    south [list [expr {$center_x - $across / 2}] 0 [expr {$center_x + $across / 2}] $depth]] $side]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$box getTechLayer] {*}$pin_box
  $bpin setPlacementStatus PLACED
  lappend nets $net
  puts "abstract_route: $pin_name on $layer leaves $side"
}

# Route the trial nets
set_routing_layers -signal M2-M7
global_route
set drc_report $handoff/logs/abstract_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 0

# Count the router's violations and the routed nets
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report r]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set routed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set passed [expr {$violations == 0 && $routed == [llength $nets]}]
puts [format "%s  abstract route: %d of %d nets routed to the slice's pins, %d violations" \
  [expr {$passed ? "PASS" : "FAIL"}] $routed [llength $nets] $violations]
exit [expr {!$passed}]
