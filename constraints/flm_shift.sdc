# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode selects scan_clk at both clock muxes and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/flm_electrical.sdc
source /opt/signoff/sdc.tcl

# every data port on the tester
set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [get_ports {tl*_valid tl*_data[*] phy*_ready rl_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*] rst_core_n rst_cfg_n}]
set_input_delay {*}$scan_outside -max 2000 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
