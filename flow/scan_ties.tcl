# scan enable and scan input tied low by placement: one tie cell for every 16 scan flops of a 10.8 um bin, placed among them
# the RVT tie keeps these cells out of repair_tie_fanout, which gives every load a tie of its own
set db [ord::get_db]
set block [ord::get_db_block]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set bin [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
  }
}

set group_size 16
set count 0
dict for {key flops} $bins {
  for {set first 0} {$first < [llength $flops]} {incr first $group_size} {
    set group [lrange $flops $first [expr {$first + $group_size - 1}]]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$count]
    set net [odb::dbNet_create $block scan_tie_$count]
    [$tie findITerm L] connect $net
    set x 0
    set y 0
    foreach flop $group {
      [$flop findITerm SE] connect $net
      [$flop findITerm SI] connect $net
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr count
  }
}
puts "scan ties: $count tie cells for [dict size $bins] bins"
