# Knysna-RP timing model at one corner

# Load one corner only
# With both corners in one session, the fast model takes the slow corner's
# clock-to-output, which hides hold misses at the chip level.
set ::env(CORNERS) $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] platform.tcl]
set design $::env(HANDOFF_DESIGN)
set handoff $::env(HANDOFF_DIR)
set tag [dict get {slow ss fast ff} $corners]
set start_time [clock seconds]
puts "timing_model: reading $design at [string toupper $tag]"
load_design $design

# Extract the routed wires
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $handoff/knysna_rp_$tag.spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  puts "timing_model: extraction wrote no parasitics"
  exit 1
}
read_spef $spef
puts "timing_model: wrote $spef after [expr {[clock seconds] - $start_time}] s"

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# Report the boundary as the model will carry it
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach {delay label} {max "latest output" min "earliest output"} {
  set path [lindex [find_timing_paths -to [all_outputs] -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "timing_model: %s %s at %.1f ps after its clock edge" $label [get_full_name [get_property $path endpoint]] $arrival]
}

# Count the port paths that start or end at a macro
# The macros have only a typical view, so an arc through one would rest on it.
set macro_pins 0
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only] \
    [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(MACROS)} {
    incr macro_pins
  }
}
puts "timing_model: $macro_pins port paths start or end at a macro"
if {$macro_pins} {
  puts "timing_model: the model would rest on a macro's typical view"
  exit 1
}

# Write the model
set library knysna_rp_$tag
set model $handoff/$library.lib
write_timing_model -library_name $library -cell_name knysna_rp $model

# Read the model back and count its bit pins
# The writer keeps its own copy of the library, so the cell read from the
# file is the last of the two.
read_liberty $model
set cell [lindex [get_lib_cells $library/knysna_rp] end]
set pins 0
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    incr pins
  }
}
set ports [llength [get_ports *]]
puts "timing_model: $model holds [get_name $cell] with $pins bit pins for $ports ports"
if {$pins != $ports} {
  puts "timing_model: the model's pins do not match the ports"
  exit 1
}
puts "timing_model: done after [expr {[clock seconds] - $start_time}] s"
