source flow/setup.tcl
open_stage 5_repair both
set start [clock seconds]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_procs.tcl

# the cell that insert_buffer made, which carries a number after the name it was given
proc inserted {prefix} {
  set cells [get_cells $prefix*]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells named $prefix*"
  }
  return [get_full_name [lindex $cells 0]]
}

# trunk plan
set regions {}
set plan [open flow/clock_trunk.csv]
gets $plan
while {[gets $plan line] >= 0} {
  lassign [split $line ,] region name x y latency
  dict set plan_rows $region [list $name $x $y $latency]
  if {$region ni {root trunk ungated}} {
    dict set regions $region $name
  }
}
close $plan

# root, regional gates and their enable flops at the plan's positions
# the enable reaches the gate from the flop's QN through an inverter or buffer, which move with it
dict for {region row} $plan_rows {
  lassign $row name x y
  if {$region in {trunk ungated}} {
    continue
  }
  set inst [find_inst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  if {$region eq "root"} {
    continue
  }
  set driver [[[$inst findITerm ENA] getNet] getFirstOutput]
  set offset 1.0
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    $cell setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set offset [expr {$offset + 1.0}]
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      break
    }
    set driver [[[$cell findITerm A] getNet] getFirstOutput]
  }
}

# slvt clock path, stronger root mux and regional gates
[find_inst u_core_clock_mux.cell_2] swapMaster [$db findMaster AO21x2_ASAP7_75t_SL]
[find_inst u_cfg_clock_mux.cell_2] swapMaster [$db findMaster AO21x2_ASAP7_75t_SL]
foreach port {clk_core clk_cfg scan_clk} {
  foreach buffer [get_cells -quiet port_buffer_$port*] {
    [find_inst [get_full_name $buffer]] swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
  }
}
dict for {region gate} $regions {
  [find_inst $gate] swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
}
detailed_placement

set regional_names [lmap gate [dict values $regions] {[find_inst $gate] getName}]
set root [lindex [dict get $plan_rows root] 1]
set root_y [lindex [dict get $plan_rows root] 2]
set root_net [$block findNet clk_core_root]
set fixed [list u_core_clock_mux.cell_2]
dict for {region gate} $regions {
  lappend fixed $gate
}

# halve a group of sinks along its longer side until each part is small and local
proc split_sinks {points limit span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || ([llength $points] <= $limit && max($dx, $dy) <= $span)} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [split_sinks [lrange $sorted $half end] $limit $span]]
}

# input pins of a net with their positions, flops only if asked
proc placed_loads {net {flops_only 0}} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {$flops_only && ![regexp {^(SDFH|DFF)} $master]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $points
}

# a group's centroid in database units, from points of the form {iterm x y}
proc group_centre {group} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# a copy of a gate for each group of sinks, on the given clock net, at the group's centroid
proc copy_gate {gate groups clock suffix} {
  set copies {}
  set index 1
  foreach group $groups {
    set inst [odb::dbInst_create $::block $::local_master "[$gate getName]_$suffix$index"]
    [$inst findITerm CLK] connect $clock
    foreach pin {ENA SE} {
      [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $::block "[[[$gate findITerm GCLK] getNet] getName]_$suffix$index"]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    $inst setLocation {*}[group_centre $group]
    $inst setPlacementStatus PLACED
    lappend copies [$inst getName]
    incr index
  }
  return $copies
}

# local gates split into copies of at most 24 flops within 12 um, each driving its flops with no tree below
set local_master [$db findMaster ICGx3_ASAP7_75t_SL]
set group_limit 24
set group_span [expr {12 * $dbu}]
set local_gates {}
set originals {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $regional_names} {
    lappend originals $inst
  }
}
foreach gate $originals {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL" || [llength [set points [placed_loads $gclk]]] == 0} {
    continue
  }
  $gate swapMaster $local_master
  set groups [split_sinks $points $group_limit $group_span]
  lappend local_gates {*}[copy_gate $gate [lrange $groups 1 end] [[$gate findITerm CLK] getNet] copy]
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  lappend local_gates [$gate getName]
}

