# ==============================================================================
# cleat_tile_flow.sdc: sector tile, implementation constraints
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

# scan_en and scan_mode are left free here, so that the shift paths and the
# reset bypass are timed at the mission clock and get hold repair.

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

# Scan pins are live here and timed at the mission clock. Their budgets are
# kept short so that the enable and reset trees are built well inside the
# period, and sign-off gives them 10 ns of the 40 ns shift cycle.
set_input_delay  {*}$outside -max 1.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous to clk and passes the tile's own reset synchronizer,
# or in shift mode reaches the flops directly. The flow holds it to the shift
# mode's 5.0 ns, the tile's share of one period (the top takes 2.0 ns), and
# it has no hold check.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
