# Knysna-RP extraction of a routed database

source [file join [file dirname [info script]] platform.tcl]
set start_time [clock seconds]
load_design $::env(EXTRACT_DESIGN)

# Extract in a run of its own
# The extractor rewrites every wire it reads and drops the router's patches,
# so no run that extracts may write the database (runs/eco1-7.rst).
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF) after [expr {[clock seconds] - $start_time}] s"
