# ==============================================================================
# detail_place.tcl: repair after legalization
# ==============================================================================

# Repair buffers on the long nets across the tiles are first placed inside the
# tiles' outlines, and cells placed in the keep-out have no row there, so the
# legalizer moves some of them by up to 900 um (top-place-7). Slew and setup
# are repaired once more on the legal placement.
source [file join [file dirname [info script]] rebuffer.tcl]

estimate_parasitics -placement
repair_design
repair_timing_helper -setup -skip_last_gasp
remove_rebuffer_chains

detailed_placement -max_displacement {900 900}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
