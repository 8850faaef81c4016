# ==============================================================================
# cleat_tile_func.sdc: sector tile, mission mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Mission mode: scan shift is off, so the flops take D and the clock gates
# follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# Mission mode: the reset synchronizer drives the tile's reset tree.
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports trk_*]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the tile's registers
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

# hit bus from the feeder's conversion register, into the pin register
set_input_delay  {*}$outside -max 4.0 [get_ports {hit_valid[*] hit_data[*] hit_last}]
set_input_delay  {*}$outside -min 0.0 [get_ports {hit_valid[*] hit_data[*] hit_last}]
set_output_delay {*}$outside -max 4.0 [get_ports hit_room]
set_output_delay {*}$outside -min 0.0 [get_ports hit_room]

# track link to the merger
set_input_delay  {*}$outside -max 3.0 [get_ports trk_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports trk_ready]
set_output_delay {*}$outside -max 3.5 [get_ports {trk_valid trk_data[*] trk_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {trk_valid trk_data[*] trk_last}]

# constant store
set_output_delay {*}$outside -max 3.5 [get_ports {cst_req cst_addr[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cst_req cst_addr[*]}]
set_input_delay  {*}$outside -max 3.5 [get_ports {cst_valid cst_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {cst_valid cst_data[*]}]

# settings and status, to the control registers
set_input_delay  {*}$outside -max 1.5 [get_ports {cfg_layer_min[*] cfg_chi2_cut[*] cfg_sector[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {cfg_layer_min[*] cfg_chi2_cut[*] cfg_sector[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {sts_ready sts_idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {sts_ready sts_idle}]

# scan pins, held by the test controls above
set_input_delay  {*}$outside -max 2.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous to clk and passes the tile's own reset synchronizer,
# so it is bounded to one period from the pin and has no hold check. Its
# delay counts from the clock's edge: without one the bound has no start and
# the synchronizer's first stage is left unconstrained.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 7.142 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
