create_clock -name tex_clk -period 10000 [get_ports tex_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The lane-mask register files and the fill buffer have only a typical view,
# so they get 10% on each side.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# the banks' input pins are held to the cells' slew limit, as in func.sdc
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set tex_outside [at_mean_arrival tex_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# scan and every tex_clk port
set tex_inputs [get_ports {scan_en scan_in[*] quad_valid quad_data[*] texel_ready l2_req_credit l2_fill_valid l2_fill_slot[*] l2_fill_data[*] lsu_in[*]}]
set tex_outputs [get_ports {scan_out[*] quad_ready texel_valid texel_data[*] l2_req_valid l2_req_data[*] lsu_out[*]}]
set_input_delay {*}$tex_outside -max 4000 $tex_inputs
set_input_delay {*}$tex_outside -min 0 $tex_inputs
set_output_delay {*}$tex_outside -max 4000 $tex_outputs
set_output_delay {*}$tex_outside -min 0 $tex_outputs

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 4000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# The functional crossings go through the same synchronizers as in func,
# so one shift period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks tex_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks tex_clk] -to [get_clocks cfg_clk] 10000

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks tex_clk]
set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks cfg_clk]

# resets
set_input_delay {*}$tex_outside -max 4000 [get_ports tex_rst_n]
set_input_delay {*}$tex_outside -min 0 [get_ports tex_rst_n]
set_input_delay {*}$cfg_outside -max 4000 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Each reset pin is asynchronous and enters a three-flop synchronizer in its
# own domain, so it is bounded to one shift period without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports tex_rst_n] 10000
set_false_path -hold -from [get_ports tex_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 10000
set_false_path -hold -from [get_ports cfg_rst_n]
