# ==============================================================================
# reset_stages.tcl: each unit's reset stage beside its unit, with a balanced
# buffer tree to the unit's registers (sourced by place.tcl after global
# placement, before the flow's repair)
# ==============================================================================

# Global placement put all nine reset stages together in the band above
# tile 1, between the reset nets' sources in the strip and the units, and the
# placement repair fed each unit's registers from its stage through a chain
# of buffers, each driving seven loads and the next buffer: up to 22 buffers
# deep, 20 behind constant store 3's stage, whose registers missed recovery by
# 4.765 ns at the slow corner (top-full-17). Each stage's output net loses the
# buffers that the placer's timing mode left; the stage's cells move to the
# centre of the loads; and a tree of buffers, at most TOP_RESET_FANOUT loads
# each and placed at the centre of its loads, is built from the loads up.

# Cells of one reset stage: g_unit_reset[index].u_stage/...
proc reset_stage_cells {block index} {
  set prefix "g_unit_reset\\\[$index\\\].u_stage/"
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# The stage's output iterm: the one output whose net leaves the stage (scan
# pins aside, which lead to the next flop of a chain)
proc reset_stage_output {cells} {
  set found {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[[$other getMTerm] getName] in {SCD SCE}} continue
        if {[$other isInputSignal] && [lsearch -exact $cells [$other getInst]] < 0} {
          lappend found $iterm
          break
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 950 "reset stage: [llength $found] outputs leave the stage; one was expected"
  }
  return [lindex $found 0]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits entries {iterm x y} in halves along the wider extent until each
# group holds at most limit entries; returns the groups.
proc reset_bisect {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $wide $entries]
  # halves that are multiples of limit where possible, so the leaves are full
  set groups [expr {([llength $entries] + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * $limit}]
  if {$half >= [llength $entries]} {
    set half [expr {[llength $entries] / 2}]
  }
  concat [reset_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [reset_bisect [lrange $sorted $half end] $limit]
}

# The timing pin of a database iterm
proc reset_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    utl::error FLW 951 "reset stage: pin $name not found"
  }
  return $pin
}

proc place_reset_stages {block count} {
  set limit  $::env(TOP_RESET_FANOUT)
  set master $::env(TOP_RESET_BUFFER)
  set total 0
  for {set index 0} {$index < $count} {incr index} {
    set cells [reset_stage_cells $block $index]
    if {[llength $cells] == 0} {
      utl::error FLW 952 "reset stage $index has no cells"
    }
    set output [reset_stage_output $cells]
    set driver [$output getInst]
    set pin_name [[$output getMTerm] getName]
    set buffers [tree_buffers [$output getNet]]
    if {[llength $buffers] > 0} {
      remove_buffers {*}$buffers
    }
    set net [[$driver findITerm $pin_name] getNet]
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [iterm_centre $iterm] x y
      lappend loads [list $iterm $x $y]
      incr sum_x $x
      incr sum_y $y
    }
    set n [llength $loads]
    if {$n == 0} {
      utl::error FLW 953 "reset stage $index drives no load"
    }
    set centre_x [expr {$sum_x / $n}]
    set centre_y [expr {$sum_y / $n}]
    lassign [[lindex $cells 0] getLocation] old_x old_y
    foreach inst $cells {
      if {[$inst isFixed]} continue
      $inst setLocation $centre_x $centre_y
      $inst setPlacementStatus PLACED
    }
    # the tree, from the loads up; each level's buffers are the next one's loads
    set level 0
    set made 0
    while {[llength $loads] > $limit} {
      set next {}
      foreach group [reset_bisect $loads $limit] {
        set pins {}
        set gx 0
        set gy 0
        foreach entry $group {
          lassign $entry iterm x y
          lappend pins [reset_sta_pin $iterm]
          incr gx $x
          incr gy $y
        }
        set gx [expr {$gx / [llength $group]}]
        set gy [expr {$gy / [llength $group]}]
        set name "reset_tree_${index}_${level}_$made"
        set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
          -location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]] \
          -buffer_name $name -net_name ${name}_net]
        set inst [$block findInst [get_full_name $buffer]]
        lappend next [list [$inst findITerm A] $gx $gy]
        incr made
      }
      set loads $next
      incr level
    }
    incr total $made
    puts "reset stage $index: [llength $buffers] buffers removed, [llength $cells] cells moved from [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] to [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y], the centre of $n loads; $made buffers in $level levels"
  }
  estimate_parasitics -placement
  return $total
}
