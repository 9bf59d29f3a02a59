# Knysna-RP scan enable budget

source [file join [file dirname [info script]] platform.tcl]
set corner [lindex $corners 0]
set design [expr {[info exists ::env(REPORT_DESIGN)] ? $::env(REPORT_DESIGN) : "$flow_dir/final.odb"}]
set reports $flow_dir/reports
puts "scan_en_report: reading $design at the $corner corner"
load_design $design

# Extract parasitics for the routed wires
# A netlist is timed on wire load alone, which only the bad-input check uses.
if {[file extension $design] eq ".odb"} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/scan_en_$corner.spef
  read_spef $flow_dir/scan_en_$corner.spef
}

# Time scan_en as a data input
# Both modes hold scan_en by case analysis. Here it is released and launched at
# each clock's port edge, so a path's setup slack gives how long before the next
# edge of that clock the tester must settle it, and its hold slack how long after.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

set handle [open $reports/scan_en_$corner.txt w]
foreach clock {clk reg_clk} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay 0 -clock $clock [get_ports scan_en]

  # Find the worst setup and hold paths into the clock's pins
  # Each search frees the paths of the one before, so read them at once.
  foreach {kind delay} {late max early min} {
    set paths [find_timing_paths -path_delay $delay -from [get_ports scan_en] -to [get_clocks $clock] -group_path_count 1]
    if {![llength $paths]} {
      close $handle
      error "scan_en_report: no $delay path from scan_en to $clock"
    }
    set ${kind}_slack [get_property [lindex $paths 0] slack]
    set ${kind}_pin [get_full_name [get_property [lindex $paths 0] endpoint]]
  }

  # Report the settle time before the edge and the hold time after it
  set settle [expr {$period - $late_slack}]
  set hold [expr {$early_slack < 0 ? -$early_slack : 0.0}]
  set line [format "scan_en: %-7s %-4s settle %6.1f ps before the edge (setup slack %.1f ps at %s), hold %5.1f ps after it (hold slack %.1f ps at %s)" \
    $clock $corner $settle $late_slack $late_pin $hold $early_slack $early_pin]
  puts $line
  puts $handle $line
  report_checks -path_delay max -from [get_ports scan_en] -to [get_clocks $clock] -fields {fanout cap slew} -digits 1 >> $reports/scan_en_${corner}_paths.txt
  unset_input_delay -clock $clock [get_ports scan_en]
}
close $handle
puts "scan_en_report: wrote $reports/scan_en_$corner.txt"
