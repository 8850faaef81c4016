# ==============================================================================
# global_route.tcl: tile routing capacity per layer
# ==============================================================================

# Set here rather than in the floorplan, because the placer reads the
# floorplan's adjustments and would inflate the cells by them.
#
# The north pins stand one track apart east of the cluster buffer, and their
# nets run south past the macro in a column that needs 20 to 21 vertical
# tracks a gcell. Metal2 at 0.65 and Metal4 at 0.15 give that column 18 and
# overflowed by 12, Metal2 at 0.5 gave 19 and overflowed by 3. These values
# give it 21. A region adjustment for the strip alone raised the resources
# of the whole die instead and overflowed by 482.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
