# ==============================================================================
# cleat_tf_func.sdc: top-level mission-mode constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 7.142 [get_ports clk]
create_clock -name ahb_hclk -period 20.0  [get_ports ahb_hclk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Mission mode holds the scan enable and the test mode low, so the scan
# muxes, the clock gates' test enables and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trk_valid trk_data[*] trk_last}]

set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival ahb_hclk]

# ------------------------------------------------------------------------------
# Cluster stream (clk)
# ------------------------------------------------------------------------------

set clu_inputs [get_ports {clu_valid clu_data[*] clu_last}]
set_input_delay  {*}$compute -max 2.9 $clu_inputs
set_input_delay  {*}$compute -min 0.0 $clu_inputs
set_output_delay {*}$compute -max 2.9 [get_ports clu_ready]
set_output_delay {*}$compute -min 0.0 [get_ports clu_ready]

# ------------------------------------------------------------------------------
# Track stream (clk)
# ------------------------------------------------------------------------------

set trk_outputs [get_ports {trk_valid trk_data[*] trk_last}]
set_input_delay  {*}$compute -max 3.2 [get_ports trk_ready]
set_input_delay  {*}$compute -min 0.0 [get_ports trk_ready]
set_output_delay {*}$compute -max 3.2 $trk_outputs
set_output_delay {*}$compute -min 0.0 $trk_outputs

# ------------------------------------------------------------------------------
# AHB-Lite (ahb_hclk)
# ------------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*]
                            ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$fabric -max 10.0 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0  $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0  $ahb_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set compute_scan_in  {}
set compute_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend compute_scan_in  "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$compute -max 10.0 [get_ports [concat scan_en scan_mode $compute_scan_in]]
set_input_delay  {*}$compute -min 0.0  [get_ports [concat scan_en scan_mode $compute_scan_in]]
set_input_delay  {*}$fabric  -max 10.0 [get_ports {scan_in[30]}]
set_input_delay  {*}$fabric  -min 0.0  [get_ports {scan_in[30]}]
set_output_delay {*}$compute -max 10.0 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0.0  [get_ports $compute_scan_out]
set_output_delay {*}$fabric  -max 10.0 [get_ports {scan_out[30]}]
set_output_delay {*}$fabric  -min 0.0  [get_ports {scan_out[30]}]

# The chains carry no function while scan_en is low, and the tester drives and
# samples them only in shift mode. Setup is not checked here, but hold is, so a
# chain end that is fast in shift mode is still caught.
set_false_path -setup -from [get_ports scan_in[*]]
set_false_path -setup -to   [get_ports scan_out[*]]

# ------------------------------------------------------------------------------
# Compute reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and enters only the reset synchronizer's first stage,
# so it is bounded to one compute period and has no hold check.
# Its delay counts from the clock's edge, not from the mean register arrival,
# because a reference pin would add the tree's latency to the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]


# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous and meet only in the request handshake, whose
# request and acknowledge pass two-stage synchronizers and whose held words are
# copied on the synchronized edge. Each path is bounded to one compute period
# so that a held word settles before its qualifier, and has no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ahb_hclk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
