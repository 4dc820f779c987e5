source flow/setup.tcl
open_stage 9_eco both
source flow/net_names.tcl
rename_nets_apart
set_thread_count 4
set block [ord::get_db_block]
set start [clock seconds]

read_spef -corner slow $::env(BUILD_DIR)/eco_routed.spef
read_spef -corner fast $::env(BUILD_DIR)/eco_routed.spef
puts "before: [report_worst_slack -min] / [report_worst_slack -max]"
report_worst_slack -min
report_worst_slack -max

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
source flow/layer_reserves.tcl
global_route -congestion_iterations 50
global_route -start_incremental

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2 -verbose
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets on the new cells lose their detailed wires
set added {}
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [llength $added] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_hold_congestion.rpt

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage 9_eco_hold_placed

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
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
puts "eco_hold done after [expr {[clock seconds] - $start}] s"
