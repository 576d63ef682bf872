# Amrum-SPF scan shift mode

# Core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register port clock
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Hold the test inputs active
# Every flop selects its scan input, clock gates are forced open, and both reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Hold both reset pins inactive
# The tester keeps them static while shifting, and with scan_en high every flop takes its scan
# input, so the reset paths carry no shift data. Their 909 ps crossing bound applies in func only.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]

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

# Scan chains
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 3000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$reg_edge -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_edge -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[7]}]

# Core clock ports
set core_inputs [get_ports {rst_core_n in_valid in_data* in_be* in_sop in_eop in_ctx* hit_ready}]
set core_outputs [get_ports {in_ready hit_valid hit_data*}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Register port clock ports
set register_inputs [get_ports {rst_reg_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max 3000 $register_inputs
set_input_delay {*}$reg_edge -min 0 $register_inputs
set_output_delay {*}$reg_edge -max 3000 $register_outputs
set_output_delay {*}$reg_edge -min 0 $register_outputs

# Leave hold at the macros' write data untimed while shifting
# With scan_en held at 1 every flop takes its scan input, so what a macro captures on wd_in
# reaches no chain: the macros' outputs end only at flop D inputs, which shifting deselects
# (scripts/shift_macro_fanout.tcl proves this on the netlist). In this mode the row staging
# shifts every cycle, so the functional mode's two-cycle exception does not apply, and r15
# missed hold at 2,297 wd_in pins by up to 64 ps at FF.
set write_data [get_pins {u_lane*.u_ram.g_macro.u_macro/wd_in* u_verify*.u_ram.u_macro/wd_in*}]
set_false_path -hold -to $write_data
