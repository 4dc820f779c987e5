# Trial of run 19 (record runs/19_release.rst), outside make and CI, kept as it ran with the flow of ba743ff:
# the route stage's global route with M2's reserve raised (EXP_M2, 0.35 in the trial; EXP_M3 was not set),
# on run 19's 7_grt_shift database, one thread. Run from the checkout's top with
#   EXP_M2=0.35 EXP_DIR=DIR BUILD_DIR=build/flow REPORT_DIR=DIR/reports openroad -exit -no_init -no_splash -threads 1 grt.tcl
# It writes DIR/grt.odb.
source flow/setup.tcl
open_stage 7_grt_shift both
set_thread_count 1
source flow/layer_reserves.tcl
set_global_routing_layer_adjustment M2 $::env(EXP_M2)
if {[info exists ::env(EXP_M3)]} { set_global_routing_layer_adjustment M3 $::env(EXP_M3) }
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $::env(EXP_DIR)/grt_congestion.rpt
puts "global route done after [expr {[clock seconds] - $start}] s"
write_db $::env(EXP_DIR)/grt.odb
