# =============================================================================
# ci_place_checks.tcl: placed-database checks that stop CI
# =============================================================================
#
# Environment: CHECK_ODB (placed database), CHECK_SDC (the flow's SDC),
# CHECK_LIBS (Liberty files, blank separated), CHECK_SUPPLIES (supply nets).

set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# ------------------------------------------------------------------------------
# Load
# ------------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

# Every object that the SDC names must exist. OpenSTA only warns on a pattern
# that matches nothing, so the warnings are counted from a captured log.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matched no|no .* matched} $line]} {
    incr unmatched
  }
}
if {$unmatched > 0} {
  fail "$unmatched SDC patterns match nothing"
} else {
  puts "CHECK PASS: every SDC pattern matches an object"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [string trim [sta::redirect_string_end]]
puts $setup_log

# An endpoint that only a set_max_delay bounds (the reset synchronizer's
# first stage) is listed as unconstrained, so each listed pin is timed again
# and counted only when no path to it is found.
set unconstrained 0
set other 0
set listing 0
foreach line [split $setup_log "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Warning} $line]} {
    set listing 0
    incr other
    continue
  }
  if {$listing && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      puts "unconstrained endpoint: [string trim $line]"
      incr unconstrained
    } else {
      puts "bounded by an exception: [string trim $line]"
    }
  }
}
if {$unconstrained > 0 || $other > 0} {
  fail "check_setup: $unconstrained unconstrained endpoints, $other other warnings"
} else {
  puts "CHECK PASS: no unconstrained endpoint, unclocked register or loop"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY}} {
    fail "macro $name is placed $orient, only R0, MX or MY is allowed"
  }
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  puts "macro $name [$master getName] $orient at [$box xMin] [$box yMin]"
}

# overlaps and legality of every cell, macros included
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  puts "CHECK PASS: check_placement is clean"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins are unconnected"
} else {
  puts "CHECK PASS: every supply pin is connected"
}
foreach net $::env(CHECK_SUPPLIES) {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } else {
    puts "CHECK PASS: power grid of $net"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
  puts "CHECKS FAILED: $failures"
  exit 1
}
puts "CHECKS PASSED"
exit 0
