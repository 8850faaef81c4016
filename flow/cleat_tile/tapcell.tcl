# ==============================================================================
# tapcell.tcl: rows around the cluster buffer halo
# ==============================================================================

# The kit needs no taps. Cutting the rows around the macro keeps its halo
# free of cells, which is the area that the utilization leaves out.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
