# small picture of the repaired placement for the README, runs/flm_place.png
source flow/lib.tcl
read_db $::env(BUILD_DIR)/5_repair.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} runs/flm_place.png
