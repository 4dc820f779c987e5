source flow/lib.tcl
set_thread_count 4

# timing in func at the slow corner
set func_sdc constraints/flm_func.sdc

# cells the resizer must not pick: the platform's smallest drives, scan flops and clock gates, flops without a scan twin, and SLVT until timing repair needs it
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* *_ASAP7_75t_SL}

# signals on M2 to M7, clocks from M4 up, M8 and M9 for supplies only
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# scan_en and test_mode are the only ports under case analysis, and the resizer leaves a net that case
# analysis holds constant unbuffered, so their nets are repaired with the case lifted
proc repair_constant_nets {args} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}