# A regional gate's own flops get copies of the regional gate below it, on its net, like the local gates,
# so that every gated flop sits one regional and one local gate below the root. The enable is applied
# twice, which leaves the gated clock unchanged. The SRAM clock pins keep a twin beside the bank gate.
dict for {region gate} $regions {
  set inst [find_inst $gate]
  set gclk [[$inst findITerm GCLK] getNet]
  set points [placed_loads $gclk 1]
  if {[llength $points] > 0} {
    lappend local_gates {*}[copy_gate $inst [split_sinks $points $group_limit $group_span] $gclk flops]
  }
}
set bank_gate [find_inst [dict get $regions bank]]
set sram_gate [odb::dbInst_create $block [$bank_gate getMaster] "[$bank_gate getName]_sram"]
foreach pin {CLK ENA SE} {
  [$sram_gate findITerm $pin] connect [[$bank_gate findITerm $pin] getNet]
}
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
[$sram_gate findITerm GCLK] connect $sram_net
set sram_clocks {}
for {set sram 0} {$sram < 16} {incr sram} {
  foreach pin {wclk rclk} {
    set iterm [[find_inst u_bank.u_sram_$sram.u_macro] findITerm $pin]
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}
lassign [$bank_gate getLocation] x y
$sram_gate setLocation [expr {$x + round(1.0 * $dbu)}] $y
$sram_gate setPlacementStatus PLACED
lappend fixed [$sram_gate getName]

global_connect
puts "local gates: [llength $originals] from synthesis, [llength $local_gates] local gates and copies of regional gates"

# enable nets now reach several copies across the die, so they are buffered ahead of the tree; the copies'
# SE pins joined the scan_en nets that placement buffered
estimate_parasitics -placement
repair_constant_nets
detailed_placement
foreach name $local_gates {
  [find_inst $name] setPlacementStatus FIRM
}
foreach name $fixed {
  [find_inst $name] setPlacementStatus FIRM
}

# The ungated root sinks hang on two buffers at the regional gates, one for their local gates and one for
# their flops, so that each arrives one stage below the root like a region and is balanced as one branch.
# They are added after repair_design, which otherwise buffers the new nets as data, and stand FIRM on a
# site of their row, since the tree builder moves and clones a movable driver of the nets it builds.
set ungated_x [lindex [dict get $plan_rows ungated] 1]
set ungated_y [lindex [dict get $plan_rows ungated] 2]
set ungated {}
foreach {name offset} {clk_ungated_gates 0.0 clk_ungated_flops 1.5} {
  set inst [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  set x [expr {round(($ungated_x + $offset) * $dbu)}]
  set y [expr {round($ungated_y * $dbu)}]
  set placed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      set site [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}] [$box yMin]
      set placed 1
      break
    }
  }
  if {!$placed} {
    error "cts: no row holds the planned y of ${name}_buffer ($ungated_y um)"
  }
  $inst setPlacementStatus FIRM
  lappend fixed [$inst getName]
  dict set ungated $name $inst
}
foreach point [placed_loads $root_net] {
  set iterm [lindex $point 0]
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getInst] getName] in [concat $regional_names [$sram_gate getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet [expr {[string match ICG* $master] ? "clk_ungated_gates" : "clk_ungated_flops"}]]
}

# the ungated flops get local buffers in place of local gates, grouped in the same way
set flop_stage [$block findNet clk_ungated_flops]
set index 1
foreach group [split_sinks [placed_loads $flop_stage 1] $group_limit $group_span] {
  set inst [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] clk_ungated_local$index]
  set net [odb::dbNet_create $block clk_ungated_local$index]
  $net setSigType CLOCK
  [$inst findITerm A] connect $flop_stage
  [$inst findITerm Y] connect $net
  foreach point $group {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $net
  }
  $inst setLocation {*}[group_centre $group]
  $inst setPlacementStatus PLACED
  lappend fixed [$inst getName]
  incr index
}
puts "ungated flops in [expr {$index - 1}] groups"

# The tree builder skips nets that already hold a buffer, so the stage cells fed from the root come off
# it until the tree is built. Taken off before repair_design, their nets lose the clock and get data buffers.
set stage_clocks {}
foreach gate [concat [dict values $regions] [$sram_gate getName]] {
  lappend stage_clocks [[find_inst $gate] findITerm CLK]
}
dict for {name inst} $ungated {
  lappend stage_clocks [$inst findITerm A]
}
foreach iterm $stage_clocks {
  $iterm disconnect
}

