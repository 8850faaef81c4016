# ==============================================================================
# handoff_sdc.tcl: one mode and corner's constraints in plain SDC
# ==============================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The source SDC asks the sign-off tool's sdc.tcl for the register nearest the
# mean clock arrival, which it measures on the routed tree only when told so.
set ::clock_tree_built 1
uplevel #0 [list source $::env(HANDOFF_SDC)]

# The timing that the reference pins asked for keeps each net's reduced model,
# which a later load does not reach, so the extraction is read again, as in
# sign-off.
read_spef $::env(HANDOFF_SPEF)
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Reference arrivals
# ------------------------------------------------------------------------------

# A port delay with a reference pin counts from the clock's arrival at that pin:
# the late one for -max, the early one for -min, derated, and without
# pessimism removal (OpenSTA, Search::seedInputDelayArrival and
# VisitPathEnds::visitOutputDelayEnd).
proc reference_arrival {pin clock transition side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    }
  }
  $paths finish
  if {[llength [lsort -unique $found]] != 1} {
    error "[sta::get_full_name $pin] has [llength $found] $side arrivals of $clock"
  }
  return [sta::time_sta_ui [lindex $found 0]]
}

set references {}
proc reference {clock pin} {
  global references
  if {![dict exists $references $clock]} {
    dict set references $clock [dict create pin $pin \
      early [reference_arrival $pin $clock rise min] late [reference_arrival $pin $clock rise max] \
      mean [mean_clock_arrival $clock]]
  } elseif {[dict get $references $clock pin] ne $pin} {
    error "$clock has two reference pins"
  }
  return [dict get $references $clock]
}

# ------------------------------------------------------------------------------
# Words
# ------------------------------------------------------------------------------

set accessors {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
               all_inputs all_outputs all_clocks all_registers}

# A Tcl word ends where the text so far is a complete command.
proc words {text} {
  set found {}
  set word ""
  foreach piece [regexp -all -inline {\S+} $text] {
    if {$word eq ""} {
      set word $piece
    } else {
      append word " " $piece
    }
    if {[info complete $word] && [string index $word end] ne "\\"} {
      lappend found $word
      set word ""
    }
  }
  if {$word ne ""} {
    error "cannot split into words: $text"
  }
  return $found
}

proc value {word} {
  uplevel #0 [list subst $word]
}

proc braced {value} {
  if {[regexp {[\s\[\]$\\]} $value] || $value eq ""} {
    return "{$value}"
  }
  return $value
}

proc object_kind {value} {
  set kinds {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    dict set kinds $kind 1
  }
  if {[dict size $kinds] != 1} {
    return ""
  }
  return [dict keys $kinds]
}

proc objects {value} {
  set command [dict get {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets} [object_kind $value]]
  set names [lmap object $value { sta::get_full_name $object }]
  return "\[$command [braced [join $names]]\]"
}

proc written {value} {
  if {$value ne "" && [object_kind $value] ne ""} {
    return [objects $value]
  }
  return [braced [join $value]]
}

# An object query keeps its pattern, with each argument braced and each
# variable or nested command replaced by the names it gave.
proc query {word} {
  global accessors
  set inner [words [string range $word 1 end-1]]
  set command [lindex $inner 0]
  if {$command ni $accessors} {
    return ""
  }
  set text $command
  foreach argument [lrange $inner 1 end] {
    if {[string index $argument 0] eq "-" || [string index $argument 0] eq "\{"} {
      append text " $argument"
    } elseif {[object_kind [set given [value $argument]]] ne ""} {
      append text " [objects $given]"
    } else {
      append text " [braced [join $given]]"
    }
  }
  return "\[$text\]"
}

set queries {}

# The plain form of a word. A variable set to an object query is written as
# that query, once the query is seen to give the same objects.
proc plain {word} {
  global queries
  if {[string index $word 0] eq "\{"} {
    return $word
  }
  if {[regexp {^\$(\w+)$} $word -> name] && [dict exists $queries $name]} {
    set text [query [dict get $queries $name]]
    set now [lmap object [value $word] { sta::get_full_name $object }]
    set again [lmap object [value $text] { sta::get_full_name $object }]
    if {$text ne "" && $now eq $again} {
      return $text
    }
  }
  if {[regexp {^\[.*\]$} $word] && [info complete [string range $word 1 end-1]]} {
    set text [query $word]
    if {$text ne ""} {
      return $text
    }
  }
  if {[string first "\$" $word] >= 0 || [string first "\[" $word] >= 0} {
    return [written [value $word]]
  }
  return $word
}

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# A port delay whose clock words name a reference pin is written from the
# clock's edge, with the reference arrival added to an input's budget and
# taken from an output's.
proc delay {words} {
  set command [lindex $words 0]
  set clock ""
  set pin ""
  set flags {}
  set rest {}
  foreach word [lrange $words 1 end] {
    if {$word eq "-reference_pin"} {
      error "$command names its reference pin itself"
    }
    if {[string match "\{\*\}*" $word]} {
      set expanded [value [string range $word 3 end]]
      if {[set at [lsearch -exact $expanded -reference_pin]] >= 0} {
        set pin [lindex $expanded $at+1]
        set clock [lindex $expanded [lsearch -exact $expanded -clock]+1]
        lappend rest "-clock [braced $clock]"
      } else {
        lappend rest [join [lmap item $expanded { written $item }]]
      }
    } else {
      lappend rest $word
    }
  }
  if {$pin eq ""} {
    return [list [join [concat $command [lmap word $rest { plain $word }]]]]
  }
  if {"-clock_fall" in $rest} {
    error "$command -clock_fall with a reference pin"
  }
  set sides [lmap side {-max -min} { if {$side ni $rest} continue; set side }]
  if {![llength $sides]} {
    set sides {-max -min}
    lappend rest -max
  }
  set arrivals [reference $clock $pin]
  set lines {}
  foreach side $sides {
    set budget ""
    set text {}
    set after_flag 0
    foreach word $rest {
      if {$word in {-max -min}} {
        set word $side
      } elseif {$budget eq "" && !$after_flag && [string is double -strict [value $word]]} {
        set budget [value $word]
        set arrival [dict get $arrivals [expr {$side eq "-max" ? "late" : "early"}]]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set word [format %.6f [expr {$budget + $sign * $arrival}]]
      } else {
        set word [plain $word]
      }
      set after_flag [expr {$word eq "-clock"}]
      lappend text $word
    }
    if {$budget eq ""} {
      error "no delay in $command"
    }
    lappend lines [join [concat $command [lsearch -all -inline -not -exact $text ""]]]
  }
  return $lines
}

