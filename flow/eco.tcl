source flow/setup.tcl
set start [clock seconds]
set_thread_count 10

# The repair keeps every routed wire: it only swaps cells between threshold flavours, whose layouts share
# footprint and pins, so the routed database needs no new routing. This session chooses the swaps and writes
# them to a list; the resizer's global routes take up the detailed wires of every net on a swapped cell, so
# flow/eco_apply.tcl makes the swaps on the routed database in a session of its own.

# The extracted parasitics are read before the constraints, so that the port budgets' reference register is
# chosen on them. The resizer estimates the nets that it changes from global routes of every net.
open_stage 8_route both {
  source flow/net_names.tcl
  rename_nets_apart
  source flow/layer_reserves.tcl
  global_route -congestion_iterations 50
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/eco_routed.spef
  read_spef -corner slow $::env(BUILD_DIR)/eco_routed.spef
  read_spef -corner fast $::env(BUILD_DIR)/eco_routed.spef
}
set block [ord::get_db_block]
report_worst_slack -max > [report_file eco_wns_before.txt]
report_tns > [report_file eco_tns_before.txt]
report_worst_slack -min > [report_file eco_hold_wns_before.txt]
report_tns -min > [report_file eco_hold_tns_before.txt]

# masters and positions before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# setup: threshold swaps only
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -max_passes 10
set_dont_use $dont_use

proc flavour {name vt} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" swapped
  return $swapped
}
# Cells are handled as the timer's objects: the database escapes the brackets of a bus bit in a name,
# and a name given to get_pins or get_cells is a pattern, in which brackets are a character class.
# worst slack, setup or hold, at every pin of a cell
proc cell_slack {cell which} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell] {
    set slack [get_property $pin $which]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
# a cell swapped to another flavour keeps it only while the named slack stays met at every pin
proc try_flavour {cell vt which} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set other [[ord::get_db] findMaster [flavour [$master getName] $vt]]
  if {$other eq "NULL" || [$other getName] eq [$master getName]} {
    return 0
  }
  $inst swapMaster $other
  if {[cell_slack $cell $which] < 0} {
    $inst swapMaster $master
    return 0
  }
  return 1
}
# a top-level port's pin name has no cell part, and no cell to swap
proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}
# one step slower (SLVT to LVT to RVT) while setup stays met, or faster (RVT to LVT to SLVT) while hold does
proc step_flavour {cell direction} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [[[sta::sta_to_db_inst $cell] getMaster] getName] -> vt]} {
    return 0
  }
  set order [expr {$direction eq "slower" ? {SL L R} : {R L SL}}]
  set next [lindex $order [expr {[lsearch -exact $order $vt] + 1}]]
  if {$next eq ""} {
    return 0
  }
  return [try_flavour $cell $next [expr {$direction eq "slower" ? "slack_max" : "slack_min"}]]
}

# hold: the launch flop of each failing hold path at FF takes the RVT flavour of its cell, which is slower,
# and keeps it only where setup through the flop and into it stays met at every corner
set hold_kept 0
set hold_tried 0
# the launches are listed first, since a timing query after find_timing_paths frees its paths
set launches {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
  set launch [[get_property $path startpoint] instance]
  if {$launch ne "NULL" && $launch ne "" && [get_full_name $launch] ne ""} {
    dict set launches [get_full_name $launch] $launch
  }
}
dict for {name launch} $launches {
  if {![regexp {^SDFH.*_ASAP7_75t_(L|SL)$} [[[sta::sta_to_db_inst $launch] getMaster] getName]]} {
    continue
  }
  incr hold_tried
  incr hold_kept [try_flavour $launch R slack_max]
}
puts "eco: hold, $hold_kept launch flops made RVT, [expr {$hold_tried - $hold_kept}] swaps undone for setup"

# hold, what the launch flops left: the cells on each hold path at FF under 3 ps take a slower flavour
# (SLVT to LVT, LVT to RVT) while setup through them stays met. 3 ps, since the shift session reads the
# same input paths up to 2.4 ps worse than func (run 11: tl1_data[401], -3.2 against -0.8 ps)
set hold_target 3.0
set path_slowed 0
for {set round 0} {$round < 6} {incr round} {
  # every path's pins are listed before any pin is queried, since a query of a pin's clocks can free the paths
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_target] {
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
  }
  set cells {}
  foreach pin $pins {
    if {[is_port [get_full_name $pin]]} {
      continue
    }
    # a path's points can run back through the clock network, whose cells stay as they are
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] == 0} {
      set cell [$pin instance]
      dict set cells [get_full_name $cell] $cell
    }
  }
  set progress 0
  dict for {name cell} $cells {
    incr progress [step_flavour $cell slower]
  }
  puts "eco: hold round $round, [dict size $cells] cells on paths under $hold_target ps, $progress made slower"
  incr path_slowed $progress
  if {$progress == 0} {
    break
  }
}
puts "eco: hold, $path_slowed path cells made slower"

# slew: the driver of each net with a pin over its limit takes a faster flavour (RVT to LVT, LVT to SLVT),
# which drives harder, while hold through it stays met
proc slew_violators {file} {
  tee -quiet -file $file {report_check_types -max_slew -violators}
  set pins {}
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {$line ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
      close $report
      error "eco: unparsed slew report line '$line'"
    }
  }
  close $report
  return $pins
}
set drivers {}
foreach name [slew_violators [report_file eco_slew_before.txt]] {
  # a port's driver lies outside the block
  if {[is_port $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "eco: no pin $name of the slew report"
  }
  set net [get_nets -of_objects $pin]
  # a clock buffer's flavour moves the arrival at every sink below it, which the pin's slack does not show
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[llength [get_property $driver clocks]] > 0} {
      continue
    }
    set cell [$driver instance]
    dict set drivers [get_full_name $cell] $cell
  }
}
set slew_swapped 0
dict for {name cell} $drivers {
  incr slew_swapped [step_flavour $cell faster]
}
puts "eco: slew, [dict size $drivers] drivers of nets over the limit, $slew_swapped made faster"
set slew_left [llength [slew_violators [report_file eco_slew_after.txt]]]
puts "eco: slew, $slew_left pins over the limit after the swaps"

# every instance is the one placed and routed before, at the same place; the swaps are written as a list
set swapped 0
set list [open $::env(BUILD_DIR)/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added by the repair"
  }
  lassign [dict get $before $name] location old
  if {[$inst getLocation] ne $location} {
    error "eco: $name moved in the repair"
  }
  if {[[$inst getMaster] getName] ne $old} {
    puts $list "$name [[$inst getMaster] getName]"
    incr swapped
  }
}
close $list
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: the repair removed cells"
}
puts "eco: $swapped cells to swap between threshold flavours, none added, moved or removed"
report_worst_slack -max > [report_file eco_wns_estimated.txt]
report_worst_slack -min > [report_file eco_hold_wns_estimated.txt]
puts "eco choice done after [expr {[clock seconds] - $start}] s"
