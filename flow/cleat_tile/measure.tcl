# ==============================================================================
# measure.tcl: tile slack and clock tree figures per corner
# ==============================================================================

# Later stages read the SDC as written by the flow, which does not source
# the arrival helpers.
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}

proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
    set hold  [expr {[sta::worst_slack_scene $corner min] * 1e9}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e9}]
    puts [format "%-6s %-5s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $stage $corner $setup $tns $hold]
  }
}

proc worst_slew {pins scenes} {
  set worst 0.0
  set where ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach rf {rise fall} {
        set slew [$vertex slew_scenes_string $rf $scenes max 0 4]
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
  }
  return [list $worst $where]
}

# report_clock_skew reads over 1 ns on this kit where the register arrivals
# spread by a third of that, so the figures come from the arrivals at the
# register clock pins and the slews on every pin of the clock nets.
proc report_clock_tree {stage} {
  set block [ord::get_db_block]
  set tree_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend tree_pins {*}[get_pins -of_objects [get_nets [$net getName]]]
  }

  set latencies [dict get [::clock_arrival::latencies] clk]
  foreach corner {slow fast} {
    set registers {}
    set macros {}
    set missing {}
    dict for {pin corners} $latencies {
      if {[dict get $corners $corner] eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      set time [expr {[dict get $corners $corner] * 1e9}]
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend registers $time
      }
    }
    # a clock pin without an arrival is a broken tree: name it and stop
    if {$missing ne ""} {
      utl::error FLW 930 [format "%s %s: %d clock pins without an arrival, first %s" \
        $stage $corner [llength $missing] [lrange $missing 0 9]]
    }
    set low  [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$registers]] / [llength $registers]}]

    set scenes    [list [sta::find_scene $corner]]
    set tree_slew [worst_slew $tree_pins $scenes]
    set sink_slew [worst_slew [dict keys $latencies] $scenes]

    puts [format "%-6s %-5s registers %d  latency %.3f to %.3f mean %.3f ns  spread %.3f ns  macro %s ns" \
      $stage $corner [llength $registers] $low $high $mean [expr {$high - $low}] \
      [join [lmap time $macros {format %.3f $time}] " "]]
    puts [format "%-6s %-5s slew at sinks %.3f ns (%s)  in the tree %.3f ns (%s)" \
      $stage $corner {*}$sink_slew {*}$tree_slew]
  }
}
