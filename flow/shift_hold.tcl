# Hold repair in shift, in a session of its own. The tree and global route stages repair in func, where
# scan_en is held at 0 and clk_cfg is asynchronous to clk_core; in shift both trees run on scan_clk, so
# the clk_cfg to clk_core synchroniser inputs and the scan paths between the domains are timed as
# ordinary paths. This session loads the shift constraints only, balances the clk_cfg tree against
# clk_core's in shift, and repairs hold at both corners with a 10 ps margin. It
# runs after the tree (SHIFT_FROM 6_3_func_repaired, SHIFT_TO 6_cts) and after global route (7_grt to
# 7_grt_shift; the route stage routes globally again before detailed routing). SHIFT_REPORT names its
# reports.
source flow/setup.tcl
read_corner_liberty
read_db $::env(BUILD_DIR)/$::env(SHIFT_FROM).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_procs.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
# SHIFT_PARASITICS: placement (after the tree), or global_routing (after global route), where the clock
# nets' routes, which set the arrivals of the two trees against each other, are estimated from their
# global routes
set parasitics $::env(SHIFT_PARASITICS)
if {$parasitics eq "global_routing"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  source flow/layer_reserves.tcl
  global_route -congestion_iterations 50
} elseif {$parasitics ne "placement"} {
  error "shift: SHIFT_PARASITICS is $parasitics"
}
estimate_parasitics -$parasitics

set scan_enables [read_shift_constraints]
puts "scan_en held at [llength $scan_enables] scan flop SE pins"
set_propagated_clock [all_clocks]

# The clk_cfg tree's root delay in shift follows the paths between the two trees. A delay buffer at its
# root adds to the hold slack of paths from clk_cfg registers into clk_core registers and to the outputs,
# and takes the same from paths from clk_core registers and inputs into clk_cfg registers. Buffers go in
# while the first side's worst hold slack is under the 10 ps margin of the repair below, and each is kept
# only where it raises that slack; the repair below mends what the second side loses with delay cells.
set core_flops [clock_sinks [output_net u_core_clock_mux.cell_2 Y] 0]
set cfg_flops [clock_sinks [output_net u_cfg_clock_mux.cell_2 Y] 0]
set cfg_root [[output_net u_cfg_clock_mux.cell_2 Y] getName]
lassign [[find_inst u_cfg_clock_mux.cell_2] getLocation] cfg_x cfg_y
set core_cells [lmap pin $core_flops {[sta::find_pin $pin] instance}]
set cfg_cells [lmap pin $cfg_flops {[sta::find_pin $pin] instance}]
# takes out the delay buffer nearest the root, whose output net then goes back to the root net
proc undo_root_pad {root} {
  set net [$::block findNet $root]
  set pads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pads [$iterm getInst]
    }
  }
  if {[llength $pads] != 1} {
    error "shift: [llength $pads] cells on $root where one delay buffer was placed"
  }
  set pad [lindex $pads 0]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}
proc worst_hold {from to} {
  set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "shift: no hold path between the clk_cfg and clk_core trees"
  }
  return [get_property [lindex $paths 0] slack]
}
proc tree_hold {} {
  return [list [worst_hold $::cfg_cells [concat $::core_cells [all_outputs]]] \
    [worst_hold [concat $::core_cells [all_inputs]] $::cfg_cells]]
}
lassign [tree_hold] from_cfg into_cfg
puts [format "shift: hold from the clk_cfg tree %.1f ps, into it %.1f ps; mean arrival clk_cfg tree %.1f ps, clk_core tree %.1f ps" \
  $from_cfg $into_cfg [mean_arrival $cfg_flops] [mean_arrival $core_flops]]
# insert_buffer legalises each delay buffer with the detailed placer, which is set up here first (it stops on
# an arithmetic fault otherwise); the placement is legal already and nothing moves
detailed_placement
set cfg_pads 0
while {$from_cfg < 10.0 && $cfg_pads < 40} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $cfg_root -load_pins [input_pins $cfg_root] \
    -location [list [expr {double($cfg_x) / $dbu}] [expr {double($cfg_y) / $dbu - 0.27}]] \
    -buffer_name clk_cfg_pad -net_name clk_cfg_padded
  estimate_parasitics -$parasitics
  lassign [tree_hold] next_from next_into
  if {$next_from <= $from_cfg} {
    undo_root_pad $cfg_root
    estimate_parasitics -$parasitics
    break
  }
  lassign [list $next_from $next_into] from_cfg into_cfg
  incr cfg_pads
}
puts [format "shift: %d delay buffers at the clk_cfg root; hold from the clk_cfg tree %.1f ps, into it %.1f ps; mean arrival clk_cfg tree %.1f ps, clk_core tree %.1f ps (%d and %d registers)" \
  $cfg_pads $from_cfg $into_cfg [mean_arrival $cfg_flops] [mean_arrival $core_flops] [llength $cfg_flops] [llength $core_flops]]

set report $::env(SHIFT_REPORT)
report_worst_slack -min > [report_file ${report}_hold_wns_before.txt]
report_tns -min > [report_file ${report}_hold_tns_before.txt]
# The hold repair works on placement estimates: global-route parasitics would need the router to follow the
# delay buffers above, which the resizer refuses once the routes and the netlist have parted (EST-0104)
if {$parasitics eq "global_routing"} {
  set parasitics placement
  estimate_parasitics -placement
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $dont_use
detailed_placement
check_placement -verbose
save_stage $::env(SHIFT_TO)

estimate_parasitics -$parasitics
report_worst_slack -min > [report_file ${report}_hold_wns.txt]
report_tns -min > [report_file ${report}_hold_tns.txt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > [report_file ${report}_hold_paths.txt]
report_worst_slack -max > [report_file ${report}_setup_wns.txt]
