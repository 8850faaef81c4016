# ==============================================================================
# cleat_tf_view.sdc: constraints for writing the top's timing views
# ==============================================================================

# The views are written in mission mode.
#
# The port drivers are kept out, because the timing model would count the
# driving cell into every arc and the chip adds its own driver and wire.
# OpenSTA has no command that takes a driving cell off a port, and a later
# set_drive leaves it in force, so the mission-mode SDC is read with
# set_driving_cell set aside (as for the tile's views).
rename set_driving_cell cleat_view_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] cleat_tf_func.sdc]
rename set_driving_cell {}
rename cleat_view_set_driving_cell set_driving_cell

# In place of the drivers: a clock edge of 0.10 ns at the clock pins, as the
# tile's views take from the top's clock pads; at every other input the
# transition limit of 0.75 ns for the setup checks, since the model's checks
# are single values and the slower the edge, the later the data inside, and
# a sharp edge for the hold checks, the earliest data.
set clock_inputs [get_ports {clk ahb_hclk}]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ahb_hclk}} {
    lappend data_inputs $port
  }
}
set_input_transition 0.10 $clock_inputs
set_input_transition -max 0.75 $data_inputs
set_input_transition -min 0.0 $data_inputs

# Scan enable is left free, so that the views keep the scan paths: scan_in to
# the first flop of each chain, the last flop through its scan_en gate to
# scan_out, and scan_en to the flops and clock gates. With scan_en held at 0
# the scan outputs are constant and the timing model has no arc to them, and
# the level above could not time its scan pins in either mode.
unset_case_analysis [get_ports scan_en]
