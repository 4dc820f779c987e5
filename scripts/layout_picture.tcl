# small picture of the repaired placement for the README, runs/flm_place.png
# at this width single cells fall below a pixel, so the placement density map stands in for them
source flow/lib.tcl
read_slow_liberty
read_db $::env(BUILD_DIR)/5_repair.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  runs/flm_place.png
