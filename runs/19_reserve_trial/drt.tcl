# Trial of run 19 (record runs/19_release.rst), outside make and CI, kept as it ran with the flow of ba743ff:
# the route stage's fill and the router's first two passes on the database that grt.tcl wrote. Run from the
# checkout's top with
#   EXP_DIR=DIR BUILD_DIR=DIR REPORT_DIR=DIR/reports openroad -exit -no_init -no_splash -threads 14 drt.tcl
source flow/setup.tcl
open_stage grt
set start [clock seconds]
set_thread_count 14
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
detailed_route -output_drc $::env(EXP_DIR)/drc.rpt -droute_end_iter 1 -verbose 1
puts "detailed route done after [expr {[clock seconds] - $start}] s"
