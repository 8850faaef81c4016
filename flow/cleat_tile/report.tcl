# ==============================================================================
# report.tcl: placed tile timing at the slow corner
# ==============================================================================

set report $::env(REPORTS_DIR)/3_place_timing.rpt

report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report

puts "timing report in $report"
exit
