source flow/setup.tcl
open_stage 4_place

# setup repair aimed at the worst slack, with SLVT allowed here and nowhere earlier
estimate_parasitics -placement
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 0 -max_passes 30
set_dont_use $dont_use

detailed_placement
check_placement -verbose
save_stage 5_repair

report_setup repair
