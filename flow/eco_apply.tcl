source flow/setup.tcl
set start [clock seconds]
# the same names as the extraction of flow/eco.tcl, and its parasitics, which the swaps leave unchanged, read
# before the constraints as there
open_stage 8_route both {
  source flow/net_names.tcl
  rename_nets_apart
  read_spef -corner slow $::env(BUILD_DIR)/eco_routed.spef
  read_spef -corner fast $::env(BUILD_DIR)/eco_routed.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# the swaps chosen by flow/eco.tcl, each to a master of the same footprint and pins
set list [open $::env(BUILD_DIR)/eco_swaps.txt]
set swapped 0
foreach line [split [string trim [read $list]] \n] {
  if {$line eq ""} {
    continue
  }
  # names keep the database's escapes, so the line is split rather than read as a Tcl list
  set fields [split $line " "]
  if {[llength $fields] != 2} {
    error "eco_apply: unparsed line '$line'"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no cell $name or no master $master_name"
  }
  set previous [$inst getMaster]
  if {[$master getWidth] != [$previous getWidth] || [$master getHeight] != [$previous getHeight] ||
      [lsort [lmap term [$master getMTerms] {$term getName}]] ne [lsort [lmap term [$previous getMTerms] {$term getName}]]} {
    error "eco_apply: $name from [$previous getName] to $master_name changes its footprint"
  }
  $inst swapMaster $master
  incr swapped
}
close $list

# every net with two pins or more keeps its routed wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco_apply: $unrouted nets without a routed wire"
}
puts "eco_apply: $swapped cells swapped, every net keeps its routed wire"

report_worst_slack -max > [report_file eco_wns.txt]
report_tns > [report_file eco_tns.txt]
report_worst_slack -min > [report_file eco_hold_wns.txt]
report_tns -min > [report_file eco_hold_tns.txt]
save_stage 9_eco
puts "eco_apply done after [expr {[clock seconds] - $start}] s"
