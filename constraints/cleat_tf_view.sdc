# ==============================================================================
# cleat_tf_view.sdc: constraints for writing the top's timing views
# ==============================================================================

source [file join [file dirname [info script]] cleat_tf_func.sdc]

# The views are written in mission mode. The port drivers are taken off,
# because the timing model would count the driving cell into every arc and
# the chip adds its own driver.
set_drive 0 [all_inputs]

# Scan enable is left free, so that the views keep the scan paths: scan_in to
# the first flop of each chain, the last flop through its scan_en gate to
# scan_out, and scan_en to the flops and clock gates. With scan_en held at 0
# the scan outputs are constant and the timing model has no arc to them, and
# the level above could not time its scan pins in either mode.
unset_case_analysis [get_ports scan_en]
