# Knysna-RP ECO cones

namespace eval eco {
  variable mask 1
  variable leaves
  array set leaves {}
}

# Strip the cell type that Yosys appends to a register's name
proc eco::register_key {name} {
  regsub {\$_[A-Z0-9_]*_$} $name {} key
  return $key
}

# Sort a master into register, gate, macro, logic or physical
proc eco::kind {master_name} {
  variable kinds
  if {[info exists kinds($master_name)]} {
    return $kinds($master_name)
  }
  set master [[ord::get_db] findMaster $master_name]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* $master_name]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    set kind register
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set kind physical
  } else {
    set kind logic
  }
  set kinds($master_name) $kind
  return $kind
}

# Record the current block's netlist under a side name
proc eco::read_block {side} {
  upvar #0 ::eco::${side}_master master ::eco::${side}_inputs inputs \
    ::eco::${side}_outputs outputs ::eco::${side}_driver driver ::eco::${side}_ports ports
  array unset master
  array unset inputs
  array unset outputs
  array unset driver
  array unset ports
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master($name) [[$inst getMaster] getName]
    set in {}
    set out {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        lappend out $pin [$net getName]
        set driver([$net getName]) [list $name $pin]
      } elseif {[$iterm isInputSignal]} {
        lappend in $pin [$net getName]
      }
    }
    set inputs($name) $in
    set outputs($name) $out
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set ports([$bterm getName]) [list [$bterm getIoType] [$net getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver([$net getName]) [list "" [$bterm getName]]
    }
  }
  puts "eco: read [array size master] cells and [array size ports] ports as the $side netlist"
}

# Write a side's netlist as a script that restores it
proc eco::write_side {side path} {
  set handle [open $path w]
  foreach table {master inputs outputs driver ports} {
    puts $handle [list array set ::eco::${side}_$table [array get ::eco::${side}_$table]]
  }
  close $handle
}

# Make a procedure for one output of a logic cell from its Liberty function
proc eco::function {master_name pin} {
  variable functions
  set key $master_name/$pin
  if {[info exists functions($key)]} {
    return $functions($key)
  }
  set lib_pin [lindex [get_lib_pins -quiet */$master_name/$pin] 0]
  if {$lib_pin eq ""} {
    error "eco: no Liberty pin $master_name/$pin"
  }
  set text [$lib_pin function]
  if {$text eq ""} {
    error "eco: $master_name/$pin has no function"
  }
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
  set body [string map {! ~ * & + |} $text]
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$\0} body
  regsub -all {(^|[^A-Za-z0-9_$])1([^0-9]|$)} $body {\1$::eco::mask\2} body
  set command ::eco::cell_[string map {/ _} $key]
  proc $command $names "expr {($body) & \$::eco::mask}"
  set functions($key) [list $command $names]
  return $functions($key)
}

# Return a cell output's truth table as BLIF rows over its input pins
# Each input pin is given a word that counts through every minterm, so one
# call of the function's procedure gives the whole table.
proc eco::truth_rows {master_name pin} {
  variable rows
  set key $master_name/$pin
  if {[info exists rows($key)]} {
    return $rows($key)
  }
  lassign [function $master_name $pin] command names
  set count [llength $names]
  set minterms [expr {1 << $count}]
  set saved $::eco::mask
  set ::eco::mask [expr {(1 << $minterms) - 1}]
  set arguments {}
  for {set input 0} {$input < $count} {incr input} {
    set word 0
    for {set minterm 0} {$minterm < $minterms} {incr minterm} {
      if {($minterm >> $input) & 1} {
        set word [expr {$word | (1 << $minterm)}]
      }
    }
    lappend arguments $word
  }
  set table [$command {*}$arguments]
  set ::eco::mask $saved
  set onset {}
  for {set minterm 0} {$minterm < $minterms} {incr minterm} {
    if {($table >> $minterm) & 1} {
      set row ""
      for {set input 0} {$input < $count} {incr input} {
        append row [expr {($minterm >> $input) & 1}]
      }
      lappend onset $row
    }
  }
  set rows($key) [list $names $onset]
  return $rows($key)
}

