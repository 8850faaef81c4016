# ==============================================================================
# cleat_tile_view.sdc: constraints for writing the tile's timing views
# ==============================================================================

# The views are written in mission mode, so the scan bypass of the reset
# synchronizer is not modelled as a setup check on rst_n.
#
# The port drivers are kept out, because the timing model would count the
# driving cell into every arc and the top adds its own driver and wire.
# OpenSTA has no command that takes a driving cell off a port, and a later
# set_drive leaves it in force: in the views of signoff-8 the mission-mode
# SDC's sg13g2_buf_4 drove the clk pin's 0.246 pF, which put 0.318 ns and a
# slew of 0.397 ns at the slow corner into every clock tree path and check.
# So that SDC is read with set_driving_cell set aside.
rename set_driving_cell cleat_view_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] cleat_tile_func.sdc]
rename set_driving_cell {}
rename cleat_view_set_driving_cell set_driving_cell

# In place of the drivers, the transitions that the top gives:
# - clk: the top's sg13g2_buf_16 pad beside the pin gives 0.09 to 0.12 ns
#   at the slow corner (signoff-8);
# - every other input: the top's transition limit of 0.75 ns for the setup
#   checks, since the model's checks are single values and the slower the
#   edge, the later the data inside the tile; a sharp edge for the hold
#   checks, the earliest data. The top's flow holds its nets to that limit;
#   an edge that a route leaves slower than it is seen only by flat timing
#   (five of the 988 tile inputs of signoff-8, up to 1.17 ns).
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set_input_transition 0.10 [get_ports clk]
set_input_transition -max 0.75 $data_inputs
set_input_transition -min 0.0 $data_inputs

# Scan enable is left free, so that the views keep the scan paths: scan_in to
# the first flop of each chain, the last flop through its scan_en gate to
# scan_out, and scan_en to the flops and clock gates. With scan_en held at 0
# the scan outputs are constant and the timing model has no arc to them, and
# the level above could not time its scan pins in either mode. scan_mode
# stays held, so the scan bypass of the reset synchronizer stays out.
unset_case_analysis [get_ports scan_en]
