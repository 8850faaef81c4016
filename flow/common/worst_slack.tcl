# ==============================================================================
# worst_slack.tcl: a clock's worst setup or hold slack
# ==============================================================================

# The writer and the check of the hand-off SDC judge slacks by this one
# method, so that their figures compare.
proc worst {clock side} {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $side -to [get_clocks $clock] \
                 -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.6f $worst]}]
}
