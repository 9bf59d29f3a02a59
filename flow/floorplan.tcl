# Knysna-RP floorplan

source [file join [file dirname [info script]] platform.tcl]

# Load the synthesized netlist
load_design $flow_dir/synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cell area as the scan netlist will have it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: scan netlist cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Fix the L outline
# The outline was derived once at RTL freeze from the frozen netlist at 46%
# (doc/spec.rst, Floorplan). A later netlist moves utilization, never the
# outline, and the die is 2H by H less its northeast quarter.
set margin 2.16
set width 387.72
set height 193.86
set half_width [expr {$width / 2.0}]
set half_height [expr {$height / 2.0}]
set core_area [expr {1.5 * $height * $height - 6.0 * $margin * $height + 4.0 * $margin * $margin}]
puts [format "floorplan: die %.2f x %.2f um, L core %.0f um2, utilization %.1f%%" \
  $width $height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Draw the die and core as the L's bounding boxes
# A six-point die passes every stage up to global placement, but the detailed
# placer's checks then reject cells beside the inner corner (DPL-0004), so
# the notch is blocked for placement, routing and the grid instead.
set core_left $margin
set core_bottom $margin
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set corner_x [expr {$half_width - $margin}]
set corner_y [expr {$half_height - $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Cut the rows short of the notch
set tech [[ord::get_db] getTech]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($corner_y * $dbu) || [$box xMax] <= round($corner_x * $dbu)} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set sites [expr {(round($corner_x * $dbu) - $x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
}

# Block the notch for placement and for routing on every layer
odb::dbBlockage_create $block [expr {round($corner_x * $dbu)}] [expr {round($corner_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
      [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
  }
}
puts [format "floorplan: notch blocked from x %.2f, y %.2f um" $half_width $half_height]

# Check that two stacked banks fit the core height
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set stack_gap 2.0
set core_height [expr {$core_top - $core_bottom}]
puts [format "floorplan: two banks need %.1f um of core height, core has %.1f um" \
  [expr {2.0 * $bank_height + $stack_gap}] $core_height]
if {2.0 * $bank_height + $stack_gap > $core_height} {
  error "floorplan: the core is too low for two stacked banks"
}

# Place a macro by its lower-left corner in microns
# Rounding y down to the M4 pitch puts the pins on tracks and keeps a macro
# that is flush with a top edge inside the core.
proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  if {abs($placed_x - round($x * $dbu)) > 1 || abs($placed_y - round($y * $dbu)) > 1} {
    error "floorplan: [$inst getName] moved to [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]"
  }
  puts "floorplan: [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}

# Find the macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place the buffer banks as pin-facing pairs in the west square
# Bank k of group A faces east (MY) and bank k of group B faces west (R0),
# with the combining register and read mux of index k in the channel.
set drain_column 24.0
set channel 13.0
set pair_width [expr {2.0 * $bank_width + $channel}]
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 fakeram_256x128 banks, found [llength $banks]"
}
foreach inst $banks {
  if {![regexp {bank_([ab])(\d)} [$inst getName] -> group index]} {
    error "floorplan: bank [$inst getName] has no group and index in its name"
  }
  set pair_x [expr {$core_left + $drain_column + ($index % 2) * $pair_width}]
  set y [expr {$index < 2 ? $core_top - $bank_height : $core_bottom}]
  if {$group eq "a"} {
    place_at $inst $pair_x $y MY
  } else {
    place_at $inst [expr {$pair_x + $bank_width + $channel}] $y R0
  }
}

# Place the FIFO macros flush east under the end of the record pins
set fifo_master [[ord::get_db] findMaster fakeregfile_128x64]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set fifo_top $corner_y
foreach inst [lsort -decreasing -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros_of fakeregfile_128x64]] {
  place_at $inst [expr {$core_right - $fifo_width}] [expr {$fifo_top - $fifo_height}] R0
  set fifo_top [expr {$fifo_top - $fifo_height}]
}

# Place the schema tables flush south at the west end of the front end
set table_master [[ord::get_db] findMaster fakeram_256x64]
set table_width [expr {[$table_master getWidth] / double($dbu)}]
set table_x $half_width
foreach inst [macros_of fakeram_256x64] {
  if {[string match *hash* [$inst getName]]} {
    place_at $inst $table_x $core_bottom MY
  } else {
    place_at $inst [expr {$table_x + $table_width + $channel}] $core_bottom R0
  }
}
set table_east [expr {$table_x + 2.0 * $table_width + $channel}]

# Place a list of pins evenly along one edge segment
# Each pin sits on a routing track, wholly inside the die, with its outer end
# on the edge; inward is +1 for the south and west edges and -1 for the others.
proc place_row {names layer_name edge from to inward} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {ceil([$layer getArea] / $width * 1000.0) / 1000.0}]
  set depth [expr {$edge + $inward * $length / 2.0}]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set count [llength $names]
  set spacing [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  set position $from
  foreach name $names {
    set track [expr {($origin + round(($position * $dbu - $origin) / $step) * $step) / double($dbu)}]
    if {[$layer getDirection] eq "VERTICAL"} {
      place_pin -pin_name $name -layer $layer_name -location [list $track $depth] -pin_size [list $width $length] -placed_status
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list $depth $track] -pin_size [list $length $width] -placed_status
    }
    set position [expr {$position + $spacing}]
  }
}

# Place the record stream on the north-facing edge under the notch
set record_pins {}
for {set lane 0} {$lane < 16} {incr lane} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend record_pins "rec_data\[[expr {8 * $lane + $bit}]\]"
  }
  lappend record_pins "rec_byte_en\[$lane\]"
}
lappend record_pins rec_valid rec_ready rec_start rec_end
set pin_inset 4.0
place_row $record_pins M5 $half_height [expr {$half_width + $pin_inset}] [expr {$width - $pin_inset}] -1

