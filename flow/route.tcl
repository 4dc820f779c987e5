source flow/setup.tcl
open_stage 7_grt_shift both
set start [clock seconds]

# detailed routing is the longest stage and gets ten threads, fixed so that runs repeat
set_thread_count 10

# global route again with the global route stage's layer reserves
source flow/layer_reserves.tcl
global_route -congestion_iterations 50 -congestion_report_file [report_file route_grt_congestion.rpt]

# every row is filled ahead of routing, so that no filler lands against a routed wire
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# no later stage routes or checks the wires, so markers left by the router stop the flow here; the database
# is kept under another name to be read
file delete -force [report_file route_drc.rpt]
detailed_route -output_drc [report_file route_drc.rpt] -verbose 1
puts "detailed route done after [expr {[clock seconds] - $start}] s"

check_antennas -report_file [report_file route_antenna.txt]
if {![file exists [report_file route_drc.rpt]]} {
  save_stage 8_route_unchecked
  error "the router wrote no marker report"
}
set drc [open [report_file route_drc.rpt]]
set markers [regexp -all {violation type} [read $drc]]
close $drc
set category [[ord::get_db_block] findMarkerCategory DRC]
if {$category eq "NULL" || $category eq ""} {
  save_stage 8_route_unchecked
  error "the database holds no router marker category"
}
set database_markers [$category getMarkerCount]
puts "router markers left: $markers in the report, $database_markers in the database"
if {$markers != 0 || $database_markers != 0} {
  save_stage 8_route_markers
  error "detailed route left markers"
}
save_stage 8_route
