source flow/setup.tcl
open_stage 9_eco_hold_placed both
set_thread_count 8
set block [ord::get_db_block]
set start [clock seconds]
puts "guides: [llength [[lindex [$block getNets] 0] getGuides]] on the first net"
foreach name [list "u_shifter.window_q\\\[518\\\]\$_DFF_P_" "u_shifter.window_q\\\[796\\\]\$_DFF_P_"] {
  puts "looking for $name"
  set inst [$block findInst $name]
  set net [[$inst findITerm SE] getNet]
  set wire [$net getWire]
  puts "destroying the wire of [$net getName] ([llength [$net getITerms]] pins)"
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $::env(REPORT_DIR)/eco_hold_drc.rpt -verbose 1
puts "eco_hold: detailed route done after [expr {[clock seconds] - $start}] s"
save_stage 9_eco_hold
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/eco_hold.spef
read_spef -corner slow $::env(BUILD_DIR)/eco_hold.spef
read_spef -corner fast $::env(BUILD_DIR)/eco_hold.spef
report_worst_slack -min
report_worst_slack -max
report_tns -min
puts "eco_hold done after [expr {[clock seconds] - $start}] s"
