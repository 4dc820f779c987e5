source flow/scan_procs.tcl
set synchronisers [read_synchronisers]
set flop_root [flop_roots $block "scan reorder" 1]

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the chain's ends, behind the port buffers and any repeaters
proc chain_head {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [set loads [net_loads $net]]] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc chain_tail {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set tail NULL
  while {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set tail [[[$net getFirstOutput] getInst] findITerm A]
    set net [$tail getNet]
    if {[llength [net_loads $net]] != 1} {
      break
    }
  }
  if {$tail eq "NULL"} {
    error "scan reorder: scan_out\[$chain\] is not driven by a port buffer"
  }
  return $tail
}

# scan inputs below a net, through the repeaters that placement repair put on it
proc scan_inputs {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches {net target} {
  if {$net eq [$target getNet]} {
    return 1
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL" &&
        [reaches [[$inst findITerm Y] getNet] $target]} {
      return 1
    }
  }
  return 0
}

# flops from scan_in to scan_out through QN and SI
proc walk_chain {chain} {
  set tail [chain_tail $chain]
  set net [chain_head $chain]
  set flops {}
  set seen [dict create]
  while {![reaches $net $tail]} {
    set next [scan_inputs $net]
    if {[llength $next] != 1} {
      error "scan reorder: chain $chain has [llength $next] scan inputs below net [$net getName]"
    }
    set inst [[lindex $next 0] getInst]
    if {[dict exists $seen [$inst getName]]} {
      error "scan reorder: chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan reorder: chain $chain stops at [$inst getName]"
    }
  }
  if {[llength [scan_inputs $net]] > 0} {
    error "scan reorder: chain $chain goes on past scan_out at net [$net getName]"
  }
  return $flops
}

proc chain_wire {flops} {
  set wire 0
  lassign [[lindex $flops 0] getLocation] x0 y0
  foreach inst [lrange $flops 1 end] {
    lassign [$inst getLocation] x y
    incr wire [expr {abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
  }
  return [expr {double($wire) / $::dbu}]
}

# chains as stitched at placement
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set old_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend old_chains [walk_chain $chain]
}

# Order after the tree. The chain's two bands are kept and cut into windows along x, visited in the same
# serpentine as at placement. Inside a window the flops go by clock leaf, latest leaf first, so that each
# link stays on one leaf or is captured by a flop clocked no later than its launching one, and hold
# repair has little to add. The arrivals are the early ones at the fast corner.
set window [expr {40 * $dbu}]
set bands 2
set new_chains {}
foreach flops $old_chains {
  set entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set clock_pin [$inst findITerm CLK]
    set arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_min_rise]
    if {$arrival eq ""} {
      error "scan reorder: no clock arrives at [$inst getName]/CLK"
    }
    lappend entries [list $inst $x $y [[$clock_pin getNet] getName] $arrival]
  }
  set west [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set entries [lsort -integer -index 2 $entries]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $entries] / $bands}]
    set last [expr {($band + 1) * [llength $entries] / $bands - 1}]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    set groups [dict create]
    foreach entry [lrange $entries $first $last] {
      lassign $entry inst x y leaf arrival
      dict lappend groups [list [expr {($x - $west) / $window}] $leaf] $entry
    }
    set keyed {}
    dict for {key members} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 4}]] / [llength $members]}]
      foreach entry [lsort -integer $direction -index 1 $members] {
        lappend keyed [list [lindex $entry 0] [lindex $key 0] $mean [lindex $key 1]]
      }
    }
    set keyed [lsort -integer $direction -index 1 [lsort -real -decreasing -index 2 [lsort -index 3 $keyed]]]
    lappend order {*}[lmap entry $keyed {lindex $entry 0}]
  }
  lappend new_chains $order
}

# scan_in to the first SI, each QN to the next SI, the last QN to scan_out
# a repeater left without a load goes with its net
set removed_nets 0
set removed_repeaters 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set tail [chain_tail $chain]
  set old_nets [list [$tail getNet]]
  set net [chain_head $chain]
  foreach inst [lindex $new_chains $chain] {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $net} {
      lappend old_nets [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
  while {[llength $old_nets] > 0} {
    set old_nets [lassign $old_nets old]
    if {[llength [net_loads $old]] + [llength [$old getBTerms]] > 0} {
      continue
    }
    set driver [$old getFirstOutput]
    odb::dbNet_destroy $old
    incr removed_nets
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set repeater [$driver getInst]
      lappend old_nets [[$repeater findITerm A] getNet]
      odb::dbInst_destroy $repeater
      incr removed_repeaters
    }
  }
}

# chains walked again, each with its own flops and one clock root
set chain_list [open [report_file scan_chains_tree.txt] w]
puts $chain_list "chain order instance"
set summary {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [walk_chain $chain]
  set names [lsort [lmap inst $flops {$inst getName}]]
  if {$names ne [lsort [lmap inst [lindex $old_chains $chain] {$inst getName}]]} {
    error "scan reorder: chain $chain changed its flops"
  }
  set roots {}
  set position 0
  foreach inst $flops {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || [lindex [split $name .] 0] in $synchronisers} {
      error "scan reorder: chain $chain holds $name"
    }
    if {![dict exists $flop_root $name]} {
      error "scan reorder: $name is reached from neither clock root"
    }
    lappend roots [dict get $flop_root $name]
    puts $chain_list "$chain $position $name"
    incr position
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1 || ($chain == 0) != ($roots eq "clk_cfg_root")} {
    error "scan reorder: chain $chain is clocked from $roots"
  }
  lappend summary [format "%5d %6d %10.1f %10.1f" $chain [llength $flops] [chain_wire [lindex $old_chains $chain]] [chain_wire $flops]]
}
close $chain_list

# no scan input left open
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan reorder: [$inst getName] has its SI open"
  }
}

set report [open [report_file scan_reorder.txt] w]
puts $report "chain  flops  wire before (um)  after (um)"
puts $report [join $summary "\n"]
close $report
set before [tcl::mathop::+ {*}[lmap line $summary {lindex $line 2}]]
set after [tcl::mathop::+ {*}[lmap line $summary {lindex $line 3}]]
puts [format "scan reorder: %d chains, wire %.0f um before, %.0f um after, %d nets and %d repeaters removed" \
  $chain_count $before $after $removed_nets $removed_repeaters]
