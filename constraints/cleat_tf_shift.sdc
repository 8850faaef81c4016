# ==============================================================================
# cleat_tf_shift.sdc: top-level scan shift constraints
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ahb_hclk -period 40.0 [get_ports ahb_hclk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds the scan enable and the test mode high, so every flop takes
# its scan input, the clock gates are open and the reset synchronizers are
# bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trk_valid trk_data[*] trk_last}]

set compute [at_mean_arrival clk]
set fabric  [at_mean_arrival ahb_hclk]

# ------------------------------------------------------------------------------
# Compute domain ports (clk)
# ------------------------------------------------------------------------------

set compute_scan_in  {}
set compute_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend compute_scan_in  "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}

set compute_inputs  [get_ports [concat clu_valid clu_data[*] clu_last trk_ready \
                                       scan_en scan_mode $compute_scan_in]]
set compute_outputs [get_ports [concat clu_ready trk_valid trk_data[*] trk_last \
                                       $compute_scan_out]]
set_input_delay  {*}$compute -max 10.0 $compute_inputs
set_input_delay  {*}$compute -min 0.0  $compute_inputs
set_output_delay {*}$compute -max 10.0 $compute_outputs
set_output_delay {*}$compute -min 0.0  $compute_outputs

# ------------------------------------------------------------------------------
# Fabric domain ports (ahb_hclk)
# ------------------------------------------------------------------------------

set fabric_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*]
                               ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
                               scan_in[30]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[30]}]
set_input_delay  {*}$fabric -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric -min 0.0  $fabric_inputs
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0  $fabric_outputs

# ------------------------------------------------------------------------------
# Compute reset
# ------------------------------------------------------------------------------

# With the synchronizers bypassed, rst_n clears the compute flops directly. It
# is asynchronous to the tester, so it is bounded to one compute period of the
# mission clock and has no hold check.
# Its delay counts from the clock's edge, not from the mean register arrival,
# because a reference pin would add the tree's latency to the bound.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The bound is shared with the tiles: the top's distribution takes at most
# 2.0 ns to each tile's rst_n pin, and the tile keeps 5.0 ns to its flops.
# The top's own units are timed whole by the bound above, from rst_n through
# each unit's reset stage bypass to the unit's registers, and have no share at
# the stage: the bypass multiplexer's input is no timing endpoint, and a bound
# at the stage's register input would time the synchronizer's reset arc
# instead.
# The tile's view checks rst_n against its clock pin by a setup arc, negative
# by about the tile's clock insertion (-1.89 ns at the slow corner), which a
# path delay adds to its required time. Each tile's bound is set lower by the
# arc's value at the session's corner, so that the pin is held at the bound.
# A tile read as its netlist has no such arc.
proc tile_reset_bound {tile bound} {
  set pin [get_pins $tile/rst_n]
  set check 0.0
  if {![$pin is_hierarchical]} {
    foreach edge [get_timing_edges -from [get_pins $tile/clk] -to $pin] {
      if {[$edge role] ni {setup recovery}} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        foreach delay [$edge arc_delays $arc] {
          set check [expr {min($check, [sta::time_sta_ui $delay])}]
        }
      }
    }
  }
  return [format %.4f [expr {$bound + $check}]]
}

# rst_n to each tile's pin, less the view's arc
set_max_delay [tile_reset_bound u_tile0 2.0] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_tile0/rst_n]
set_max_delay [tile_reset_bound u_tile1 2.0] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_tile1/rst_n]
set_max_delay [tile_reset_bound u_tile2 2.0] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_tile2/rst_n]
set_max_delay [tile_reset_bound u_tile3 2.0] -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_tile3/rst_n]


# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The shift clocks are not taken to be in phase, so the crossings keep the
# mission-mode bound of one compute period without hold. Each chain holds one
# domain, so no chain path crosses.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ahb_hclk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
