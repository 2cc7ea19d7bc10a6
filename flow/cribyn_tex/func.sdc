create_clock -name tex_clk -period 909 [get_ports tex_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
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

# scan_en is low in functional operation. The flow leaves it free, so that the
# shift paths get hold repair in the same run.
if {![info exists ::flow_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The banks' timing views carry no slew limit on their input pins, so the
# cells' own 320 ps holds there too. Without it, 656 bank input pins read
# over 320 ps at SS on the routed top, up to 945 ps at u_bank0/fill_data[159]
# (signoff-top-03's SS parasitics), and the flat timing of both levels read
# -201.9 ps on the bank's first stage behind such a pin (checks-02).
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set tex_outside [at_mean_arrival tex_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# quad request and texel return
set_input_delay {*}$tex_outside -max 360 [get_ports {quad_valid quad_data[*] texel_ready}]
set_input_delay {*}$tex_outside -min 0 [get_ports {quad_valid quad_data[*] texel_ready}]
set_output_delay {*}$tex_outside -max 360 [get_ports {quad_ready texel_valid texel_data[*]}]
set_output_delay {*}$tex_outside -min 0 [get_ports {quad_ready texel_valid texel_data[*]}]

# l2 link
set l2_inputs [get_ports {l2_req_credit l2_fill_valid l2_fill_slot[*] l2_fill_data[*]}]
set_input_delay {*}$tex_outside -max 500 $l2_inputs
set_input_delay {*}$tex_outside -min 0 $l2_inputs
set_output_delay {*}$tex_outside -max 500 [get_ports {l2_req_valid l2_req_data[*]}]
set_output_delay {*}$tex_outside -min 0 [get_ports {l2_req_valid l2_req_data[*]}]

# pass-through bus
set_input_delay {*}$tex_outside -max 455 [get_ports {lsu_in[*]}]
set_input_delay {*}$tex_outside -min 0 [get_ports {lsu_in[*]}]
set_output_delay {*}$tex_outside -max 455 [get_ports {lsu_out[*]}]
set_output_delay {*}$tex_outside -min 0 [get_ports {lsu_out[*]}]

# Scan ports are idle in this mode. They get a small delay, so that the bank's
# own 60% input budget still leaves the top room to reach the bank edges.
set_input_delay {*}$tex_outside -max 100 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tex_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$tex_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$tex_outside -min 0 [get_ports {scan_out[*]}]

# register port
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# The request and acknowledge cross between the clocks through two-flop
# synchronizers, and the held address, data and read data are sampled only
# after the synchronized handshake, so one tex_clk period bounds every crossing.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks tex_clk] 909
set_max_delay -ignore_clock_latency -from [get_clocks tex_clk] -to [get_clocks cfg_clk] 909

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks tex_clk]
set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks cfg_clk]

# resets
set_input_delay {*}$tex_outside -max 0 [get_ports tex_rst_n]
set_input_delay {*}$tex_outside -min 0 [get_ports tex_rst_n]
set_input_delay {*}$cfg_outside -max 0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]

# Each reset pin is asynchronous and enters a three-flop synchronizer in its
# own domain, so it is bounded to one period of that clock without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports tex_rst_n] 909
set_false_path -hold -from [get_ports tex_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 4000
set_false_path -hold -from [get_ports cfg_rst_n]