# Return the BLIF name of a leaf, shared by both sides
proc eco::leaf {name} {
  variable leaves
  if {![info exists leaves($name)]} {
    set leaves($name) l[array size leaves]
  }
  return $leaves($name)
}

# Write one side's logic as a BLIF network between its leaves
# Registers, ports, macro outputs and clock gates are the leaves, named alike
# on both sides. Every net is an output, so that ABC keeps every node. Tie
# cells are leaves too, because ABC drops the names of constant nodes.
proc eco::write_blif {side path} {
  upvar #0 ::eco::${side}_master master ::eco::${side}_inputs inputs ::eco::${side}_outputs outputs \
    ::eco::${side}_driver driver ::eco::${side}_id id ::eco::${side}_name name
  array unset id
  array unset name
  set nets [array names driver]
  set prefix [dict get {old o new w} $side]
  foreach net $nets {
    set id($net) $prefix[array size id]
    set name($id($net)) $net
  }
  set body {}
  set used {}
  foreach net $nets {
    lassign $driver($net) inst pin
    if {$inst eq ""} {
      set leaf [leaf port:$pin]
      dict set used $leaf 1
      lappend body ".names $leaf $id($net)" "1 1"
      continue
    }
    switch [kind $master($inst)] {
      register {
        set leaf [leaf register:[register_key $inst]]
        dict set used $leaf 1
        lappend body ".names $leaf $id($net)" [expr {$pin eq "QN" ? "0 1" : "1 1"}]
      }
      macro {
        set leaf [leaf macro:$inst/$pin]
        dict set used $leaf 1
        lappend body ".names $leaf $id($net)" "1 1"
      }
      gate {
        set leaf [leaf clock:$inst]
        dict set used $leaf 1
        lappend body ".names $leaf $id($net)" "1 1"
      }
      logic {
        lassign [truth_rows $master($inst) $pin] names onset
        if {![llength $names]} {
          set leaf [leaf constant:[llength $onset]]
          dict set used $leaf 1
          lappend body ".names $leaf $id($net)" "1 1"
          continue
        }
        set pin_nets $inputs($inst)
        set fanin {}
        foreach input $names {
          if {[dict exists $pin_nets $input] && [info exists id([dict get $pin_nets $input])]} {
            lappend fanin $id([dict get $pin_nets $input])
          } else {
            set leaf [leaf undriven:$side]
            dict set used $leaf 1
            lappend fanin $leaf
          }
        }
        lappend body ".names [join $fanin { }] $id($net)"
        foreach row $onset {
          lappend body [expr {[llength $fanin] ? "$row 1" : "1"}]
        }
      }
    }
  }
  set handle [open $path w]
  puts $handle ".model $side"
  puts $handle ".inputs [join [dict keys $used] { }]"
  puts $handle ".outputs [join [array names name] { }]"
  puts $handle [join $body "\n"]
  puts $handle ".end"
  close $handle
}

# Read ABC's equivalence classes of both sides' nets under a run name
# A class member may be the complement of the others. A net in no class has
# no proven equal on either side.
proc eco::read_classes {run path} {
  upvar #0 ::eco::${run}_class class ::eco::${run}_members members
  array unset class
  array unset members
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line :]
    if {[string match #* $line] || [llength $fields] < 3} {
      continue
    }
    set number [lindex $fields 0]
    set model [lindex $fields 1]
    set phase [expr {[lindex $fields 2] eq "NOT" ? 1 : 0}]
    set node [lindex $fields end]
    if {![info exists ::eco::${model}_name($node)]} {
      continue
    }
    set net [set ::eco::${model}_name($node)]
    set class($model,$net) [list $number $phase]
    if {$model ne "new"} {
      lappend members($number,$phase) $net
    }
  }
  close $handle
}