# Place the feature stream on the west edge, controls in the middle
set feature_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend feature_pins "feat_data\[$bit\]"
}
lappend feature_pins feat_valid feat_ready feat_summary
for {set bit 64} {$bit < 128} {incr bit} {
  lappend feature_pins "feat_data\[$bit\]"
}
place_row $feature_pins M4 0 $pin_inset [expr {$height - $pin_inset}] 1

# Place clocks and resets on the south edge near the middle
place_row {rst_n clk reg_clk reg_rst_n} M5 0 [expr {$half_width - 8.0}] [expr {$half_width - 2.0}] 1

# Place the register port on the south edge east of the tables
set register_pins {reg_req reg_write}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend register_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend register_pins "reg_wdata\[$bit\]"
}
lappend register_pins reg_ack reg_err
for {set bit 0} {$bit < 32} {incr bit} {
  lappend register_pins "reg_rdata\[$bit\]"
}
place_row $register_pins M5 0 [expr {$table_east + $pin_inset}] [expr {$width - $pin_inset}] 1

# Place scan on the south edge under the west square
set scan_pins {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $scan_pins M5 0 [expr {$core_left + $pin_inset}] [expr {$half_width - 16.0}] 1

# Keep logic off the strip in front of macro pins for hold buffers
# The blockages are soft, so the global placer leaves the strip empty and
# the detailed placer can still put repair and hold buffers there.
set pin_room 4.0
foreach inst [concat [macros_of fakeram_256x128] [macros_of fakeram_256x64] [macros_of fakeregfile_128x64]] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    create_blockage -region [list [expr {$x0 - $pin_room}] $y0 $x0 $y1] -soft
  } else {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $pin_room}] $y1] -soft
  }
}

# Keep density near the inner corner at about half
# The front end's buses turn north to the upper banks here.
set corner_room 30.0
create_blockage -region [list [expr {$corner_x - $corner_room}] [expr {$corner_y - $corner_room}] $corner_x [expr {$corner_y + $corner_room}]] -max_density 50
create_blockage -region [list $corner_x [expr {$corner_y - $corner_room}] [expr {$corner_x + $corner_room}] $corner_y] -max_density 50

# Insert taps and cut rows around the macros
set macro_row_halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Report and save
report_design_area
write_db $flow_dir/floorplan.odb
puts "floorplan: wrote $flow_dir/floorplan.odb"
