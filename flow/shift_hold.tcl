# Hold repair in shift, in a session of its own. The tree and global route stages repair in func, where
# scan_en is held at 0 and clk_cfg is asynchronous to clk_core; in shift both trees run on scan_clk, so
# the clk_cfg to clk_core synchroniser inputs and the scan paths between the domains are timed as
# ordinary paths. This session loads the shift constraints only, balances the clk_cfg tree against
# clk_core's in shift, and repairs hold at both corners on placement parasitics with a 10 ps margin. It
# runs after the tree (SHIFT_FROM 6_3_func_repaired, SHIFT_TO 6_cts) and after global route (7_grt to
# 7_grt_shift; the route stage routes globally again before detailed routing). SHIFT_REPORT names its
# reports.
source flow/setup.tcl
read_corner_liberty
read_db $::env(BUILD_DIR)/$::env(SHIFT_FROM).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/clock_procs.tcl
set ::clock_tree_built 1
read_sdc constraints/flm_shift.sdc

# A clock gate whose SE is held at 1 passes no clock edge in OpenSTA, which leaves the registers behind
# the gates untimed here while sign-off times them: scan_en is held at the scan flops' SE pins instead.
unset_case_analysis [get_ports scan_en]
set scan_enables {}
foreach pin [get_pins -hierarchical */SE] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend scan_enables $pin
  }
}
set_case_analysis 1 $scan_enables
puts "scan_en held at [llength $scan_enables] scan flop SE pins"
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
estimate_parasitics -placement

# scan_clk reaches the short clk_cfg tree through its clock mux; delay buffers at its root bring its
# registers' mean arrival to within 30 ps of clk_core's, so that hold repair has less to mend
set core_flops [clock_sinks [output_net u_core_clock_mux.cell_2 Y] 0]
set cfg_flops [clock_sinks [output_net u_cfg_clock_mux.cell_2 Y] 0]
set cfg_root [[output_net u_cfg_clock_mux.cell_2 Y] getName]
lassign [[find_inst u_cfg_clock_mux.cell_2] getLocation] cfg_x cfg_y
for {set cfg_pads 0} {$cfg_pads < 40} {incr cfg_pads} {
  if {[mean_arrival $core_flops] - [mean_arrival $cfg_flops] < 30.0} {
    break
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $cfg_root -load_pins [input_pins $cfg_root] \
    -location [list [expr {double($cfg_x) / $dbu}] [expr {double($cfg_y) / $dbu - 0.27}]] \
    -buffer_name clk_cfg_pad -net_name clk_cfg_padded
  estimate_parasitics -placement
}
puts [format "shift: %d delay buffers at the clk_cfg root; mean arrival clk_cfg tree %.1f ps, clk_core tree %.1f ps (%d and %d registers)" \
  $cfg_pads [mean_arrival $cfg_flops] [mean_arrival $core_flops] [llength $cfg_flops] [llength $core_flops]]

set report $::env(SHIFT_REPORT)
report_worst_slack -min > [report_file ${report}_hold_wns_before.txt]
report_tns -min > [report_file ${report}_hold_tns_before.txt]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $dont_use
detailed_placement
check_placement -verbose
save_stage $::env(SHIFT_TO)

estimate_parasitics -placement
report_worst_slack -min > [report_file ${report}_hold_wns.txt]
report_tns -min > [report_file ${report}_hold_tns.txt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > [report_file ${report}_hold_paths.txt]
report_worst_slack -max > [report_file ${report}_setup_wns.txt]
