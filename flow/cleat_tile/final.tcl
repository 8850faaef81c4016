# ==============================================================================
# final.tcl: routed tile timing, extracted for each corner
# ==============================================================================

source [file join [file dirname [info script]] measure.tcl]

# ------------------------------------------------------------------------------
# Parasitics per corner
# ------------------------------------------------------------------------------

# The stock report reads one SPEF for both corners, which leaves fast-corner
# hold a few ps off. Each corner gets its own extraction here, scaled to
# maximum RC at the slow corner and minimum RC at the fast one.
foreach {corner scale} {slow 1.11 fast 0.89} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

report_corner_slack final
report_clock_tree final

set report $::env(REPORTS_DIR)/6_corners.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -scenes fast -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_design_area >> $report