# Let ABC find the equivalence classes of two netlists' nets
# ABC lists only pairs that it proved, and a proof that it gives up leaves the
# pair apart, so a net counts as changed when in doubt. The first run may
# search long for each proof. If it takes over two minutes, a second run
# searches briefly, which copies more logic but reuses nothing wrongly.
proc eco::prove {first second path} {
  foreach {conflicts seconds} {100000 120 5000 3600} {
    flush stdout
    if {![catch {exec timeout $seconds yosys-abc -c "dump_equiv -v -C $conflicts $first $second $path" 2>@1} log]} {
      set failed 0
      foreach line [split $log \n] {
        if {[regexp {SAT calls.*F = *([0-9]+)} $line -> failed]} {
          puts "eco: abc with $conflicts conflicts a proof: [string trim $line]"
        }
      }
      return $failed
    }
    puts "eco: abc with $conflicts conflicts a proof stopped after $seconds s"
  }
  error "eco: abc found no equivalence classes"
}

# Tell whether a net of the new netlist equals a net of another side in a run
proc eco::same {run new_net side other_net {inverted 0}} {
  upvar #0 ::eco::${run}_class class
  if {![info exists class(new,$new_net)] || ![info exists class($side,$other_net)]} {
    return 0
  }
  lassign $class(new,$new_net) number phase
  return [expr {$class($side,$other_net) eq [list $number [expr {$phase ^ $inverted}]]}]
}

# Find each register's clock gate, or the clock port it hangs on
proc eco::register_clocks {side} {
  upvar #0 ::eco::${side}_master master ::eco::${side}_inputs inputs \
    ::eco::${side}_driver driver ::eco::${side}_clock clock
  array unset clock
  foreach inst [array names master] {
    if {[kind $master($inst)] ne "register" || ![dict exists $inputs($inst) CLK]} {
      continue
    }
    set net [dict get $inputs($inst) CLK]
    set source ""
    while {[info exists driver($net)]} {
      lassign $driver($net) cell pin
      if {$cell eq ""} {
        set source [list port $pin]
        break
      }
      if {[kind $master($cell)] eq "gate"} {
        set source [list gate $cell]
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master($cell)]} {
        set source [list other $cell]
        break
      }
      set net [dict get $inputs($cell) A]
    }
    set clock([register_key $inst]) $source
  }
}

# List the points whose function must match, keyed alike on both sides
# Registers give their data and reset pins, macros their inputs and the top
# its outputs. Scan pins and scan_out are left out, since the flow adds them
# after synthesis. Clock gates are compared on their own.
proc eco::endpoints {side} {
  upvar #0 ::eco::${side}_master master ::eco::${side}_inputs inputs ::eco::${side}_ports ports
  set points {}
  foreach inst [array names master] {
    set kind [kind $master($inst)]
    if {$kind eq "register" && [regexp {^(DFF|SDF)} $master($inst)]} {
      set key [register_key $inst]
      foreach {pin net} $inputs($inst) {
        if {$pin ni {CLK SE SI}} {
          dict set points "$pin:$key" [list pin $inst $pin $net]
        }
      }
    } elseif {$kind eq "macro"} {
      set db_master [[ord::get_db] findMaster $master($inst)]
      foreach {pin net} $inputs($inst) {
        if {[[$db_master findMTerm $pin] getSigType] ne "CLOCK"} {
          dict set points "macro:$inst/$pin" [list pin $inst $pin $net]
        }
      }
    }
  }
  foreach name [array names ports] {
    lassign $ports($name) direction net
    if {$direction eq "OUTPUT" && ![string match scan_* $name]} {
      dict set points "port:$name" [list port "" $name $net]
    }
  }
  return $points
}

