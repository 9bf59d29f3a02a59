# Knysna-RP hand-off constraints

# Load both corners
# at_mean_arrival then picks the register nearest the mean at SS and FF alike.
set ::env(CORNERS) "slow fast"
source [file join [file dirname [info script]] platform.tcl]
set design $::env(HANDOFF_DESIGN)
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
puts "handoff_sdc: reading $design for $mode"
load_design $design

# Read each corner's parasitics
foreach {corner tag} {slow ss fast ff} {
  read_spef -corner $corner $handoff/knysna_rp_$tag.spef
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Take the reference registers that at_mean_arrival chose
set references {}
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set pin_name [get_full_name $::clock_arrival::chosen($key)]
  dict set references $clock $pin_name
  puts "handoff_sdc: $clock ports count from $pin_name"
}

# Check that each name finds exactly its pin again
dict for {clock pin_name} $references {
  set found [get_pins -quiet $pin_name]
  if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
    puts "handoff_sdc: $pin_name does not find itself"
    exit 1
  }
}

# Write the copy with the at_mean_arrival calls spelled out
set input [open $mode_sdc r]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output_path $handoff/knysna_rp_$mode.sdc
set output [open $output_path w]
set source_name "constraints/$mode.sdc"
puts $output [lindex $lines 0]
puts $output ""
puts $output "# Hand-off copy of $source_name for $design"
puts $output "# The sign-off kit's at_mean_arrival is written out as the register that"
puts $output "# it chose on this database, the one whose clock arrival lies nearest the"
puts $output "# mean at SS and FF. The clocks are propagated, as that procedure does once"
puts $output "# the tree is built. clk and reg_clk get no driving cell, because the chip's"
puts $output "# clock tree drives them."
set last_uncertainty [lindex [lsearch -all -regexp $lines {^set_clock_uncertainty }] end]
set resolved 0
for {set index 1} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match "source /opt/signoff/sdc.tcl" $line]} {
    incr index
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    if {![dict exists $references $clock]} {
      puts "handoff_sdc: at_mean_arrival chose no register for $clock"
      exit 1
    }
    set line "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    incr resolved
  } elseif {[string match *at_mean_arrival* $line]} {
    puts "handoff_sdc: cannot spell out line [expr {$index + 1}]: $line"
    exit 1
  }
  puts $output $line
  if {$index == $last_uncertainty} {
    puts $output "set_propagated_clock \[all_clocks\]"
  }
}
close $output
puts "handoff_sdc: wrote $output_path with $resolved reference registers"
