source flow/setup.tcl
open_stage 1_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notes [open [report_file floorplan.txt] w]

proc note {text} {
  puts $::notes $text
  puts $text
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {pattern} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string match $pattern [$inst getName]]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# areas from the scan netlist
set cell_area [area_of *]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
note [format "standard cells: %.0f um2, SRAMs: %d x %.2f x %.2f um = %.0f um2" $cell_area [llength $macros] $macro_width $macro_height $macro_area]

# core outline at the starting utilisation
set utilisation 0.52
set core_target [expr {($cell_area + $macro_area) / $utilisation}]
note [format "core area: (%.0f + %.0f) / %.2f = %.0f um2" $cell_area $macro_area $utilisation $core_target]

# the die, core plus margin, is held to the aspect ratio: (W + 2m) = 5 (H + 2m) and W H = A give 5 H^2 + 8 m H - A = 0
# height in steps of 2.16 um (eight rows, 45 M4 tracks), width in steps of 0.432 um (eight sites, nine M5 tracks)
set margin 2.16
set height [expr {(-8 * $margin + sqrt(64 * $margin * $margin + 20 * $core_target)) / 10}]
set core_height [snap $height 2.16]
set core_width [snap [expr {$core_target / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
note [format "core: %.3f x %.3f um (%.0f um2), die: %.3f x %.3f um (aspect %.2f)" $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set center_x [expr {$die_width / 2}]

# center gap for the mapper, shifter and distributor, which fill it from the macro row down to the south edge
set macro_halo 1.08
set center_area [expr {[area_of u_mapper.*] + [area_of u_shifter.*] + [area_of u_distributor.*]}]
if {$center_area == 0} {
  error "floorplan: no cells of u_mapper, u_shifter or u_distributor to size the center gap"
}
set center_density 0.70
set center_height [expr {($core_height + $macro_height) / 2}]
set center_gap [snap_up [expr {max(20.0, $center_area / ($center_height * $center_density))}] 0.864]
note [format "center gap: %.0f um2 at %.2f over %.1f um of height = %.2f um wide" $center_area $center_density $center_height $center_gap]

# columns: eight SRAM pairs, each around its channel
set column_pitch [expr {($core_width - $center_gap) / 8}]
set bank_area [area_of u_bank.*]
set channel_density 0.50
set channel [snap_up [expr {max(5.4, $bank_area / 8 / ($macro_height * $channel_density)) + 2 * $macro_halo}] 0.432]
note [format "channel: %.0f um2 of bank cells / 8 at %.2f over %.1f um, plus halos = %.3f um, column pitch %.3f um" $bank_area $channel_density $macro_height $channel $column_pitch]

proc column_center {column} {
  set offset [expr {($column + 0.5) * $::column_pitch}]
  if {$column >= 4} {
    set offset [expr {$offset + $::center_gap}]
  }
  return [expr {$::core_left + $offset}]
}

# macro row height: the north band holds ingress and packer, the south band the CRC trees and lanes beside the center gap
set north_area [expr {[area_of u_ingress*] + [area_of u_packer.*] + [area_of u_replay_ctrl.*] + [area_of u_counters.*]}]
set south_area [expr {[area_of u_crc.*] + [area_of u_lane*] + [area_of g_lane*]}]
set free_height [expr {$core_height - $macro_height - 4 * $macro_halo}]
set north_weight [expr {$north_area / $core_width}]
set south_weight [expr {$south_area / ($core_width - $center_gap)}]
if {$north_weight + $south_weight > 0} {
  set north_height [expr {$free_height * $north_weight / ($north_weight + $south_weight)}]
} else {
  set north_height [expr {$free_height / 2}]
}
set macro_y [snap [expr {$core_top - 2 * $macro_halo - $north_height - $macro_height}] 2.16]
note [format "bands: north %.0f um2, south %.0f um2 beside the gap; macro row at y %.2f to %.2f um" $north_area $south_area $macro_y [expr {$macro_y + $macro_height}]]

# SRAM pairs, pin edges facing the channel: the west SRAM mirrored so that its pins face east
set sram {}
foreach inst $macros {
  if {![regexp {u_sram_(\d+)\.} [$inst getName] -> index]} {
    error "floorplan: SRAM [$inst getName] has no index"
  }
  dict set sram $index [$inst getName]
}
for {set column 0} {$column < 8} {incr column} {
  if {$column < 7} {
    set west [expr {1 + $column}]
    set east [expr {9 + $column}]
  } else {
    set west 8
    set east 0
  }
  set center [column_center $column]
  set west_x [snap [expr {$center - $channel / 2 - $macro_width}] 0.432]
  set east_x [snap [expr {$center + $channel / 2}] 0.432]
  place_macro -macro_name [dict get $sram $west] -location [list $west_x $macro_y] -orientation MY
  place_macro -macro_name [dict get $sram $east] -location [list $east_x $macro_y] -orientation R0
  note [format "column %d: u_sram_%d at x %.3f (MY), u_sram_%d at x %.3f (R0)" $column $west $west_x $east $east_x]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# taps and end caps on every row, with rows cut back from each SRAM so that its halo is a keep-out
# rows shorter than one M5 strap pitch (5.4 um) would miss a supply strap, so they are dropped
set tap TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 5.4

# pins: north and south on M7, east and west on M4, each on its own track grid
proc place_on_edge {pin edge position} {
  if {$edge eq "north" || $edge eq "south"} {
    set x [expr {0.016 + round(($position - 0.016) / 0.064) * 0.064}]
    set y [expr {$edge eq "north" ? $::die_height : 0}]
    place_pin -pin_name $pin -layer M7 -location [list $x $y] -pin_size {0.032 0.128} -force_to_die_boundary
  } else {
    set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    set x [expr {$edge eq "east" ? $::die_width : 0}]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.128 0.024} -force_to_die_boundary
  }
}

proc spread {pins edge from to} {
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    place_on_edge [lindex $pins $i] $edge [expr {$from + ($i + 0.5) * $step}]
  }
}

# north: transaction data above its own column, controls and clocks at the center
for {set column 0} {$column < 8} {incr column} {
  set pins {}
  for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
    lappend pins "tl0_data\[$bit\]" "tl1_data\[$bit\]"
  }
  set center [column_center $column]
  spread $pins north [expr {$center - $column_pitch / 2}] [expr {$center + $column_pitch / 2}]
}
spread {tl0_valid tl0_ready rst_core_n scan_clk clk_core tl1_valid tl1_ready} north [expr {$center_x - 3.5}] [expr {$center_x + 3.5}]

# south: each lane below its own span, lanes 0 and 1 west of the center gap and 2 and 3 east
foreach lane {0 1 2 3} column {2 3 4 5} {
  set pins {}
  for {set bit 0} {$bit < 240} {incr bit} {
    lappend pins "phy${lane}_data\[$bit\]"
  }
  lappend pins phy${lane}_valid phy${lane}_ready
  set center [column_center $column]
  spread $pins south [expr {$center - $column_pitch / 2}] [expr {$center + $column_pitch / 2}]
}

# west: receive link layer and test controls
set west_pins {}
foreach port [get_ports {rl_* scan_en test_mode scan_in* scan_out*}] {
  lappend west_pins [get_full_name $port]
}
spread [lsort -dictionary $west_pins] west $core_bottom $core_top

# east: register port and its clock and reset
set east_pins {}
foreach port [get_ports {cfg_* clk_cfg rst_cfg_n}] {
  lappend east_pins [get_full_name $port]
}
spread [lsort -dictionary $east_pins] east $core_bottom $core_top

# constant drivers from synthesis, one beside each load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

close $notes
save_stage 2_floorplan
