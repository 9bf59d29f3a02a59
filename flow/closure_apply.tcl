# Knysna-RP routed closure, applied

source [file join [file dirname [info script]] platform.tcl]
load_design $flow_dir/droute.odb
set block [ord::get_db_block]

# Apply the round's master changes to the routed database
# The round is decided on extracted wires in a session of its own, because
# extraction drops the router's patches from the database it runs on.
set count 0
set handle [open $flow_dir/closure_swaps.txt]
while {[gets $handle line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "closure: cannot apply $line"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "closure: applied $count master changes"

# Write the database
# The revisions repair after detailed routing, so their round writes a
# closure database for that stage and no final files.
set output [expr {[info exists ::env(CLOSURE_OUTPUT)] ? $::env(CLOSURE_OUTPUT) : "final"}]
write_db $flow_dir/$output.odb
if {$output eq "final"} {
  write_def $flow_dir/final.def
  write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $flow_dir/final.v
}
puts "closure: wrote $flow_dir/$output.odb"
