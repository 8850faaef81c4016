# ==============================================================================
# fill.tcl: fill cell kinds of the routed tile
# ==============================================================================

# The stage has already written its database when this runs, so the hook
# only counts. Supplies of the fill are joined in the final report.
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} continue
  dict incr counts [$master getName]
}
dict for {name count} $counts {
  puts [format "fill %-16s %6d" $name $count]
}

# Decap cells break M1.b on this kit.
if {[lsearch -glob [dict keys $counts] *decap*] >= 0} {
  utl::error FLW 903 "decap cells among the fill"
}
