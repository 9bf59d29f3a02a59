# Knysna-RP scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clocks from one source while shifting, so they are
# timed together and the lockup latch holds the chain across them.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan muxes on the chain and clock gates open
set_case_analysis 1 [get_ports scan_en]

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

# clk: scan chains, record and feature streams
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {scan_in[*] rec_valid rec_data[*] rec_start rec_end rec_byte_en[*] feat_ready}]
set clk_outputs [get_ports {scan_out[*] rec_ready feat_valid feat_data[*] feat_summary}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# reg_clk: register port
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_err}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# Asynchronous resets
# rst_n and reg_rst_n assert asynchronously and are released through
# synchronizers, so their wires are bounded to one core period without a hold check.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 941.1 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Register port into the core
# No scan path runs from a reg_clk flop to a clk flop, since the reg_clk flops
# close chain 8 behind the lockup latch. Every such path ends on a clk flop's
# data pin or a clock gate enable that scan_en = 1 deselects, so it carries
# nothing while shifting and has no hold check there. Its wires keep the
# functional mode's bound. The exception names those pins, so scan_out[8]
# keeps its hold check against clk.
set_max_delay 941.1 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set clk_capture_pins [concat [all_registers -clock clk -data_pins] [get_pins -quiet -hierarchical */ENA]]
set_false_path -hold -from [get_clocks reg_clk] -to $clk_capture_pins

# Chain 8 ends on a reg_clk flop, while scan_out[8] counts against clk. The
# tester clocks both from one source while shifting, so that port keeps the
# shift period and its output budget rather than the core bound above.
set_max_delay 10000 -from [get_clocks reg_clk] -to [get_ports {scan_out[*]}]
