# Knysna-RP port hold probe

source [file join [file dirname [info script]] platform.tcl]
load_design $::env(PROBE_DESIGN)
set block [ord::get_db_block]
set port_pattern $::env(PROBE_PORT)
set keep [expr {[info exists ::env(PROBE_KEEP)] ? $::env(PROBE_KEEP) : "^$"}]

# Return a net's input pins
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Follow each port's buffers to its first flop
# Brackets in the pattern are the bus's own, and only * is a wildcard.
set buffers {}
set glob [string map {[ \\[ ] \\]} $port_pattern]
set ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $glob]
foreach port_name $ports {
  set net [[$block findBTerm $port_name] getNet]
  set chain {}
  while {[llength [input_pins $net]] == 1} {
    set inst [[lindex [input_pins $net] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  puts "hold_probe: $port_name reaches [[[lindex [input_pins $net] 0] getInst] getName] through [llength $chain] buffers"
  lappend buffers {*}$chain
}

# Bypass each buffer that is not kept
# Both nets of a bypassed buffer lose their wires, so the check extracts the
# joined net without a wire and the path is faster still.
set removed 0
foreach inst $buffers {
  if {[regexp $keep [$inst getName]]} {
    puts "hold_probe: [$inst getName] ([[$inst getMaster] getName]) kept"
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [input_pins $out_net] {
    $iterm disconnect
    $iterm connect $in_net
  }
  puts "hold_probe: [$inst getName] ([[$inst getMaster] getName]) taken out"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
  incr removed
}
if {!$removed} {
  error "hold_probe: no buffer taken out between $port_pattern and the first flops"
}

# Write the probe
write_db $::env(PROBE_OUTPUT)
puts "hold_probe: wrote $::env(PROBE_OUTPUT) with $removed buffers taken out"
