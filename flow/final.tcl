source flow/setup.tcl
open_stage 9_eco both

source flow/net_names.tcl
rename_nets_apart

# supply pins of every cell added since the floorplan
global_connect

# the database and the DEF are written before extraction, which drops the router's patches
save_stage final
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v

# extracted parasitics, from which scripts/final_timing.tcl times the routed design one corner and mode at a
# time (make timing-final); sign-off extracts its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef -corner slow $::env(BUILD_DIR)/final.spef
read_spef -corner fast $::env(BUILD_DIR)/final.spef
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_electrical.txt]
tee -quiet -file [report_file final_area.txt] {report_design_area}
