# clocks
create_clock -name clk_core -period 904.2 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# the fakeram views are typical only, so their instances carry a wider derate at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# codeword stream, north
set_input_delay {*}$core_clock -max 497 [get_ports {cw_tdata[*] cw_tvalid cw_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {cw_tdata[*] cw_tvalid cw_tlast}]
set_output_delay {*}$core_clock -max 497 [get_ports cw_tready]
set_output_delay {*}$core_clock -min 0 [get_ports cw_tready]

# channel estimate stream, north
set_input_delay {*}$core_clock -max 452 [get_ports {chan_tdata[*] chan_tvalid chan_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {chan_tdata[*] chan_tvalid chan_tlast}]
set_output_delay {*}$core_clock -max 452 [get_ports chan_tready]
set_output_delay {*}$core_clock -min 0 [get_ports chan_tready]

# received grid stream, west
set_input_delay {*}$core_clock -max 407 [get_ports {grid_tdata[*] grid_tvalid grid_tlast}]
set_input_delay {*}$core_clock -min 0 [get_ports {grid_tdata[*] grid_tvalid grid_tlast}]
set_output_delay {*}$core_clock -max 407 [get_ports grid_tready]
set_output_delay {*}$core_clock -min 0 [get_ports grid_tready]

# echo stream, east
set_input_delay {*}$core_clock -max 362 [get_ports echo_tready]
set_input_delay {*}$core_clock -min 0 [get_ports echo_tready]
set_output_delay {*}$core_clock -max 362 [get_ports {echo_tdata[*] echo_tvalid echo_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {echo_tdata[*] echo_tvalid echo_tlast}]

# apb, south
set_input_delay {*}$apb_clock -max 4000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {prdata[*] pready pslverr irq}]
set_output_delay {*}$apb_clock -min 0 [get_ports {prdata[*] pready pslverr irq}]

# scan ports are idle here, since scan_en keeps every scan input unselected and scan_out low, and take the tightest stream budget
set_input_delay {*}$core_clock -max 362 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 362 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets are asynchronous pins, sampled only by the first stage of their synchronizers
set_max_delay -ignore_clock_latency 904.2 -from [get_ports {core_rst_n presetn}]
# asynchronous pins have no hold relationship to either clock
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# every crossing between the clocks goes through a synchronizer or a held register, and is bounded by one core period
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks clk_core] -to [get_clocks pclk]
# the capturing side samples held data only after a synchronized request, so the crossing has no hold relationship
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# bounded alike in the other direction
set_max_delay -ignore_clock_latency 904.2 -from [get_clocks pclk] -to [get_clocks clk_core]
# held data and synchronizer inputs, so no hold relationship
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
