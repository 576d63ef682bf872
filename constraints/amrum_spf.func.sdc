# Amrum-SPF functional mode

# Core clock
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold the test inputs inactive
# Functional mode shifts nothing and keeps both reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the fakerams twice as hard because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Time ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# Stream interface
set stream_inputs [get_ports {in_valid in_data* in_be* in_sop in_eop in_ctx*}]
set_input_delay {*}$core_edge -max 360 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 400 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# Hit interface
set_input_delay {*}$core_edge -max 480 [get_ports hit_ready]
set_input_delay {*}$core_edge -min 0 [get_ports hit_ready]
set_output_delay {*}$core_edge -max 480 [get_ports {hit_valid hit_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {hit_valid hit_data*}]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_edge -max 2000 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_edge -min 0 [get_ports {reg_ack reg_rdata*}]

# Bound the reset pins, which are asynchronous
# Both edges of each pin pass a two-flop synchronizer of its own clock, so only a delay bound applies. The input delay gives the first stage a clocked path, which the unconstrained-endpoint check needs, and the maximum delay replaces its setup check.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Scan ports
# They carry no function in this mode, but a chain end is a real path, so each gets half a period of its chain's clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 454 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 454 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$reg_edge -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[7]}]

# Find the row staging and the macro write data
set staging [get_cells {u_lane*.u_ctrl.g_staging*.value* u_verify*.u_engine.staging_words*.word*}]
set write_data [get_pins {u_lane*.u_ram.g_macro.u_macro/wd_in* u_verify*.u_ram.u_macro/wd_in*}]

# Give the row staging two cycles to the macro write data
# The staging is loaded only between row commands, and the staging stability assertions in
# spf_table_lane and spf_verify fail if it changes within two cycles of a write strobe. Hold is
# therefore checked at the edge before launch, since no write strobe falls on the edge at which
# the staging changes, and the macro pins need no hold buffers.
set_multicycle_path -setup 2 -from $staging -to $write_data
set_multicycle_path -hold 2 -from $staging -to $write_data
