# ==============================================================================
# cleat_tf_flow.sdc: top-level constraints for synthesis, placement and repair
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
# Drivers and loads
# ------------------------------------------------------------------------------

# scan_en and scan_mode are left free, so that the repair sees the mission
# paths and the shift paths in one session.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trk_valid trk_data[*] trk_last}]
set_max_fanout 8 [current_design]

# The kit's slow Liberty allows slews far beyond what the reset and enable
# trees can afford across this die, so the repair works to a tighter bound.
set_max_transition 0.75 [current_design]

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

# Shift mode gives the chain ports 30 ns at 40 ns. Here they are timed at the
# mission clocks with 2 ns outside, which is tighter and closes both modes.
set compute_scan_in  {}
set compute_scan_out {}
for {set chain 0} {$chain < 30} {incr chain} {
  lappend compute_scan_in  "scan_in\[$chain\]"
  lappend compute_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$compute -max 2.0 [get_ports $compute_scan_in]
set_input_delay  {*}$compute -min 0.0 [get_ports $compute_scan_in]
set_input_delay  {*}$fabric  -max 2.0 [get_ports {scan_in[30]}]
set_input_delay  {*}$fabric  -min 0.0 [get_ports {scan_in[30]}]
set_output_delay {*}$compute -max 2.0 [get_ports $compute_scan_out]
set_output_delay {*}$compute -min 0.0 [get_ports $compute_scan_out]
set_output_delay {*}$fabric  -max 2.0 [get_ports {scan_out[30]}]
set_output_delay {*}$fabric  -min 0.0 [get_ports {scan_out[30]}]

# Both sign-off modes hold the enable and the test mode constant, so they are
# not timed as data here. They stay free only so that the chain paths are live
# for repair, and their trees into the tiles need no setup repair.
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay  {*}$compute 0.0 $scan_controls
set_false_path -from $scan_controls

# ------------------------------------------------------------------------------
# Compute reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and bounded to one compute period without hold.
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

# Paths between the asynchronous clocks are bounded to one compute period
# without hold, as in sign-off.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ahb_hclk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks clk]