# tree on the regional and ungated stage nets and the clk_cfg root
set clk_nets [lmap gate $regional_names {[[[$block findInst $gate] findITerm GCLK] getNet] getName}]
lappend clk_nets {*}[dict keys $ungated] [[output_net u_cfg_clock_mux.cell_2 Y] getName]
puts "tree nets: [llength $clk_nets]"

set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers
clock_tree_synthesis -clk_nets [join $clk_nets " "] -root_buf BUFx12_ASAP7_75t_SL -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -no_insertion_delay -apply_ndr none
puts "clock tree done after [expr {[clock seconds] - $start}] s"
repair_clock_nets -max_wire_length 100
set_dont_use $dont_use

# one root buffer beside the mux drives every stage cell
foreach iterm $stage_clocks {
  $iterm connect $root_net
}

# the tree builder may clone a stage cell, and the clone's input stays open
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {[$input getNet] eq "NULL"} {
      $input connect $root_net
      lappend fixed [$inst getName]
      puts "stage cell clone [$inst getName] joined to the root"
    }
  }
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net clk_core_root -load_pins [input_pins clk_core_root] \
  -location [list [expr {$root - 1.5}] [expr {$root_y - 1.2}]] -buffer_name clk_root_buffer -net_name clk_root
lappend fixed [inserted clk_root_buffer]

# SRAM clock pins (25 fF each) on one BUFx24 a channel, fed by a repeater trunk east and west
foreach iterm $sram_clocks {
  $iterm connect $sram_net
}
set channels {}
for {set column 0} {$column < 8} {incr column} {
  set pins {}
  set x 0.0
  set y 0.0
  foreach sram [expr {$column < 7 ? [list [expr {1 + $column}] [expr {9 + $column}]] : {8 0}}] {
    foreach pin {wclk rclk} {
      set box [[[find_inst u_bank.u_sram_$sram.u_macro] findITerm $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / 4}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / 4}]
      lappend pins [get_pins u_bank.u_sram_$sram.u_macro/$pin]
    }
  }
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net clk_sram -load_pins $pins \
    -location [list $x [expr {$y + 1.0}]] -buffer_name clk_sram_column${column}_buffer -net_name clk_sram_column$column
  set buffer [inserted clk_sram_column${column}_buffer]
  lappend fixed $buffer
  dict set channels $column [list $buffer $x]
}
set trunk_y [lindex [dict get $plan_rows trunk] 2]
foreach {side columns repeaters} {west {3 2 1 0} {150 96 40} east {4 5 6 7} {240 295 350}} {
  set feeds {}
  foreach column $columns {
    set channel_x [lindex [dict get $channels $column] 1]
    set nearest 0
    for {set index 1} {$index < [llength $repeaters]} {incr index} {
      if {abs([lindex $repeaters $index] - $channel_x) < abs([lindex $repeaters $nearest] - $channel_x)} {
        set nearest $index
      }
    }
    dict lappend feeds $nearest [get_pins [lindex [dict get $channels $column] 0]/A]
  }
  set outer {}
  for {set index [expr {[llength $repeaters] - 1}]} {$index >= 0} {incr index -1} {
    set loads [concat $outer [expr {[dict exists $feeds $index] ? [dict get $feeds $index] : {}}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net clk_sram -load_pins $loads \
      -location [list [lindex $repeaters $index] $trunk_y] -buffer_name clk_sram_${side}${index}_buffer \
      -net_name clk_sram_${side}$index
    set buffer [inserted clk_sram_${side}${index}_buffer]
    lappend fixed $buffer
    set outer [list [get_pins $buffer/A]]
  }
}
detailed_placement
foreach name $fixed {
  [find_inst $name] setPlacementStatus FIRM
}

# double spacing on the trunk only: root, stage nets and the levels above the local gates
create_ndr -name clock_trunk -spacing {*2} -width {*1}
set root_buffer_net [[[find_inst [inserted clk_root_buffer]] findITerm Y] getNet]
set trunk_nets {}
set pending [list $root_net $root_buffer_net $sram_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  set below {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend below [[$inst findITerm Y] getNet]
    } elseif {[$inst getName] in [concat $regional_names [$sram_gate getName]]} {
      lappend below [[$inst findITerm GCLK] getNet]
    } else {
      set leaf 1
    }
  }
  if {!$leaf || $net in [list $root_net $root_buffer_net]} {
    lappend trunk_nets $net
    lappend pending {*}$below
  }
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [lsort -unique $trunk_nets] {
  $net setNonDefaultRule $trunk_rule
}
puts "trunk nets with double spacing: [llength [lsort -unique $trunk_nets]]"
save_stage 6_1_tree

# padding times clock arrivals only; the port budgets are read once the padded tree has parasitics (below)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay padding, top down. At each node, a branch whose latest sink is more than 30 ps before the node's
# latest gets one delay buffer ahead of it for each 40 ps, and each round is timed again. Delay goes ahead
# of a gate, not below it, so that its enable keeps most of the cycle.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

proc latest_below {net} {
  if {[dict exists $::latest_cache $net]} {
    return [dict get $::latest_cache $net]
  }
  set latest -1.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [tree_output $inst]
      if {$output ne "NULL"} {
        set latest [expr {max($latest, [latest_below $output])}]
      }
    } else {
      set arrival [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      if {$arrival ne ""} {
        set latest [expr {max($latest, $arrival)}]
      }
    }
  }
  dict set ::latest_cache $net $latest
  return $latest
}

proc pad_node {net tolerance step} {
  set branches {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst] && [tree_output $inst] ne "NULL"} {
      lappend branches $inst [[$iterm getMTerm] getName]
    } elseif {![is_tree_cell $inst]} {
      lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set latest [latest_below $net]
  set inserted 0
  foreach {inst pin} $branches {
    set output [tree_output $inst]
    set branch_latest [latest_below $output]
    if {$branch_latest >= 0 && $branch_latest < $latest - $tolerance && ![dict exists $::unpadded [$inst getName]]} {
      set count [expr {max(1, int(($latest - $branch_latest - $tolerance / 2) / $step))}]
      dict set ::round_pads [$inst getName] [list $pin [[$inst findITerm $pin] getNet]]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta::find_pin [$inst getName]/$pin] \
          -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu - 0.27}]] \
          -buffer_name clk_pad -net_name clk_padded
      }
      incr inserted $count
    }
    incr inserted [pad_node $output $tolerance $step]
  }
  return $inserted
}

