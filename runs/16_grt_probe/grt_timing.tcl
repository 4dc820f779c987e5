# Setup or hold of a global-routed database in one mode at one corner, in a session of its own, on global-route
# parasitics, with the constraints read after them (the port budgets' reference register chosen on them) and,
# in shift, the hold of scan_en at the scan flops' SE pins. A probe, outside make and CI, run from the project
# root with CORNER (slow, fast), MODE (func, shift) and PROBE_DB set; it prints the worst slack of each check and
# the worst paths from and to the named ports.
source flow/setup.tcl
source scripts/clock_trace.tcl
source flow/clock_procs.tcl
foreach name {CORNER MODE PROBE_DB} {
  if {![info exists ::env($name)]} {
    error "grt_timing: $name is not set"
  }
}
read_design $::env(CORNER) $::env(PROBE_DB)
set ::block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
source flow/layer_reserves.tcl
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set ::clock_tree_built 1
if {$::env(MODE) eq "func"} {
  read_sdc constraints/flm_func.sdc
} else {
  read_shift_constraints
}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [lindex [split $key ,] 0] count from [get_full_name $::clock_arrival::chosen($key)]"
}
puts [format "probe %s %s: setup %.2f ps, hold %.2f ps" $::env(CORNER) $::env(MODE) [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -from [get_ports tl1_data*] -digits 1
report_checks -path_delay min -to [get_ports cfg_ack] -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1