# Tell whether a start net is driven by a clock gate
proc eco::clock_driven {net} {
  if {![info exists ::eco::old_driver($net)]} {
    return 0
  }
  set inst [lindex $::eco::old_driver($net) 0]
  return [expr {$inst ne "" && [kind $::eco::old_master($inst)] eq "gate"}]
}

# Return the unit prefix of a flat name
proc eco::unit {name} {
  set parts [split $name .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : ""}]
}

# Find or plan the start database's net for a net of the new netlist
# A net that ABC found equal to a start net is reused, preferring one of the
# same unit and never a clock gate's output.
# A net found equal to a start net's complement takes a new inverter. Otherwise its driver is copied, and
# so on back to registers, ports, macros and reused nets.
proc eco::resolve {net} {
  variable resolved
  variable copies
  variable old_registers
  upvar #0 ::eco::start_class class ::eco::start_members members
  if {[info exists resolved($net)]} {
    return $resolved($net)
  }
  upvar #0 ::eco::new_driver driver ::eco::new_master master ::eco::new_inputs inputs
  set block [ord::get_db_block]
  if {![info exists driver($net)]} {
    error "eco: net $net of the new netlist has no driver"
  }
  lassign $driver($net) inst pin
  foreach inverted {0 1} {
    if {![info exists class(new,$net)]} {
      break
    }
    lassign $class(new,$net) number phase
    set key $number,[expr {$phase ^ $inverted}]
    if {![info exists members($key)]} {
      continue
    }
    set choice ""
    foreach candidate $members($key) {
      if {[$block findNet $candidate] eq "NULL" || [clock_driven $candidate]} {
        continue
      }
      if {$choice eq "" || [unit $candidate] eq [unit $inst]} {
        set choice $candidate
      }
      if {[unit $candidate] eq [unit $inst]} {
        break
      }
    }
    if {$choice ne ""} {
      set resolved($net) [expr {$inverted ? [list inverted $choice] : [list old $choice]}]
      return $resolved($net)
    }
  }
  if {$inst eq ""} {
    set resolved($net) [list port $pin]
    return $resolved($net)
  }
  switch [kind $master($inst)] {
    register {
      set key [register_key $inst]
      if {[info exists old_registers($key)]} {
        set resolved($net) [list pin $old_registers($key) $pin]
      } else {
        set copies($inst) 1
        set resolved($net) [list new $inst $pin]
      }
    }
    macro {
      set resolved($net) [list pin $inst $pin]
    }
    gate {
      error "eco: data net $net comes from clock gate $inst"
    }
    default {
      set copies($inst) 1
      set resolved($net) [list new $inst $pin]
      foreach {input_pin input_net} $inputs($inst) {
        resolve $input_net
      }
    }
  }
  return $resolved($net)
}

# Return a net name that the block does not use yet
proc eco::free_net_name {name} {
  set block [ord::get_db_block]
  set candidate $name
  set index 1
  while {[$block findNet $candidate] ne "NULL"} {
    set candidate ${name}_$index
    incr index
  }
  return $candidate
}

# Return an instance name that the block does not use yet
proc eco::free_inst_name {name} {
  set block [ord::get_db_block]
  set candidate $name
  set index 1
  while {[$block findInst $candidate] ne "NULL"} {
    set candidate ${name}_$index
    incr index
  }
  return $candidate
}

# Return the net behind an instance pin or a port, making one if it has none
proc eco::pin_net {inst_name pin} {
  set block [ord::get_db_block]
  if {$inst_name eq ""} {
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [free_net_name $pin]]
      $bterm connect $net
    }
    return $net
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [free_net_name ${inst_name}_$pin]]
    $iterm connect $net
  }
  return $net
}

