source flow/setup.tcl
open_stage 3_pdn
set start [clock seconds]

# global placement, timing driven
set density 0.60
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
save_stage 4_1_global_place
puts "global placement done after [expr {[clock seconds] - $start}] s"

source flow/scan_stitch.tcl

# a buffer at every port, so that the block's pins see one known cell: buffer_ports takes the data ports,
# and leaves out clock ports and inputs held by case analysis, which get one buffer each here
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_unbuffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" || ![port_unbuffered $bterm]} {
    continue
  }
  set name [$bterm getName]
  set cell [expr {[regexp {^(clk_core|clk_cfg|scan_clk)$} $name] ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
  set box [$bterm getBBox]
  set net_name [[$bterm getNet] getName]
  insert_buffer -buffer_cell $cell -net $net_name -load_pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name port_buffer_$name -net_name port_$name
}
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [port_unbuffered $bterm]} {
    lappend unbuffered [$bterm getName]
  }
}
puts "ports with a load or driver other than a buffer: [llength $unbuffered] [lrange $unbuffered 0 20]"

# electrical repair on placement parasitics
# the fanout limit is the flow's own and stays out of the constraints
set_max_fanout 24 [current_design]
estimate_parasitics -placement
repair_design

repair_constant_nets
puts "repair_design done after [expr {[clock seconds] - $start}] s"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 4_place
puts "detailed placement done after [expr {[clock seconds] - $start}] s"

# every supply pin of a legal placement reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

report_setup place

# placement density in bins of 10.8 um, as a share of each bin's area outside the SRAMs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round(10.8 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    set x0 [expr {[$core xMin] + $c * $bin}]
    set y0 [expr {[$core yMin] + $r * $bin}]
    set free($c,$r) [expr {double(min($bin, [$core xMax] - $x0)) * min($bin, [$core yMax] - $y0)}]
    set used($c,$r) 0.0
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set c 0} {$c < $columns} {incr c} {
      for {set r 0} {$r < $rows} {incr r} {
        set x0 [expr {max([$box xMin], [$core xMin] + $c * $bin)}]
        set x1 [expr {min([$box xMax], [$core xMin] + ($c + 1) * $bin)}]
        set y0 [expr {max([$box yMin], [$core yMin] + $r * $bin)}]
        set y1 [expr {min([$box yMax], [$core yMin] + ($r + 1) * $bin)}]
        if {$x1 > $x0 && $y1 > $y0} {
          set free($c,$r) [expr {$free($c,$r) - double($x1 - $x0) * ($y1 - $y0)}]
        }
      }
    }
    continue
  }
  set c [expr {max(0, min($columns - 1, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
  set r [expr {max(0, min($rows - 1, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
  set used($c,$r) [expr {$used($c,$r) + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set map [open [report_file place_density.txt] w]
puts $map "cell area in percent of the free area of each 10.8 um bin, north at the top, -- where SRAMs fill the bin"
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line ""
  for {set c 0} {$c < $columns} {incr c} {
    if {$free($c,$r) < 0.1 * $bin * $bin} {
      append line "  --"
    } else {
      append line [format " %3.0f" [expr {100 * $used($c,$r) / $free($c,$r)}]]
    }
  }
  puts $map $line
}
close $map

# where each unit landed: centroid and the span of its middle 80% of cells
set positions [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] < 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend positions [lindex [split $name .] 0] [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set spans [open [report_file place_units.txt] w]
puts $spans [format "%-22s %7s %8s %8s %17s %17s" unit cells x y x_span y_span]
foreach unit [lsort [dict keys $positions]] {
  set points [dict get $positions $unit]
  set count [llength $points]
  if {$count < 20} {
    continue
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set low [expr {$count / 10}]
  set high [expr {$count - 1 - $count / 10}]
  puts $spans [format "%-22s %7d %8.1f %8.1f %8.1f-%-8.1f %8.1f-%-8.1f" $unit $count \
    [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
    [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
}
close $spans

# layout picture
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} [report_file place.png]
