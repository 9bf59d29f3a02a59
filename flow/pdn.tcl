# Knysna-RP power grid

source [file join [file dirname [info script]] platform.tcl]
load_design $flow_dir/scan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with its supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um halve the run of each M1 and M2 rail to its via
# stack, which took the worst cell drop from 35.5 to 24.2 mV in the trial
# analysis of doc/spec.rst (Power grid).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add M7 straps to carry the stack up to the mesh
# pdngen cannot join M6 to an M8/M9 mesh directly (PDN-0179). A strap of each
# supply every 10.8 um, under every M8 strap pair, shortens the M6 run to the
# stack to 5.4 um at most.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4

# Draw the M8/M9 mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts for the deck
# pdngen packs V6 cuts 34 nm apart and V8 cuts too closely for the layout
# rules, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to the core straps that cross them
# Over a macro, M5 straps every 1.08 um reach each M4 pin row. With the core
# straps alone, the narrow ingress buffers had one strap of each supply and
# gave the block's worst drop (runs/signoff-2.rst).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $flow_dir/reports/pdn_$net.rpt
}

write_db $flow_dir/pdn.odb
puts "pdn: wrote $flow_dir/pdn.odb"
