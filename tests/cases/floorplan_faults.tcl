set build $::env(BUILD_DIR)
set placed $build/4_place.odb
set floorplan $build/2_floorplan.odb

# a fresh copy of a stage database, broken by the body and written beside it
proc broken_copy {source name body} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $source
  set block [[$db getChip] getBlock]
  set tech [$db getTech]
  set dbu [$block getDbUnitsPerMicron]
  eval $body
  set path $::build/fault_$name.odb
  odb::write_db $db $path
  odb::dbDatabase_destroy $db
  return $path
}

proc move_pin {block tech name layer x y width height} {
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer] $x $y [expr {$x + $width}] [expr {$y + $height}]
  $pin setPlacementStatus PLACED
}

# each fault must make the named check fail
proc expect_failure {fault check placed_db floorplan_db} {
  set env_before [array get ::env]
  set ::env(PLACED_DB) $placed_db
  set ::env(FLOORPLAN_DB) $floorplan_db
  set status [catch {exec openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>@1} output]
  array unset ::env PLACED_DB
  array unset ::env FLOORPLAN_DB
  if {!$status} {
    error "fault $fault: the floorplan check passed"
  }
  if {![regexp -line "^FAIL $check:" $output]} {
    error "fault $fault: the check failed, but not on $check"
  }
  puts "fault $fault: $check failed as expected"
}

set sram_mirror [broken_copy $placed sram_mirror {
  set macro [$block findInst u_bank.u_sram_1.u_macro]
  $macro setPlacementStatus PLACED
  $macro setOrient R0
  $macro setPlacementStatus FIRM
}]
expect_failure sram_mirror orientation_0 $sram_mirror $floorplan

set pin_side [broken_copy $placed pin_side {
  set die [$block getDieArea]
  move_pin $block $tech {phy0_data[0]} M7 [expr {[$die xMax] / 2}] [expr {[$die yMax] - 128}] 32 128
}]
expect_failure pin_side pin_sides $pin_side $floorplan

set pin_column [broken_copy $placed pin_column {
  set die [$block getDieArea]
  move_pin $block $tech {tl0_data[0]} M7 [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 128}] 32 128
}]
expect_failure pin_column pin_columns $pin_column $floorplan

set pin_layer [broken_copy $placed pin_layer {
  set bterm [$block findBTerm rl_ack_valid]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  move_pin $block $tech rl_ack_valid M8 [$box xMin] [$box yMin] 160 80
}]
expect_failure pin_layer routing_layers $pin_layer $floorplan

set route_layer [broken_copy $placed route_layer {
  $block setMaxRoutingLayer 8
}]
expect_failure route_layer routing_layers $route_layer $floorplan

set keep_out [broken_copy $placed keep_out {
  set macro [[$block findInst u_bank.u_sram_5.u_macro] getBBox]
  foreach inst [$block getInsts] {
    if {[string match *u_shifter.* [$inst getName]]} {
      $inst setLocation [expr {[$macro xMax] + 270}] [expr {[$macro yMin] + 10 * 270}]
      break
    }
  }
}]
expect_failure keep_out keep_out $keep_out $floorplan

set scan_open [broken_copy $placed scan_open {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] disconnect
      break
    }
  }
}]
expect_failure scan_open scan_inputs $scan_open $floorplan

set grid_patch [broken_copy $placed grid_patch {
  # a copy of one via stack's M3 patch, 3 nm east of its place on the track grid
  set m3 [$tech findLayer M3]
  set patch ""
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m3} {
        set patch $box
        break
      }
    }
    if {$patch ne ""} {
      break
    }
  }
  if {$patch eq ""} {
    error "grid_patch: no M3 patch of VSS to copy"
  }
  odb::dbSBox_create $swire $m3 [expr {[$patch xMin] + 3}] [$patch yMin] [expr {[$patch xMax] + 3}] [$patch yMax] DRCFILL
}]
expect_failure grid_patch grid_tracks $grid_patch $floorplan

set start_utilisation [broken_copy $floorplan start_utilisation {
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [incr count] % 5 == 0} {
      odb::dbInst_destroy $inst
    }
  }
}]
expect_failure start_utilisation utilisation_start $placed $start_utilisation

puts "floorplan check self-test: every fault was caught"
