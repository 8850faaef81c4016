# ==============================================================================
# cleat_tile_shift.sdc: sector tile, scan shift
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# Shift: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Shift: the reset synchronizers are bypassed, so rst_n drives the reset tree
# straight from the pin.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports trk_*]

# ------------------------------------------------------------------------------
# Port budgets, 10 ns of the tester's 40 ns cycle
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]
set inputs  [get_ports {hit_valid[*] hit_data[*] hit_last trk_ready cst_valid cst_data[*] cfg_* scan_en scan_mode scan_in[*]}]

set_input_delay  {*}$outside -max 10.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous to clk and reaches the flops directly in this mode.
# The top's distribution takes up to 2.0 ns of the one mission period from the
# block's pin, so the tile keeps 5.0 ns. There is no hold check. Its delay
# counts from the clock's edge: without one the bound has no start.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