# Return the start database's net for a resolved net of the new netlist
proc eco::db_net {net} {
  variable created_nets
  variable inverters
  set place [resolve $net]
  switch [lindex $place 0] {
    old {
      return [[ord::get_db_block] findNet [lindex $place 1]]
    }
    inverted {
      set source [lindex $place 1]
      if {![info exists inverters($source)]} {
        set block [ord::get_db_block]
        set unit [unit $source]
        set prefix [expr {$unit eq "" ? "" : "$unit."}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] \
          [free_inst_name ${prefix}${::revision}_inverter]]
        set output [odb::dbNet_create $block [free_net_name ${prefix}${::revision}_inverter_net_[$inst getId]]]
        [$inst findITerm Y] connect $output
        attach [$inst findITerm A] [$block findNet $source]
        touch $output
        set inverters($source) $inst
      }
      return [[$inverters($source) findITerm Y] getNet]
    }
    port {
      return [pin_net "" [lindex $place 1]]
    }
    pin {
      return [pin_net [lindex $place 1] [lindex $place 2]]
    }
    new {
      return $created_nets([lrange $place 1 2])
    }
  }
}

# Record a net whose pins change, for the router and the sweep
proc eco::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    set touched([$net getName]) 1
  }
}

# Connect an instance pin to a net, replacing what it had
proc eco::attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Create the copied cells and their output nets
# Registers keep their synthesized names and become SDFH scan twins, as the
# base flow's scan swap makes them. Logic takes the revision in its name.
proc eco::create_copies {revision} {
  variable copies
  variable created
  variable created_nets
  variable resolved
  upvar #0 ::eco::new_master master ::eco::new_outputs outputs
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach inst [lsort [array names copies]] {
    set master_name $master($inst)
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      set master_name SDFHx${drive}_ASAP7_75t_$vt
      set name $inst
    } elseif {[kind $master_name] eq "register"} {
      set name $inst
    } else {
      set unit [unit $inst]
      set tail [expr {$unit eq "" ? $inst : [string range $inst [string length $unit.] end]}]
      set name [free_inst_name [expr {$unit eq "" ? "${revision}_$tail" : "$unit.${revision}_$tail"}]]
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco: instance $name already exists in the start database"
    }
    set db_inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set created($inst) $db_inst
    foreach {pin net} $outputs($inst) {
      if {[info exists resolved($net)] && [lindex $resolved($net) 0] eq "new"} {
        set net_name [string trimleft $net \\]
        if {[string match _* $net_name] || [$block findNet $net_name] ne "NULL"} {
          set net_name [free_net_name ${revision}_net_[$db_inst getId]_$pin]
        }
        set db_net [odb::dbNet_create $block $net_name]
        [$db_inst findITerm $pin] connect $db_net
        set created_nets([list $inst $pin]) $db_net
        touch $db_net
      }
    }
  }
}

# Connect the inputs of the copied cells, leaving register clocks for later
proc eco::connect_copies {} {
  variable created
  upvar #0 ::eco::new_inputs inputs
  foreach inst [array names created] {
    foreach {pin net} $inputs($inst) {
      if {$pin eq "CLK" && [kind [set ::eco::new_master($inst)]] eq "register"} {
        continue
      }
      attach [$created($inst) findITerm $pin] [db_net $net]
    }
  }
}

# Trace a clock net up through buffers, inverters and clock gates to its port
proc eco::clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the center of an instance in database units
proc eco::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the chain input that a net reaches through buffers
# A chain input is a scan flop's SI, the lockup latch's D or a scan_out gate's
# A. Port and hold buffers may sit on the chain, so buffers are followed.
proc eco::chain_input {net} {
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master_name]) || ($pin eq "D" && [string match DLL* $master_name])
            || ($pin eq "A" && [string match scan_out_gate_* [$inst getName]])} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} $master_name]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

# Return the chain output pin of a chain element
proc eco::chain_output {inst} {
  return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
}

# Trace every scan chain from its scan_in port
proc eco::scan_chains {count} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set input [chain_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set members {}
    while {$input ne "" && ![string match scan_out_gate_* [[$input getInst] getName]]} {
      set member [$input getInst]
      lappend members $member
      set input [chain_input [[chain_output $member] getNet]]
    }
    lappend chains $members
  }
  return $chains
}