# A pad's delay depends on the slew at the end of the wire it is placed on, so a branch can end up later
# than the latest sink before padding. Such a branch loses the pads of its round and is not padded again:
# padding never raises the tree's latest sink.
proc unpad {inst pin original} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set pads {}
  set nets {}
  while {[$net getId] != [$original getId]} {
    set pad [[$net getFirstOutput] getInst]
    lappend pads $pad
    lappend nets $net
    set net [[$pad findITerm A] getNet]
  }
  $iterm disconnect
  $iterm connect $original
  foreach pad $pads {
    odb::dbInst_destroy $pad
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  return [llength $pads]
}
set ::unpadded {}
set ::latest_cache {}
set cap [latest_below [$block findNet clk_core_root]]
puts [format "padding: latest sink %.1f ps before padding" $cap]
set added 0
for {set round 0} {$round < 4} {incr round} {
  set ::latest_cache {}
  set ::round_pads {}
  set inserted [pad_node [$block findNet clk_core_root] 30.0 40.0]
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
  set ::latest_cache {}
  set late {}
  dict for {name entry} $::round_pads {
    set inst [$block findInst $name]
    if {[latest_below [tree_output $inst]] > $cap} {
      lappend late $name
    }
  }
  set removed 0
  foreach name $late {
    lassign [dict get $::round_pads $name] pin original
    incr removed [unpad [$block findInst $name] $pin $original]
    dict set ::unpadded $name 1
  }
  if {$removed > 0} {
    estimate_parasitics -placement
  }
  set ::latest_cache {}
  puts [format "padding round %d: %d buffers, %d removed from %d branches over %.1f ps, latest sink %.1f ps" \
    $round $inserted $removed [llength $late] $cap [latest_below [$block findNet clk_core_root]]]
  incr added [expr {$inserted - $removed}]
}
puts "padding: $added delay buffers in $round rounds"

