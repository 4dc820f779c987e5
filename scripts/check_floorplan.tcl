set build $::env(BUILD_DIR)
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/4_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]

set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc utilisation {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
}

# starting utilisation, from the floorplan database before placement adds buffers
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set start [utilisation $start_block]
result utilisation_start [expr {abs($start - 0.52) <= 0.015}] [format "%.1f%% of the core at the floorplan, target 52%%" [expr {100 * $start}]]

read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set center_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

set placed [utilisation $block]
result utilisation_placed [expr {$placed <= 0.60}] [format "%.1f%% of the core after placement, at most 60%%" [expr {100 * $placed}]]
set aspect [expr {$die_width / $die_height}]
result outline [expr {$aspect >= 4.5 && $aspect <= 5.5}] [format "%.1f x %.1f um, aspect %.2f, target about 5" $die_width $die_height $aspect]

# SRAM row: eight pairs around their channels, four each side of the center
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram_(\d+)\.} [$inst getName] -> index]} {
    dict set sram $index $inst
  }
}
result sram_count [expr {[dict size $sram] == 16}] "[dict size $sram] SRAMs found"

set row_y {}
set column_centers {}
for {set column 0} {$column < 8} {incr column} {
  set west [expr {$column < 7 ? 1 + $column : 8}]
  set east [expr {$column < 7 ? 9 + $column : 0}]
  if {![dict exists $sram $west] || ![dict exists $sram $east]} {
    result "column_$column" 0 "u_sram_$west or u_sram_$east missing"
    continue
  }
  set west_inst [dict get $sram $west]
  set east_inst [dict get $sram $east]
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  set orient_ok [expr {[$west_inst getOrient] eq "MY" && [$east_inst getOrient] eq "R0"}]
  result "orientation_$column" $orient_ok "u_sram_$west [$west_inst getOrient], u_sram_$east [$east_inst getOrient]; pins must face the channel (MY west, R0 east)"
  set channel [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  result "channel_$column" [expr {$channel >= 4.0}] [format "u_sram_%d east of u_sram_%d by a channel of %.2f um" $east $west $channel]
  set fixed [expr {[$west_inst getPlacementStatus] in {FIRM LOCKED COVER} && [$east_inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  result "fixed_$column" $fixed "SRAMs of column $column are fixed"
  lappend row_y [$west_box yMin] [$east_box yMin]
  set middle [microns [expr {([$west_box xMax] + [$east_box xMin]) / 2}]]
  lappend column_centers $middle
  set side_ok [expr {$column < 4 ? $middle < $center_x : $middle > $center_x}]
  result "column_side_$column" $side_ok [format "channel center at x %.1f um, die center %.1f um" $middle $center_x]
}
set in_row [expr {[llength [lsort -unique $row_y]] == 1}]
set band_ok 0
if {$in_row} {
  set macro_height [microns [[[dict get $sram 0] getMaster] getHeight]]
  set south [microns [expr {[lindex $row_y 0] - [$core yMin]}]]
  set north [expr {[microns [expr {[$core yMax] - [lindex $row_y 0]}]] - $macro_height}]
  set band_ok [expr {$south >= 0.1 * [microns [$core dy]] && $north >= 0.1 * [microns [$core dy]]}]
}
result sram_row [expr {$in_row && $band_ok}] "all SRAMs share one row, with a band of at least a tenth of the core height north and south of it"
result column_order [expr {$column_centers eq [lsort -real $column_centers]}] "columns 0 to 7 run west to east"

# keep-outs: no standard cell within the halo of an SRAM
set halo [expr {round(1.08 * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict for {index macro} $sram {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $halo && [$box xMin] < [$m xMax] + $halo && [$box yMax] > [$m yMin] - $halo && [$box yMin] < [$m yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells within 1.08 um of an SRAM [lrange $intruders 0 4]"

# pins by edge
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  set edges {}
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  return $edges
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc expected_edge {name} {
  switch -regexp -- $name {
    {^tl[01]_}                  { return north }
    {^(clk_core|scan_clk|rst_core_n)$} { return north }
    {^phy[0-3]_}                { return south }
    {^(rl_|scan_en$|test_mode$|scan_in|scan_out)} { return west }
    {^(cfg_|clk_cfg$|rst_cfg_n$)} { return east }
  }
  return unknown
}

set misplaced {}
set wrong_column {}
set wrong_lane {}
set high_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[pin_edge $bterm] ne [expected_edge $name]} {
    lappend misplaced "$name:[pin_edge $bterm]"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_layer $name
      }
    }
  }
  if {[regexp {^tl[01]_data\[(\d+)\]$} $name -> bit]} {
    set x [pin_x $bterm]
    set nearest 0
    for {set column 1} {$column < 8} {incr column} {
      if {abs($x - [lindex $column_centers $column]) < abs($x - [lindex $column_centers $nearest])} {
        set nearest $column
      }
    }
    if {$nearest != $bit / 64} {
      lappend wrong_column $name
    }
  }
  if {[regexp {^phy([0-3])_} $name -> lane]} {
    if {($lane < 2) != ([pin_x $bterm] < $center_x)} {
      lappend wrong_lane $name
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result pin_columns [expr {[llength $wrong_column] == 0}] "[llength $wrong_column] transaction data pins outside their column [lrange $wrong_column 0 4]"
result pin_lanes [expr {[llength $wrong_lane] == 0}] "[llength $wrong_lane] lane pins on the wrong side of the shifter [lrange $wrong_lane 0 4]"
foreach clock {clk_core scan_clk} {
  set bterm [$block findBTerm $clock]
  set offset [expr {abs([pin_x $bterm] - $center_x)}]
  result "${clock}_center" [expr {$offset <= 5.0}] [format "%.2f um from the north center" $offset]
}

# routing layers: signals and pins on M1 to M7, supply pins on M9
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {$max_layer eq "M7" && [llength $high_layer] == 0}] "signal routing up to $max_layer, [llength $high_layer] signal pins above M7"
set wired_high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend wired_high [$net getName]
      break
    }
  }
}
result signal_wires [expr {[llength $wired_high] == 0}] "[llength $wired_high] signal nets with wires above M7"

# scan: every flop outside the synchronisers is a scan flop with its scan enable held
set file [open $build/synchronisers.txt]
set synchronisers [split [string trim [read $file]] "\n"]
close $file
set plain {}
set sync_scan {}
set floating {}
set scan_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set in_sync [expr {[lsearch -exact $synchronisers [lindex [split [$inst getName] .] 0]] >= 0}]
  if {[string match DFF* $master] && !$in_sync} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $master]} {
    incr scan_count
    if {$in_sync} {
      lappend sync_scan [$inst getName]
    }
    foreach pin {SE SI} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend floating "[$inst getName]/$pin"
      }
    }
  }
}
result scan_swap [expr {[llength $plain] == 0 && $scan_count > 0}] "$scan_count scan flops, [llength $plain] plain flops outside the synchronisers [lrange $plain 0 4]"
result scan_synchronisers [expr {[llength $sync_scan] == 0}] "[llength $sync_scan] synchroniser flops swapped to scan [lrange $sync_scan 0 4]"
result scan_inputs [expr {[llength $floating] == 0}] "[llength $floating] scan enable or scan input pins left open [lrange $floating 0 4]"

