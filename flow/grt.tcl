source flow/setup.tcl
set start [clock seconds]
# the port budgets' reference register is chosen on global-route parasitics
open_stage 6_cts both {
  source flow/layer_reserves.tcl
  global_route -congestion_iterations 50 -congestion_report_file [report_file grt_congestion.rpt] -verbose
  puts "global route done after [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing
}

# repair on global-route parasitics, with the router following each change
report_worst_slack -max > [report_file grt_before_repair_wns.txt]
report_worst_slack -min > [report_file grt_before_repair_hold.txt]
global_route -start_incremental
unset_dont_use *_ASAP7_75t_SL
# slew is repaired to 20% under the limit, since extraction after detailed routing raises slews on the
# shifter's nets past these estimates; the constant nets, left alone while case analysis holds them, are
# repaired to 40% under it, since the scan enable's long nets to the clock gates have read up to 1.5 times
# these estimates after extraction
repair_design -slew_margin 20
repair_constant_nets -slew_margin 40
# a setup margin for what slack loses from these estimates to extraction after detailed routing, since
# the repair stage there can only swap threshold flavours
repair_timing -setup -setup_margin 20 -max_passes 20
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $dont_use
detailed_placement
global_route -end_incremental -congestion_report_file [report_file grt_congestion_incremental.rpt]
check_placement -verbose
# The hold buffers, their legalisation and the rerouted nets take back part of the setup margin; threshold
# swaps, which move nothing, win it back, and the hold that they cost is repaired by the repair stage on
# the routed database
estimate_parasitics -global_routing
report_worst_slack -max > [report_file grt_before_swaps_wns.txt]
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -max_passes 10
set_dont_use $dont_use
# Setup repair may leave the nets that it buffers or resizes right at the slew limit, past the margin above,
# and the repair stage on the routed database adds no buffer: the margin is repaired again after it
estimate_parasitics -global_routing
report_check_types -max_slew -violators > [report_file grt_slew_before_last_repair.txt]
global_route -start_incremental
repair_design -slew_margin 20
repair_constant_nets -slew_margin 40
detailed_placement
global_route -end_incremental -congestion_report_file [report_file grt_congestion_last_repair.rpt]
check_placement -verbose
save_stage 7_grt
puts "repair done after [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_worst_slack -max > [report_file grt_wns.txt]
report_tns > [report_file grt_tns.txt]
report_worst_slack -min > [report_file grt_hold_wns.txt]
report_tns -min > [report_file grt_hold_tns.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file grt_setup_paths.txt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > [report_file grt_hold_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file grt_electrical.txt]
tee -quiet -file [report_file grt_area.txt] {report_design_area}
