# ==============================================================================
# eco_names.tcl: the ECO's database with nets renamed where they bear an
# instance's name (make top-eco-names)
# ==============================================================================

# Reads the ECO's 6_1_fill.odb, renames the colliding nets
# (unique_names.tcl) and writes it back; the final report and GDS are then
# written again from it. The ECO's own stages name their nets apart from
# their buffers since top-eco-8, and its second session renames any
# collision left (eco_violations.tcl).
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/unique_names.tcl]
read_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco names: [rename_colliding_nets] nets renamed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
