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

set insertion [expr {$::env(TOP_TILE_INSERTION) * 1e-9}]
set match     [expr {$::env(TOP_SPINE_MATCH) * 1e-9}]
set block     [ord::get_db_block]

# ------------------------------------------------------------------------------
# Registers drawn back to the tiles
# ------------------------------------------------------------------------------

# Padding the tiles' pins up to the routed registers kept the registers'
# mean where the routes had put it: 4.242 ns at the slow corner against the
# target of 3.5 ns (top-eco-9), with the tiles' pins at 0.72 to 0.77 ns
# before the ECO. The alignment's buf_16 stages (clock_align_*, post_cts.tcl)
# are now taken out from the clk pin's buffer on, one at a time, while the
# registers' mean stays more than two matches above the latest tile's
# arrival plus the tile's insertion; the strip's chains lose head stages
# likewise below, and the tiles' pins are padded to what is left.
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
while {$mean - $target > 2 * $match} {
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

set mean      [mean_register_arrival clk]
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
  puts [format "eco clock: %s %d stages, pin %.3f ns, registers' mean %.3f ns, offset %+.3f ns" \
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
# Early leaf clusters
# ------------------------------------------------------------------------------

# The registers' latency spread on the routed top stays over its target of
# TOP_SPREAD_TARGET (0.652 ns on top-eco-9's routed database once the
# alignment's stages were taken out): the late end is held by registers
# behind far-sink buffers, whose wires cannot be made shorter here, and the
# early end by a few leaf clusters (the control registers' read responses,
# 2.945 ns against a latest register at 3.596 ns). Each leaf buffer whose
# registers begin more than the target before the latest register gains
# buf_16 stages at its input, beside it, while its registers' latest
# arrival stays a match below the latest register's.
proc register_arrivals {clock} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    dict set arrivals $iterm [dict get $corners slow]
  }
  return $arrivals
}

set spread_target [expr {$::env(TOP_SPREAD_TARGET) * 1e-9}]
set arrivals [register_arrivals clk]
set latest   [tcl::mathfunc::max {*}[dict values $arrivals]]
set lower    [expr {$latest - $spread_target + $match}]
set leaves   {}
dict for {iterm arrival} $arrivals {
  if {$arrival >= $lower} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [buffer_input [$driver getInst]] eq ""} continue
  dict set leaves [[$driver getInst] getName] 1
}
set padded 0
foreach leaf [dict keys $leaves] {
  set stages 0
  while {$stages < 4} {
    set arrivals [register_arrivals clk]
    set times {}
    foreach iterm [[[[$block findInst $leaf] findITerm X] getNet] getITerms] {
      if {[dict exists $arrivals $iterm]} {
        lappend times [dict get $arrivals $iterm]
      }
    }
    if {[llength $times] == 0} break
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low >= $lower || $high + 2 * $match > $latest - $match} break
    lassign [[$block findInst $leaf] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $leaf/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${leaf}_spread_eco -net_name ${leaf}_spread_eco_net
    incr stages
    incr padded
  }
  puts [format "eco clock: leaf %s, %d stages, its registers from %.3f ns (lower bound %.3f ns, latest %.3f ns)" \
    $leaf $stages [expr {$low * 1e9}] [expr {$lower * 1e9}] [expr {$latest * 1e9}]]
}
puts "eco clock: $padded stages at early leaf buffers"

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