# The SDC text, command by command: comments and blank lines as they stand,
# and for each command its plain lines, or none for the Tcl that only built
# the lists and references.
proc rewrite {text} {
  global queries
  set lines {}
  set command ""
  set clocks_end -1
  foreach line [split $text \n] {
    if {$command eq ""} {
      if {[regexp {^\s*(#.*)?$} $line]} {
        lappend lines $line
        continue
      }
    }
    append command $line \n
    if {![info complete $command] || [regexp {\\\n$} $command]} {
      continue
    }
    set words [words [regsub -all {\\\n\s*} $command " "]]
    set command ""
    set name [lindex $words 0]
    switch -- $name {
      source - for - foreach - lappend - if - proc {
        continue
      }
      set {
        if {[regexp {^\[(get|all)_\w+[\s\]]} [lindex $words 2]]} {
          dict set queries [lindex $words 1] [lindex $words 2]
        }
        continue
      }
      set_input_delay - set_output_delay {
        lappend lines {*}[delay $words]
      }
      default {
        lappend lines [join [lmap word $words { plain $word }]]
      }
    }
    if {$name in {create_clock create_generated_clock}} {
      set clocks_end [llength $lines]
    }
  }
  if {$command ne ""} {
    error "unfinished command at the end of the file"
  }

  set lines [linsert $lines $clocks_end "# propagated through the routed tree, as the arrivals were measured" \
            "set_propagated_clock \[all_clocks\]"]

  # one blank line where the Tcl between two comments stood
  set kept {}
  foreach line $lines {
    if {$line ne "" || [lindex $kept end] ne ""} {
      lappend kept $line
    }
  }
  return $kept
}

# ------------------------------------------------------------------------------
# File
# ------------------------------------------------------------------------------

set source_file [open $::env(HANDOFF_SDC)]
set source_text [read $source_file]
close $source_file

# the source's banner gives the description
regexp {^#\s*=+\n#\s*\S+:\s*([^\n]*)\n#\s*=+\n} $source_text banner description
set body [rewrite [string range $source_text [string length $banner] end]]
while {[lindex $body 0] eq ""} {
  set body [lrange $body 1 end]
}

set name [file tail $::env(HANDOFF_OUT)]
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_ODB)
set digest [lindex [exec sha256sum $database] 0]
set shown [file normalize $database]
if {[info exists ::env(HANDOFF_BUILD)]} {
  set shown [string map [list [file normalize $::env(HANDOFF_BUILD)]/ ""] $shown]
}
set run [expr {[info exists ::env(HANDOFF_RUN)] ? [string trim $::env(HANDOFF_RUN)] : ""}]

set rule [string repeat = 78]
set header [list "# $rule" "# $name: $description, $corner corner" "# $rule" "#"]
lappend header "# Generated by make handoff (flow/handoff_sdc.tcl) from" \
  "# constraints/[file tail $::env(HANDOFF_SDC)]. Do not edit." "#"
if {$run ne ""} {
  lappend header "# Routed design of run $run: $shown"
} else {
  lappend header "# Routed design: $shown"
}
lappend header "# sha256 [string range $digest 0 15], parasitics [file tail $::env(HANDOFF_SPEF)], corner $corner." "#"
lappend header "# Each port delay of the source that counted from the register nearest the" \
  "# mean clock arrival is written from the clock's edge: the reference pin's" \
  "# late arrival is added to an input's -max budget and taken from an output's," \
  "# and the early arrival likewise for -min. The arrivals are derated, in ns." "#"
lappend header [format "# %-10s %-50s %9s %9s %9s" Clock "Reference pin" Mean Early Late]
dict for {clock arrivals} $references {
  lappend header [format "# %-10s %-50s %9.6f %9.6f %9.6f" $clock [sta::get_full_name [dict get $arrivals pin]] \
    [dict get $arrivals mean] [dict get $arrivals early] [dict get $arrivals late]]
}
if {![dict size $references]} {
  lappend header "# No port delay of the source has a reference pin."
}

set out [open $::env(HANDOFF_OUT) w]
puts $out [join [concat $header [list ""] $body] \n]
close $out

# ------------------------------------------------------------------------------
# Figures of the source
# ------------------------------------------------------------------------------

# Clocks, worst slacks and unconstrained endpoints with the source SDC, for
# the check of the written file
source [file join [file dirname [info script]] common worst_slack.tcl]

set facts [open $::env(HANDOFF_FACTS) w]
foreach clock [all_clocks] {
  set clock_name [sta::get_name $clock]
  puts $facts "clock $clock_name"
  foreach side {max min} {
    puts $facts "slack $clock_name $side [worst $clock_name $side]"
  }
}
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts $facts "setup [llength [lrange $problem 1 end]] [lindex $problem 0]"
  foreach object [lrange $problem 1 end] {
    puts $facts "  $object"
  }
}
close $facts
puts "wrote $::env(HANDOFF_OUT)"
