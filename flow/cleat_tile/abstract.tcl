# ==============================================================================
# abstract.tcl: one corner's timing view and the LEF of the tile
# ==============================================================================

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# each corner's own extraction, or placement estimates before routing
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# a built tree is timed as it stands, and the source latency stays outside
if {[llength [get_cells -hierarchical -quiet clkbuf*]] > 0} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(VIEW_OUT)

# ------------------------------------------------------------------------------
# Derated checks
# ------------------------------------------------------------------------------

# OpenSTA's timing model leaves the SDC's derates out of its setup and hold
# values: the tile's checks at hit_data[41] read -0.725 ns at the slow
# corner, the path's delays without the 5% OCV, where the session gives
# -0.546 ns with them. The top applies its derates to the model's delay
# arcs, but not inside a check value, so each check is written again here
# from the worst checked path from its pin in this session: for a setup,
# the data's delay from the pin plus the register's setup time less the
# capture clock's delay from the clk pin; for a hold, the clock's delay plus
# the hold time less the data's delay. A value is only ever raised. Paths
# under a path delay exception (rst_n) keep the model's value.
proc derated_checks {} {
  set found [dict create]
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach rf {rise fall} {
      foreach {delay kind} {max setup min hold} {
        set ends [find_timing_paths -${rf}_from $port -path_delay $delay -sort_by_slack \
          -group_path_count 20 -endpoint_path_count 1]
        foreach path_end $ends {
          if {![$path_end is_check] || [$path_end is_path_delay]} continue
          set start [[$path_end path] start_path]
          set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
          set clock [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {$kind eq "setup" ? $data + $margin - $clock : $clock + $margin - $data}]
          dict set found [list $name $kind $rf] [sta::time_sta_ui $value]
          break
        }
      }
    }
  }
  return $found
}
# The model's check values, raised to the derated ones, line by line
proc raise_checks {lib checks} {
  set in [open $lib]
  set lines [split [read $in] \n]
  close $in
  set pin ""
  set kind ""
  set rf ""
  set raised {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set kind [expr {$type in {setup_rising hold_rising} ? [lindex [split $type _] 0] : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf]} {
    } elseif {$kind ne "" && [regexp {^(\s*)values\("([-+0-9.eE]+)"\);\s*$} $line -> indent value]} {
      set key [list $pin $kind $rf]
      if {[dict exists $checks $key]} {
        set derated [dict get $checks $key]
        if {$derated > $value} {
          lappend raised [expr {$derated - $value}]
          set line [format {%svalues("%.5f");} $indent $derated]
        }
        dict unset checks $key
      }
    }
    lappend out $line
  }
  if {[dict size $checks] > 0} {
    utl::error FLW 940 "view checks: [dict size $checks] derated checks found no value in the model, such as [lindex [dict keys $checks] 0]"
  }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  return $raised
}

set checks [derated_checks]
set raised [raise_checks $::env(VIEW_OUT) $checks]
if {[llength $raised] == 0} {
  utl::error FLW 941 "view checks: no check value raised by the derates"
}
puts [format "view checks: %d of %d check values raised by the derates, by %.3f to %.3f ns" \
  [llength $raised] [dict size $checks] [tcl::mathfunc::min {*}$raised] [tcl::mathfunc::max {*}$raised]]

# The tile's insertion delay for the top's clock alignment: the mean clock
# arrival at its registers from the clk pin, as the port budgets count it
set insertion [open $::env(VIEW_OUT).insertion w]
puts $insertion [format %.3f [mean_clock_arrival clk]]
close $insertion
puts [format "view insertion: mean register clock arrival %.3f ns from the clk pin" [mean_clock_arrival clk]]

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