# Region latencies to the plan. Padding balances every sink, while the plan sets the regions apart (lane 0
# later than the other lanes). Each region's mean clock arrival at SS, midway between early and late as the
# region check reads it, is raised by small pads ahead of its regional gate, one a round and timed again,
# until it is at least 5 ps over its plan: extraction after routing reads the regions earlier than these
# placement estimates, by up to about 30 ps. A pad that takes its region more than 25 ps over its plan, or
# its latest sink more than 10 ps past the tree's latest before padding, is taken out, and the region is not
# padded again: the regions' latest sinks have read well under the tree's latest after routing, where the
# ungated sinks at the east edge set the insertion delay.
proc region_offsets {} {
  sta::worst_slack_cmd max
  set offsets {}
  dict for {region gate} $::regions {
    set total 0.0
    set sinks [clock_sinks [[[find_inst $gate] findITerm GCLK] getNet]]
    foreach name $sinks {
      set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
      set total [expr {$total + [dict get $arrival clk_core slow] * 1e12}]
    }
    dict set offsets $region [expr {$total / [llength $sinks] - [lindex [dict get $::plan_rows $region] 3]}]
  }
  return $offsets
}
set ::latest_cache {}
set region_done {}
set region_pads 0
for {set round 0} {$round < 8} {incr round} {
  set offsets [region_offsets]
  set ::round_pads {}
  dict for {region offset} $offsets {
    if {$offset >= 5.0 || [dict exists $region_done $region]} {
      continue
    }
    set gate [find_inst [dict get $regions $region]]
    dict set ::round_pads [$gate getName] [list CLK [[$gate findITerm CLK] getNet] $region]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::find_pin [$gate getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - 0.27}]] \
      -buffer_name clk_region_pad -net_name clk_region_padded
  }
  if {[dict size $::round_pads] == 0} {
    break
  }
  estimate_parasitics -placement
  set ::latest_cache {}
  set after [region_offsets]
  set removed 0
  dict for {name entry} $::round_pads {
    lassign $entry pin original region
    set inst [$block findInst $name]
    if {[dict get $after $region] > 25.0 || [latest_below [tree_output $inst]] > $cap + 10.0} {
      incr removed [unpad $inst $pin $original]
      dict set region_done $region 1
    }
  }
  if {$removed > 0} {
    estimate_parasitics -placement
  }
  set ::latest_cache {}
  incr region_pads [expr {[dict size $::round_pads] - $removed}]
  puts [format "region round %d: %d pads, %d taken out; offsets from the plan before: %s" $round \
    [dict size $::round_pads] $removed [join [lmap {r o} $offsets {format "%s %+.1f" $r $o}] ", "]]
}
puts [format "region padding: %d pads; offsets from the plan: %s" $region_pads \
  [join [lmap {r o} [region_offsets] {format "%s %+.1f" $r $o}] ", "]]

save_stage 6_2_padded

# scan chains in clock leaf order
source flow/scan_reorder.tcl
dict for {region gate} $regions {
  set sinks [clock_sinks [[[find_inst $gate] findITerm GCLK] getNet]]
  puts [format "region %s: mean latency %.1f ps, plan %s ps" $region [mean_arrival $sinks] [lindex [dict get $plan_rows $region] 3]]
}
detailed_placement
estimate_parasitics -placement
# port budgets from the reference register that the constraints choose on these parasitics, as sign-off does on its own
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
report_clock_skew > [report_file cts_skew_before_repair.txt]

# setup first, then hold at the fast corner with delay cells allowed
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -max_passes 20
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use $dont_use
detailed_placement
check_placement -verbose
save_stage 6_3_func_repaired
puts "repair done after [expr {[clock seconds] - $start}] s"

report_setup cts
report_clock_skew > [report_file cts_skew.txt]
report_worst_slack -min > [report_file cts_hold_wns.txt]
report_tns -min > [report_file cts_hold_tns.txt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > [report_file cts_hold_paths.txt]
