# Knysna-RP functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 941.1 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan muxes and clock gate test enables off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive every input from a buffer and load every output
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry twice the derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# clk: record stream
set clk_outside [at_mean_arrival clk]
set record_inputs [get_ports {rec_valid rec_data[*] rec_start rec_end rec_byte_en[*]}]
set_input_delay {*}$clk_outside -max 375 $record_inputs
set_input_delay {*}$clk_outside -min 0 $record_inputs
set_output_delay {*}$clk_outside -max 470 [get_ports rec_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports rec_ready]

# clk: feature stream
set feature_outputs [get_ports {feat_valid feat_data[*] feat_summary}]
set_input_delay {*}$clk_outside -max 375 [get_ports feat_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports feat_ready]
set_output_delay {*}$clk_outside -max 470 $feature_outputs
set_output_delay {*}$clk_outside -min 0 $feature_outputs

# reg_clk: register port
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$reg_outside -max 1800 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 1800 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Scan ports
# scan_in and scan_out carry no functional data, so they take a nominal
# 100 ps outside delay and their paths stay timed within the cycle.
set_input_delay {*}$clk_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and reg_rst_n assert asynchronously and are released through
# synchronizers, so their wires are bounded to one core period without a hold check.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 941.1 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings from clk to reg_clk
# The core's acknowledge level and held read data are sampled by the front
# through a two-flop synchronizer, so the path is bounded to one core period.
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Crossings from reg_clk to clk
# The front's request level and held transfer are sampled by the core
# through a two-flop synchronizer, so the path is bounded to one core period.
# The hold exception names the core's flops and clock gate enables, so that
# scan_out[8], which chain 8 drives from a reg_clk flop, keeps its hold check
# wherever scan_en is not held at 0.
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set clk_capture_pins [concat [all_registers -clock clk -data_pins] [get_pins -quiet -hierarchical */ENA]]
set_false_path -hold -from [get_clocks reg_clk] -to $clk_capture_pins
