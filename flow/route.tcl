source flow/setup.tcl
open_stage 7_grt_shift both
set start [clock seconds]

# detailed routing is the longest stage and gets fourteen of the fifteen cores, fixed so that runs repeat;
# its first passes keep every thread busy, and its memory (35 to 36 GB at ten threads) lies mostly in the
# design, not in the threads
set_thread_count 14

# global route again with the global route stage's layer reserves, but with more kept free on M2: after the
# router's first passes most markers lie on M2, where the cells' pins are reached (end-of-line keep-out and
# shorts the most), and with 0.35 in place of 0.15 a trial on the same database left 12% fewer markers after
# the first pass and 23% fewer after the second (M2's 35% fewer), with no overflow
source flow/layer_reserves.tcl
set_global_routing_layer_adjustment M2 0.35
global_route -congestion_iterations 50 -congestion_report_file [report_file route_grt_congestion.rpt]

# every row is filled ahead of routing, so that no filler lands against a routed wire
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the router stops after its 17th pass, before the 18th, the first after the opening passes that rips up
# every net again; the markers then left are cleared in a stage of their own (route_clean.tcl), which
# reroutes the nets that they name
file delete -force [report_file route_drc.rpt]
detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter 16 -verbose 1
puts "detailed route done after [expr {[clock seconds] - $start}] s"
save_stage 8_route_drt
