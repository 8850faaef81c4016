# ==============================================================================
# post_cts.tcl: top timing repair on the built clock tree
# ==============================================================================

source [file join $::env(CLEAT_ROOT) flow/cleat_tile/measure.tcl]
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/rebuffer.tcl]
source [file join $::env(CLEAT_ROOT) flow/common/clock_fanout.tcl]
source [file join $::env(CLEAT_ROOT) flow/cleat_tf/clock_macros.tcl]

# ------------------------------------------------------------------------------
# Constraints on the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the SDC can only
# measure once the tree exists, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

estimate_parasitics -placement
report_corner_slack tree
report_clock_tree tree

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree too (top-full-1).
split_clock_fanout clock_split

# ------------------------------------------------------------------------------
# Far clock sinks
# ------------------------------------------------------------------------------

# Gated branches whose registers stand on both sides of the tile row (the
# settings registers by the tiles' south pins, their gate in the band) had
# leaf buffers that legalization moved far from their sinks: 547 register
# clock pins lay over 100 um from their driver, up to 1,740 um, with slews of
# 0.83 ns at the slow corner (top-grt-12). Sinks over 100 um from their driver
# get a buf_8 of their own group, up to eight sinks within 60 um, placed at
# the group's centre, so only the buffer's input sees the long wire.
set far_limit   [ord::microns_to_dbu 100]
set group_reach [ord::microns_to_dbu 60]
set far_buffers 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set far {}
  set has_clock_sink 0
  lassign [[$driver getInst] getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set has_clock_sink 1
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  if {!$has_clock_sink || $far eq ""} {
    continue
  }
  set far [lsort -integer -index 1 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {[llength $group] < 8 && abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
      incr sum_x $x
      incr sum_y $y
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name "clock_far_$far_buffers" -net_name "clock_far_$far_buffers"
    incr far_buffers
    set far $rest
  }
}
puts "far clock sinks: $far_buffers buffers"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tiles and constant macros by structure
# ------------------------------------------------------------------------------

# The tiles' clock pins hang on a buf_16 spine in the south strip, and the
# registers are delayed so that their mean arrival is the tiles' arrival
# plus the tile's insertion delay (TOP_TILE_INSERTION, the tile's mean
# register clock arrival from its clk pin at the slow corner): top and tile registers are
# then clocked together (specification section 8.2.9).
straighten_trunks clk
straighten_trunks ahb_hclk
set tile_arrival [attach_tile_clocks clk]
align_registers [expr {$tile_arrival + [tile_insertion]}]
# The alignment's last stage stands at the clk pin and took over the pin's
# net, which the first straightening passes by (a port drives it): its load
# in the band lay 1.5 mm away across tile 1, and the router took the net
# round by the channel, 0.482 pF against 0.147 pF estimated, with a slew of
# 0.791 ns at its load and 0.76 ns more delay to every register behind it
# (top-eco-9). The trunks are straightened once more, and the registers
# aligned again to what is left.
straighten_trunks clk
straighten_trunks ahb_hclk
align_registers [expr {$tile_arrival + [tile_insertion]}]
report_clock_tree aligned
attach_strip_registers clk
attach_strip_registers ahb_hclk
report_clock_tree strip

# The constant macros hold address, data and mask 0.85 to 1.05 ns after their
# clock at the slow corner, which hold repair would meet with over a thousand
# delay cells. Each macro's clock pin goes up its read capture branch to the
# first net whose driver leads the mean register arrival by 0.8 ns, or to the
# last net up that still drives fewer than eight loads. The address has about
# 5 ns of setup to spare.
attach_sram_clocks 0.8e-9

# The port budgets count from the new mean arrival.
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
report_clock_tree macros
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Setup, then hold at both corners
# ------------------------------------------------------------------------------

repair_timing_helper -setup -skip_last_gasp
remove_rebuffer_chains
repair_timing_helper -hold
report_corner_slack hold

# ------------------------------------------------------------------------------
# Legalization, then repair of what it moved
# ------------------------------------------------------------------------------

# Hold repair adds about 650 buffers, and legalizing them moved cells by 14 um
# on average and took a counter's carry chain from 0 to -4.4 ns (top-cts-11).
# The tree and hold buffers are legalized first, hold is repaired on the
# legal placement, and the last setup repair comes after, so that only its own
# few changes are legalized behind it.
detailed_placement
estimate_parasitics -placement
report_corner_slack legal
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
remove_rebuffer_chains

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_corner_slack cts
report_clock_tree cts

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend sram_pins {*}[get_pins "[$inst getName]/A_*"]
  }
}
set report $::env(REPORTS_DIR)/4_sram_pins.rpt
report_checks -path_delay min -to $sram_pins -scenes fast -format end -group_path_count 40 > $report
report_checks -path_delay max -to $sram_pins -scenes slow -format end -group_path_count 40 >> $report
report_checks -path_delay max -from $sram_pins -scenes slow -format end -group_path_count 40 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded >> $report
