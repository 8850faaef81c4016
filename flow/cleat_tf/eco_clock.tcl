# ==============================================================================
# eco_clock.tcl: the tiles' clock pins aligned on the extracted top
# ==============================================================================

# The tree is aligned on placement estimates (post_cts.tcl), and the routed
# top's registers came later than those: in top-route-11 the mean register
# arrival was 4.57 ns at the slow corner against 3.23 ns after the tree,
# while the tiles' pins on the strip's short spine stayed at 0.72 to
# 0.77 ns, so the top's registers were clocked 1.46 ns after the tiles'
# (setup -1.280 ns into tile 3's hit pins, hold -0.394 ns from tile 0's
# constant address, top-full-6). Sourced by the ECO on the extracted
# database (eco.tcl), this adds buf_16 stages beside each tile's clock pin
# until its arrival plus TOP_TILE_INSERTION reaches the mean register
# arrival. A tile that is late is reported and left.
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/clock_macros.tcl]
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/tile_margins.tcl]

set insertion [tile_insertion]
set match     [expr {$::env(TOP_SPINE_MATCH) * 1e-9}]
set block     [ord::get_db_block]

# ------------------------------------------------------------------------------
# Early leaf clusters
# ------------------------------------------------------------------------------

# The registers' latency spread on the routed top stays over its target of
# TOP_SPREAD_TARGET (0.652 ns on top-eco-9's routed database once the
# alignment's stages were taken out): the late end is held by registers
# behind far-sink buffers, whose wires cannot be made shorter here, and the
# early end by leaf clusters (the control registers' read responses, the
# loader's and compute stores' handshake registers). Early registers get
# stages of TOP_SPREAD_CELL between their clock driver and them, beside the
# driver.
#
# A stage delays every register below the point where it goes in, through
# the buffers under it. Judged by a buffer's own registers alone, a parent
# such as clkbuf_5_7_0_clk_regs took four stages after a far-sink buffer
# below it (clock_far_14112904) had taken two, and the registers behind
# both came out 0.3 ns after the latest register (u_regs.cresp_rdata[17] at
# 3.913 ns, spread 0.694 ns, top-eco-16). And arrivals measured after a
# stage has gone in cannot judge the next one: an edited net loses its
# extracted parasitics, so that a long clock wire reads as none. Stages
# judged so on the design of top-eco-16 left its registers within 0.345 ns
# by that reading and 0.538 ns once routed, the latest behind three stages
# at the end of a 0.225 ns wire to a far-sink buffer (top-exp-2).
#
# So the stages are planned on the extracted arrivals alone, each counted
# as TOP_SPREAD_STAGE, and put in at the end:
# - buffers above early registers, parents first, each judged by all the
#   registers below it with the stages planned above it: stages while the
#   earliest of them is below the lower bound and the latest stays a stage
#   and a match below the latest register. A buffer with a macro, a tile or
#   any other sink below it gets none, and a clock gate is passed but not
#   padded itself;
# - then the early registers left on each clock driver (a parent whose other
#   loads lead to late far-sink buffers, or a clock gate): stages in front
#   of them alone, by the same rule.
# Every stage stands beside the driver and drives what the driver drove,
# so that no long wire ends at a new input. On the same design this gave
# 0.410 ns once routed, with 408 stages (top-exp-3, runs/signoff_2.rst).

# Slow arrivals of the registers by database pin; ::register_sta_pins keeps
# each one's timing pin for insert_buffer (flat names may hold '/').
proc register_arrivals {clock} {
  set arrivals {}
  set ::register_sta_pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict set arrivals $iterm [dict get $corners slow]
    dict set ::register_sta_pins $iterm $pin
  }
  return $arrivals
}

# The clock input of a buffer or clock gate, or "" for any other cell
proc clock_stage_input {inst} {
  set input [buffer_input $inst]
  if {$input eq "" && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc clock_stage_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Register pins below a buffer, through the buffers and clock gates under
# it; "" when anything else is clocked below it.
proc registers_below {inst arrivals} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [clock_stage_output $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $arrivals $iterm]} {
        lappend found $iterm
        continue
      }
      set load [$iterm getInst]
      set input [clock_stage_input $load]
      if {$input ne "" && [$input getId] == [$iterm getId]} {
        lappend queue $load
        continue
      }
      # a macro, tile or other sink: not padded from here
      return ""
    }
  }
  return $found
}

# Number of buffers and clock gates above a buffer
proc buffer_depth {inst} {
  set depth 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set input [clock_stage_input $inst]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [clock_stage_input [$driver getInst]] eq ""} {
      break
    }
    set inst [$driver getInst]
    incr depth
  }
  return $depth
}

