# ==============================================================================
# resize.tcl: setup repair of the placed tile
# ==============================================================================

# The stock place step only buffers for slew and fanout, which leaves weak
# fanout trees on wide selects, so setup is repaired here and the detailed
# placement that follows legalizes the result.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# supplies of the repair buffers
global_connect
