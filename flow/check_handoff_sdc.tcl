# ==============================================================================
# check_handoff_sdc.tcl: a hand-off SDC read alone by plain STA
# ==============================================================================

set sdc_file $::env(CHECK_SDC)
set name [file tail $sdc_file]
set problems {}

proc problem {text} {
  global problems
  lappend problems $text
}

proc verdict {figures} {
  global name problems
  if {[llength $problems]} {
    foreach text $problems {
      puts "  $text"
    }
    puts "HANDOFF SDC FAIL $name: [llength $problems] problems $figures"
    exit 1
  }
  puts "HANDOFF SDC PASS $name: $figures"
  exit 0
}

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

set plain_commands {
  create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_clock_groups set_timing_derate
  set_case_analysis set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout set_units current_design
}
set queries {
  get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

# What a command holds besides plain SDC: variables, further commands, or
# object queries other than the usual ones, looked for outside braces
proc refusals {command} {
  global plain_commands queries
  set found {}
  regexp {^\s*(\S+)} $command -> first
  if {$first ni $plain_commands} {
    lappend found "not a plain SDC command: $first"
  }
  set depth 0
  for {set at 0} {$at < [string length $command]} {incr at} {
    set char [string index $command $at]
    if {$char eq "\\"} {
      if {[string index $command $at+1] ne "\n"} {
        lappend found "escape outside braces"
      }
      incr at
    } elseif {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
    } elseif {$depth == 0 && $char eq "\$"} {
      lappend found "variable in $first"
    } elseif {$depth == 0 && $char eq ";"} {
      lappend found "second command after $first"
    } elseif {$depth == 0 && $char eq "\["} {
      regexp {^\s*([^\s\]]*)} [string range $command $at+1 end] -> query
      if {$query ni $queries} {
        lappend found "not a plain SDC query: $query"
      }
    }
  }
  return $found
}

set file [open $sdc_file]
set text [read $file]
close $file
set command ""
set number 0
set commands 0
foreach line [split $text \n] {
  incr number
  if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  append command $line \n
  if {![info complete $command] || [regexp {\\\n$} $command]} {
    continue
  }
  incr commands
  foreach refusal [lsort -unique [refusals $command]] {
    problem "line $number: $refusal"
  }
  set command ""
}
if {$command ne ""} {
  problem "line $number: unfinished command"
}
if {[llength $problems]} {
  verdict "not read"
}

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    problem "reading $lib: $message"
    verdict "not read"
  }
}

# A netlist that the SPEF does not match (an instance or net that one holds
# and the other lacks) shows only as warnings, so every warning counts.
sta::redirect_string_begin
set failed [catch {
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
} message]
set log [sta::redirect_string_end]
if {$failed} {
  problem "reading the design: $message"
}
set warnings [regexp -all -line {^(Warning|Error)} $log]
foreach line [lrange [regexp -all -inline -line {^(?:Warning|Error).*$} $log] 0 9] {
  problem "reading the design: $line"
}
if {$warnings > 10} {
  problem "[expr {$warnings - 10}] more warnings reading the design"
}
if {[llength $problems]} {
  verdict "not read"
}

# Every warning or error while the SDC is read counts: OpenSTA only warns on a
# query that matches nothing.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set log [sta::redirect_string_end]
if {$failed} {
  problem "read_sdc: $message"
}
foreach line [split $log \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    problem "read_sdc: $line"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# clocks and worst slacks of the source SDC on the routed database
set facts [open $::env(CHECK_FACTS)]
set source_clocks {}
set source_slacks {}
foreach line [split [read $facts] \n] {
  if {[regexp {^clock (\S+)$} $line -> clock]} {
    lappend source_clocks $clock
  } elseif {[regexp {^slack (\S+) (max|min) (\S+)$} $line -> clock side slack]} {
    dict set source_slacks $clock $side $slack
  } elseif {[regexp {^setup (\d+) (.*)$} $line -> count text]} {
    puts "source SDC: $text ($count)"
  } elseif {$line ne "" && ![regexp {^  \S} $line]} {
    problem "unparsed line in $::env(CHECK_FACTS): $line"
  }
}
close $facts
if {![llength $source_clocks]} {
  problem "no clock in $::env(CHECK_FACTS)"
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $source_clocks {
  if {$clock ni $clocks} {
    problem "clock $clock of the source SDC is missing"
  }
}

foreach trouble [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  problem "check_setup: [lindex $trouble 0] [lrange $trouble 1 10]"
}

# the unconstrained endpoints alone, for the figures
set unconstrained 0
foreach trouble [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  incr unconstrained [llength [lrange $trouble 1 end]]
}

# ------------------------------------------------------------------------------
# Slacks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common worst_slack.tcl]

# Each clock's worst setup and hold slack against the source SDC's, to 1 ps
set figures {}
set largest 0.0
foreach clock $source_clocks {
  if {$clock ni $clocks} {
    continue
  }
  foreach side {max min} check {setup hold} {
    set slack [worst $clock $side]
    set expected [expr {[dict exists $source_slacks $clock $side] ? [dict get $source_slacks $clock $side] : "missing"}]
    lappend figures "$check $clock $slack ($expected)"
    if {$slack eq "none" || $expected in {none missing}} {
      if {$slack ne $expected} {
        problem "$check slack of $clock: $slack, source $expected"
      }
      continue
    }
    set difference [expr {abs($slack - $expected)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > 0.001} {
      problem "$check slack of $clock: $slack ns, source $expected ns"
    }
  }
}

verdict "[llength $clocks] clocks, $commands commands, $unconstrained unconstrained,\
  [join $figures {, }] ns, largest difference [format %.3f [expr {$largest * 1000}]] ps"