# Planned arrival of each register: extracted arrival plus the stages
# planned above it
proc planned_range {pins arrivals extra} {
  set times [lmap iterm $pins {expr {[dict get $arrivals $iterm] + [dict get $extra $iterm]}}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Stages that bring a group from low towards the lower bound while its
# latest stays a stage below the ceiling
proc stages_needed {low high lower ceiling stage max} {
  set stages 0
  while {$stages < $max && $low < $lower && $high + $stage <= $ceiling} {
    set low  [expr {$low + $stage}]
    set high [expr {$high + $stage}]
    incr stages
  }
  return $stages
}

# The plan of the spread stages on the registers' present arrivals, as
# {plan extra arrivals}: plan, a list of {driver name, load pins or "",
# stages}; extra, the delay planned above each register pin. With report
# 0 it is a forecast and says nothing.
proc plan_spread {report} {
  set block [ord::get_db_block]
  set match [expr {$::env(TOP_SPINE_MATCH) * 1e-9}]
  set spread_target [expr {$::env(TOP_SPREAD_TARGET) * 1e-9}]
  set stage_delay   [expr {$::env(TOP_SPREAD_STAGE) * 1e-9}]
  set arrivals [register_arrivals clk]
  set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  set lower    [expr {$latest - $spread_target + $match}]
  set ceiling  [expr {$latest - $match}]
  set extra    {}
  foreach iterm [dict keys $arrivals] {
    dict set extra $iterm 0.0
  }

  # Candidates: the buffers above every early register
  set candidates {}
  dict for {iterm arrival} $arrivals {
    if {$arrival >= $lower} continue
    set net [$iterm getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set input [clock_stage_input $inst]
      if {$input eq ""} break
      # clock gates are passed, not padded
      if {[buffer_input $inst] ne ""} {
        dict set candidates [$inst getName] 1
      }
      set net [$input getNet]
    }
  }
  set order {}
  foreach name [dict keys $candidates] {
    lappend order [list [buffer_depth [$block findInst $name]] $name]
  }
  set order [lsort -index 0 -integer [lsort -index 1 $order]]
  if {$report} { puts [format "eco clock: registers %.3f to %.3f ns, lower bound %.3f ns, ceiling %.3f ns, %d clock buffers above early registers" \
    [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$lower * 1e9}] [expr {$ceiling * 1e9}] [llength $order]] }

  # plan: list of {driver name, load pins or "", stages}
  set plan {}
  foreach entry $order {
    set name [lindex $entry 1]
    set pins [registers_below [$block findInst $name] $arrivals]
    if {$pins eq "" || [llength $pins] == 0} continue
    lassign [planned_range $pins $arrivals $extra] low high
    set stages [stages_needed $low $high $lower $ceiling $stage_delay 6]
    if {$stages == 0} continue
    foreach iterm $pins {
      dict set extra $iterm [expr {[dict get $extra $iterm] + $stages * $stage_delay}]
    }
    lappend plan [list $name "" $stages]
    if {$report} { puts [format "eco clock: buffer %s (depth %d), %d stages planned, its %d registers %.3f to %.3f ns" \
      $name [lindex $entry 0] $stages [llength $pins] [expr {$low * 1e9}] [expr {$high * 1e9}]] }
  }

  set groups {}
  dict for {iterm arrival} $arrivals {
    if {$arrival + [dict get $extra $iterm] >= $lower} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [clock_stage_input [$driver getInst]] eq ""} continue
    dict lappend groups [[$driver getInst] getName] $iterm
  }
  foreach name [lsort [dict keys $groups]] {
    set pins [dict get $groups $name]
    lassign [planned_range $pins $arrivals $extra] low high
    set stages [stages_needed $low $high $lower $ceiling $stage_delay 6]
    if {$stages == 0} continue
    foreach iterm $pins {
      dict set extra $iterm [expr {[dict get $extra $iterm] + $stages * $stage_delay}]
    }
    lappend plan [list $name $pins $stages]
    if {$report} { puts [format "eco clock: %d early registers on %s, %d stages planned in front of them alone, %.3f to %.3f ns" \
      [llength $pins] $name $stages [expr {$low * 1e9}] [expr {$high * 1e9}]] }
  }
  return [list $plan $extra $arrivals]
}

# ------------------------------------------------------------------------------
# Registers drawn back to the tiles
# ------------------------------------------------------------------------------