# supply shapes on M3 against the M3 tracks: each shape either covers a track's wire or keeps the layer's
# minimum spacing from it, so that no track passes a via stack's patch at less than that spacing
set m3 [$tech findLayer M3]
set m3_grid [$block findTrackGrid $m3]
if {$m3_grid eq "NULL" || [$m3_grid getNumGridPatternsX] != 1} {
  result grid_tracks 0 "no single M3 track pattern in x to check the supply shapes against"
} else {
  lassign [$m3_grid getGridPatternX 0] track_origin track_count track_step
  set half_width [expr {[$m3 getWidth] / 2}]
  set spacing [$m3 getSpacing]
  set m3_shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] eq $m3} {
              lappend m3_shapes [list $net_name [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMin]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $m3} {
          lappend m3_shapes [list $net_name [$box xMin] [$box xMax] [$box yMin]]
        }
      }
    }
  }
  set near {}
  set worst_gap ""
  foreach shape $m3_shapes {
    lassign $shape net_name x0 x1 y0
    # the first track whose wire lies wholly east of the shape, and the last one wholly west of it
    set east [expr {int(ceil(double($x1 + $half_width - $track_origin) / $track_step))}]
    set west [expr {int(floor(double($x0 - $half_width - $track_origin) / $track_step))}]
    set gaps [list [expr {$track_origin + $east * $track_step - $half_width - $x1}] \
      [expr {$x0 - ($track_origin + $west * $track_step + $half_width)}]]
    foreach gap $gaps {
      if {$gap < $spacing} {
        lappend near [format "%s at (%.3f, %.3f) %d nm" $net_name [microns $x0] [microns $y0] [expr {round($gap * 1000.0 / $dbu)}]]
      }
      if {$worst_gap eq "" || $gap < $worst_gap} {
        set worst_gap $gap
      }
    }
  }
  set enough [expr {[llength $m3_shapes] > 0 && [llength $near] == 0}]
  result grid_tracks $enough [format "%d supply shapes on M3, %d sides nearer than %d nm to a track's wire, nearest %s nm [lrange $near 0 2]" \
    [llength $m3_shapes] [llength $near] [expr {round($spacing * 1000.0 / $dbu)}] \
    [expr {$worst_gap eq "" ? "none" : round($worst_gap * 1000.0 / $dbu)}]]
}

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