# Return the chain input that an element's output feeds
proc eco::chain_load {inst} {
  return [chain_input [[chain_output $inst] getNet]]
}

# Take a scan flop out of its chain, joining its neighbours
proc eco::unstitch {inst} {
  set load [chain_load $inst]
  set previous [[$inst findITerm SI] getNet]
  if {$load ne "" && $previous ne "NULL"} {
    attach $load $previous
  }
}

# Put a new scan flop into a chain after an element
# The flop takes the net that fed the next element, buffers included.
proc eco::stitch_after {element inst} {
  set load [chain_load $element]
  if {$load eq ""} {
    error "eco: [$element getName] feeds no chain input"
  }
  attach [$inst findITerm SI] [$load getNet]
  attach $load [pin_net [$inst getName] QN]
}

# Remove dead cells, starting from the drivers of the touched nets
# A cell is dead when none of its outputs reaches a load or a port. Registers,
# clock gates, macros and clock tree cells are never removed here. Nets are
# held by name, because a destroyed net must not be touched again.
proc eco::sweep {} {
  variable touched
  set block [ord::get_db_block]
  set front [array names touched]
  set removed 0
  while {[llength $front]} {
    set next {}
    foreach name $front {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} {
        continue
      }
      if {$driver ne "" && [kind [[$driver getMaster] getName]] eq "logic" && [$net getSigType] ne "CLOCK"} {
        set live 0
        set inputs {}
        foreach iterm [$driver getITerms] {
          set other [$iterm getNet]
          if {$other eq "NULL" || [$other isSpecial]} {
            continue
          }
          if {[$iterm isOutputSignal]} {
            if {$other ne $net && ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]])} {
              set live 1
            }
          } else {
            lappend inputs [$other getName]
          }
        }
        if {$live} {
          continue
        }
        foreach other $inputs {
          set touched($other) 1
          lappend next $other
        }
        odb::dbInst_destroy $driver
        incr removed
        set driver ""
      }
      if {$driver eq ""} {
        unset -nocomplain touched($name)
        odb::dbNet_destroy $net
      }
    }
    set front [lsort -unique $next]
  }
  return $removed
}

# Place new cells at the mean of the placed cells they connect to
# Clock, scan enable and nets of more than 30 pins are left out at first, and
# the means are taken over ten rounds so that chains of new cells spread out.
# A cell that reaches nothing placed that way, such as a tie cell, then takes
# its large nets too.
proc eco::initial_places {insts} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  array set place {}
  foreach pin_limit {30 1000000} {
    for {set round 0} {$round < 10} {incr round} {
      foreach inst $insts {
        if {$pin_limit > 30 && [info exists place($inst)]} {
          continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || $net eq $scan_enable || [$net getSigType] eq "CLOCK"} {
            continue
          }
          set pins [$net getITerms]
          if {[llength $pins] > $pin_limit} {
            continue
          }
          foreach other $pins {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
              continue
            }
            if {[info exists place($other_inst)]} {
              lassign $place($other_inst) x y
            } elseif {[$other_inst isPlaced]} {
              lassign [center $other_inst] x y
            } else {
              continue
            }
            incr sum_x $x
            incr sum_y $y
            incr count
          }
          foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
        if {$count} {
          set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
      }
    }
  }
  set core [$block getCoreArea]
  foreach inst $insts {
    if {![info exists place($inst)]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
    lassign $place($inst) x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Write the synthesized netlist's table when run on its own
if {[info commands load_design] eq ""} {
  source [file join [file dirname [info script]] platform.tcl]
  load_design $flow_dir/synth.v
  eco::read_block new
  eco::write_side new $flow_dir/synth_table.tcl
  puts "eco: wrote $flow_dir/synth_table.tcl"
}