# Padding the tiles' pins up to the routed registers kept the registers'
# mean where the routes had put it: 4.242 ns at the slow corner against the
# target of 3.5 ns (top-eco-9), with the tiles' pins at 0.72 to 0.77 ns
# before the ECO. The alignment's buf_16 stages (clock_align_*, post_cts.tcl)
# are now taken out from the clk pin's buffer on, one at a time, while the
# registers' mean with the spread stages' lift stays more than two matches
# above the latest tile's arrival plus the tile's insertion; the strip's
# chains lose head stages likewise below, and the tiles' pins are padded to
# what is left.
proc remove_clock_stage {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc stage_below {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set latest 0.0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] eq $::cleat_tile_master} {
    set latest [expr {max($latest, [slow_arrival [$tile getName]/clk])}]
  }
}
set pin_buffer ""
foreach inst [$block getInsts] {
  if {[string match clk_pin_buffer* [$inst getName]]} {
    set pin_buffer $inst
  }
}
if {$pin_buffer eq ""} {
  utl::error FLW 937 "eco clock: no buffer at the clk pin"
}
set root_net [[$pin_buffer findITerm X] getNet]
set target  [expr {$latest + $insertion}]
set removed 0
set mean    [mean_register_arrival clk]
set mean_before $mean

# The spread stages (below) raise the registers' mean once the tiles are
# aligned: on signoff-8 from 3.393 ns to 3.584 ns once routed, with the tiles
# aligned to the mean before them, so that the top's registers were clocked
# after the tiles' and over the target of 3.5 ns. Their lift is forecast
# here from a plan on the present arrivals (the stages move with the
# registers, so taking out alignment stages leaves it), and the alignment
# and the tiles' pins count from the mean that the registers will have.
lassign [plan_spread 0] forecast lifts
set lift [expr {[tcl::mathop::+ 0.0 {*}[dict values $lifts]] / max(1, [dict size $lifts])}]
puts [format "eco clock: the spread stages forecast lift the registers' mean by %.3f ns (%d drivers)" \
  [expr {$lift * 1e9}] [llength $forecast]]

while {$mean + $lift - $target > 2 * $match} {
  set stage [stage_below $root_net clock_align_*]
  if {$stage eq ""} {
    break
  }
  remove_clock_stage $stage
  incr removed
  set mean [mean_register_arrival clk]
}
puts [format "eco clock: %d alignment stages taken out, registers' mean %.3f ns (%.3f ns before), latest tile %.3f ns plus %.3f ns" \
  $removed [expr {$mean * 1e9}] [expr {$mean_before * 1e9}] [expr {$latest * 1e9}] [expr {$insertion * 1e9}]]
foreach clock {clk ahb_hclk} {
  set clock_mean [mean_register_arrival $clock]
  foreach inst [$block getInsts] {
    if {![string match ${clock}_strip* [$inst getName]]} {
      continue
    }
    set up [[[$inst findITerm A] getNet] getFirstOutput]
    if {$up ne "NULL" && [string match ${clock}_strip* [[$up getInst] getName]]} {
      continue
    }
    set head  $inst
    set first [$head getName]
    set cut   0
    set strip_mean [subtree_mean $clock $first]
    while {$strip_mean ne "" && $strip_mean - $clock_mean > 2 * $match} {
      set next [stage_below [[$head findITerm X] getNet] ${clock}_strip*]
      if {$next eq ""} {
        break
      }
      remove_clock_stage $head
      set head $next
      incr cut
      set strip_mean [subtree_mean $clock [$head getName]]
    }
    if {$cut > 0} {
      puts [format "eco clock: %s strip chain at %s, %d stages taken out, registers %.3f ns against the mean %.3f ns" \
        $clock $first $cut [expr {$strip_mean * 1e9}] [expr {$clock_mean * 1e9}]]
    }
  }
}

# The port budgets count from the mean arrival, so the SDC is read again.
if {$removed > 0} {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source [file join $::env(CLEAT_ROOT) flow/cleat_tf/tile_margins.tcl]
}

# ------------------------------------------------------------------------------
# Tiles' clock pins
# ------------------------------------------------------------------------------

set mean      [expr {[mean_register_arrival clk] + $lift}]
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne $::cleat_tile_master} {
    continue
  }
  set name [$tile getName]
  set arrival [slow_arrival $name/clk]
  set stages 0
  while {$mean - $insertion - $arrival > $match && $stages < 30} {
    set box [[$tile findITerm clk] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [expr {[ord::dbu_to_microns [$box yMin]] - 7.56}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $name/clk] \
      -location [list $x $y] -buffer_name ${name}_clock_pad_eco_$stages -net_name ${name}_clock_pad_eco_net_$stages
    set arrival [slow_arrival $name/clk]
    incr stages
  }
  puts [format "eco clock: %s %d stages, pin %.3f ns, registers' mean with the lift %.3f ns, offset %+.3f ns" \
    $name $stages [expr {$arrival * 1e9}] [expr {$mean * 1e9}] \
    [expr {($arrival + $insertion - $mean) * 1e9}]]
}

