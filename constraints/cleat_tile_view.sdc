# ==============================================================================
# cleat_tile_view.sdc: constraints for writing the tile's timing views
# ==============================================================================

source [file join [file dirname [info script]] cleat_tile_func.sdc]

# The views are written in mission mode, so the scan bypass of the reset
# synchronizer is not modelled as a setup check on rst_n. The port drivers are
# taken off, because the timing model would count the driving cell into every
# arc and the top adds its own driver.
set_drive 0 [all_inputs]
