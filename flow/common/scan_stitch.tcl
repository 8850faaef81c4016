# ==============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ==============================================================================

# Domains are given as {clock chains ...}, and each chain holds flops of one
# clock. The scan_in and scan_out ports are taken in index order across the
# domains. Both ends of every chain pass an and2 with the enable, so in
# mission mode the outputs stay low, as the RTL ties them, and the inputs
# reach no flop.
proc stitch_scan_chains {domains args} {
  set options [dict merge {
    -scan_in   scan_in[*]
    -scan_out  scan_out[*]
    -enable    scan_en
    -avoid_end {}
    -columns   4
    -report    {}
  } $args]
  set block [ord::get_db_block]

  set scan_ins  [sorted_ports [dict get $options -scan_in]]
  set scan_outs [sorted_ports [dict get $options -scan_out]]
  set wanted 0
  dict for {clock count} $domains { incr wanted $count }
  if {[llength $scan_ins] != $wanted || [llength $scan_outs] != $wanted} {
    utl::error FLW 920 "$wanted chains need as many scan_in and scan_out ports"
  }

  set enable [load_net [$block findBTerm [dict get $options -enable]]]
  set flops  [scan_flops_by_clock $block]

  set index 0
  set chains {}
  dict for {clock count} $domains {
    if {![dict exists $flops $clock]} {
      utl::error FLW 921 "no scan flops on clock $clock"
    }
    foreach chain [split_by_location [dict get $flops $clock] $count [dict get $options -columns]] {
      set chain [keep_off_end $chain [dict get $options -avoid_end]]
      connect_chain $block $chain $enable [lindex $scan_ins $index] [lindex $scan_outs $index]
      lappend chains [list [lindex $scan_ins $index] [lindex $scan_outs $index] $clock $chain]
      incr index
    }
  }

  dict for {clock list} $flops {
    if {![dict exists $domains $clock]} {
      utl::error FLW 922 "[llength $list] scan flops on clock $clock have no chain"
    }
  }

  set lines {}
  foreach entry $chains {
    lassign $entry input output clock chain
    set first [[lindex $chain 0] getName]
    set last  [[lindex $chain end] getName]
    lappend lines [format "%-12s %-12s %-8s %5d  %s ... %s" $input $output $clock [llength $chain] $first $last]
  }
  puts [join $lines "\n"]
  if {[dict get $options -report] ne ""} {
    set file [open [dict get $options -report] w]
    puts $file [join $lines "\n"]
    close $file
  }
}

proc sorted_ports {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# ------------------------------------------------------------------------------
# Flops and their order
# ------------------------------------------------------------------------------

proc scan_flops_by_clock {block} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    set pin    [sta::find_pin "[get_full_name $cell]/CLK"]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
      utl::error FLW 923 "[$inst getName] is clocked by '$clocks', not by one clock"
    }
    dict lappend flops [lindex $clocks 0] $inst
  }
  return $flops
}

# Equal shares by x give one band for each chain. Each band is cut into
# columns by x again, walked up and down in turn.
proc split_by_location {insts count columns} {
  set by_x [lsort -real -index 1 [lmap inst $insts {list $inst {*}[$inst getLocation]}]]
  set chains {}
  foreach band [equal_shares $by_x $count] {
    set chain {}
    set column 0
    foreach part [equal_shares $band $columns] {
      set order [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -real $order -index 2 $part] {
        lappend chain [lindex $entry 0]
      }
      incr column
    }
    lappend chains $chain
  }
  return $chains
}

proc equal_shares {items count} {
  set shares {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * $total / $count}]
    set to   [expr {($i + 1) * $total / $count - 1}]
    lappend shares [lrange $items $from $to]
  }
  return $shares
}

# A synchronizer's first stage at a chain's end would drive a port, so it
# moves back until another flop ends the chain.
proc keep_off_end {chain patterns} {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [matches_any [[lindex $chain $position] getName] $patterns]} {
    incr position -1
  }
  if {$position == [llength $chain] - 1} { return $chain }
  set tail [lrange $chain $position+1 end]
  return [concat [lrange $chain 0 $position-1] $tail [list [lindex $chain $position]]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

# The net that a port drives, past any buffers that the flow put on it.
proc load_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $net }
    set net [output_net [[lindex $loads 0] getInst]]
  }
}

# The net whose driver feeds a port, past any buffers in front of it.
proc driver_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $net }
    set net [input_net [$driver getInst]]
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
}

proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return 0 }
  }
  return 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_gate {block name master net_a net_b net_x near} {
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $net_a
  [$gate findITerm B] connect $net_b
  [$gate findITerm X] connect $net_x
  $gate setLocation {*}[$near getLocation]
  $gate setPlacementStatus PLACED
  return $gate
}

proc connect_chain {block chain enable scan_in scan_out} {
  set db    [ord::get_db]
  set and2  [$db findMaster sg13g2_and2_1]
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  set tag   [string map {[ _ ] ""} $scan_in]

  foreach inst $chain {
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $enable
  }

  # chain input
  set input [load_net [$block findBTerm $scan_in]]
  set gated [new_net $block ${tag}_gated]
  add_gate $block ${tag}_gate $and2 $input $enable $gated $first
  [$first findITerm SCD] disconnect
  [$first findITerm SCD] connect $gated

  # flop to flop
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [lindex $chain $i-1]
    set inst     [lindex $chain $i]
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect [pin_net $block $previous Q]
  }

  # chain output: the RTL ties it low, and that tie cell goes
  set output [driver_net [$block findBTerm $scan_out]]
  set driver [net_driver $output]
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![is_tie $tie] || [llength $loads] + [llength [$output getBTerms]] != 1} {
      utl::error FLW 924 "$scan_out is driven by [$tie getName], which is not its own tie cell"
    }
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  add_gate $block [string map {[ _ ] ""} $scan_out]_gate $and2 [pin_net $block $last Q] $enable $output $last
}