# The strip's subtrees hang on buf_16 chains of their own, whose length was
# set on placement estimates as well (post_cts.tcl). The chains' delay is
# mostly the buffers', so the routes delay them less than the band's tree:
# on top-grt-29 the reset synchronizer's stages were 0.5 ns before the mean
# register arrival. Each chain gains buf_16 stages at its head, beside it,
# until its registers' mean comes within TOP_SPINE_MATCH of the mean.
foreach clock {clk ahb_hclk} {
  set mean [mean_register_arrival $clock]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match ${clock}_strip* [$inst getName]]} {
      continue
    }
    set up [[[$inst findITerm A] getNet] getFirstOutput]
    if {$up eq "NULL" || ![string match ${clock}_strip* [[$up getInst] getName]]} {
      lappend heads $inst
    }
  }
  foreach head $heads {
    set strip_mean [subtree_mean $clock [$head getName]]
    if {$strip_mean eq ""} {
      utl::error FLW 933 "eco clock: no register found under the strip chain of [$head getName]"
    }
    set first [$head getName]
    set stages 0
    while {$mean - $strip_mean > $match && $stages < 30} {
      lassign [$head getLocation] x y
      set name [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$head getName]/A] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${clock}_strip_eco -net_name ${clock}_strip_eco_net]
      set head [$block findInst [get_full_name $name]]
      set strip_mean [subtree_mean $clock [$head getName]]
      incr stages
    }
    puts [format "eco clock: %s strip chain at %s, %d stages, registers %.3f ns against the mean %.3f ns" \
      $clock $first $stages [expr {$strip_mean * 1e9}] [expr {$mean * 1e9}]]
  }
}


# ------------------------------------------------------------------------------
# Spread stages
# ------------------------------------------------------------------------------

lassign [plan_spread 1] plan extra arrivals
set block [ord::get_db_block]

# The stages go in: the first beside the driver in front of its loads (all
# of them, or the early registers alone), each further one in front of the
# one before. The first takes the driver's own cell where that is a buffer
# stronger than TOP_SPREAD_CELL, since the tree sized the driver for those
# loads: a buf_4 in front of a buf_16's loads, two far-sink buffers up to
# 400 um away among them, gave a clock-pin slew of 162 ps at the typical
# corner at three registers (top-full-17).
proc first_stage_cell {driver} {
  set cell $::env(TOP_SPREAD_CELL)
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_buf_([0-9]+)$} $master -> drive] &&
      [regexp {_([0-9]+)$} $cell -> own] && $drive > $own} {
    return $master
  }
  return $cell
}
set count 0
foreach item $plan {
  lassign $item name pins stages
  set driver [$block findInst $name]
  lassign [$driver getLocation] x y
  set first_cell [first_stage_cell $driver]
  if {$pins eq ""} {
    set loads {}
    foreach iterm [[clock_stage_output $driver] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $::register_sta_pins $iterm]} {
        lappend loads [dict get $::register_sta_pins $iterm]
      } else {
        lappend loads [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      }
    }
  } else {
    set loads [lmap iterm $pins {dict get $::register_sta_pins $iterm}]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [expr {$stage == 0 ? $first_cell : $::env(TOP_SPREAD_CELL)}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name spread_stage_$count -net_name spread_stage_net_$count]
    set loads [get_pins [get_full_name $buffer]/A]
    incr count
  }
}
set times [lmap iterm [dict keys $arrivals] {expr {[dict get $arrivals $iterm] + [dict get $extra $iterm]}}]
puts [format "eco clock: %d stages put in, registers planned from %.3f to %.3f ns, spread %.3f ns" \
  $count [expr {[tcl::mathfunc::min {*}$times] * 1e9}] [expr {[tcl::mathfunc::max {*}$times] * 1e9}] \
  [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9}]]

# The repair that follows holds the links across the tile row, as the
# repair on the global routes does (tile_row_nets.tcl). They stay held for
# the rest of the ECO.
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/tile_row_nets.tcl]

cut_loaded_held_nets

set held [nets_across_tile_row]
puts "eco: [llength $held] nets across the tile row held from buffering"
if {[llength $held] > 0} {
  set_dont_touch $held
}
