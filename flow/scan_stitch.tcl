set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synchronisers stay out of the chains
source flow/scan_procs.tcl
set synchronisers [read_synchronisers]
set flop_root [flop_roots $block "scan stitch"]

# scan flops by clock root, synchroniser flops left out
set members [dict create clk_cfg_root {} clk_core_root {}]
set left_out {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set module [lindex [split $name .] 0]
  if {[string match DFFHQN* $master]} {
    if {[lsearch -exact $synchronisers $module] < 0} {
      error "scan stitch: plain flop $name is outside the synchronisers"
    }
    lappend left_out [list $name [expr {[string match *_reset_sync $module] ? "reset synchroniser" : "synchroniser"}]]
    continue
  }
  if {![string match SDFH* $master]} {
    continue
  }
  if {[lsearch -exact $synchronisers $module] >= 0} {
    error "scan stitch: synchroniser flop $name is a scan flop"
  }
  if {![dict exists $flop_root $name]} {
    error "scan stitch: scan flop $name is reached from neither clock root"
  }
  lassign [$inst getLocation] x y
  dict lappend members [dict get $flop_root $name] [list $inst $x $y]
}

# serpentine over horizontal bands of equal flop count
# an even band count brings each chain back to the west edge, where scan_in and scan_out are placed
proc serpentine {flops bands} {
  set flops [lsort -integer -index 2 $flops]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $flops] / $bands}]
    set last [expr {($band + 1) * [llength $flops] / $bands - 1}]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer -index 1 $direction [lrange $flops $first $last]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# chain 0 holds the clk_cfg flops, and chains 1 to 15 take clk_core regions from south to north
set bands 2
set chains [list [serpentine [dict get $members clk_cfg_root] $bands]]
set core_flops [lsort -integer -index 2 [dict get $members clk_core_root]]
set regions 15
for {set region 0} {$region < $regions} {incr region} {
  set first [expr {$region * [llength $core_flops] / $regions}]
  set last [expr {($region + 1) * [llength $core_flops] / $regions - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] $bands]
}

# scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set unloaded_ties {}
set chain_net 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_net_$chain_net]
      incr chain_net
      $output connect $net
    }
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  foreach iterm [$tied getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend unloaded_ties [$iterm getInst]
    }
  }
}

# scan_en to every scan flop, and to the inferred clock gates in place of their tie
set scan_en [[$block findBTerm scan_en] getNet]
set inferred_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {[string match ICG* $master]} {
    if {$net eq "NULL"} {
      error "scan stitch: clock gate [$inst getName] has its SE open"
    }
    set tie_low 0
    foreach iterm [$net getITerms] {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tie_low 1
        lappend unloaded_ties [$iterm getInst]
      }
    }
    if {!$tie_low} {
      error "scan stitch: clock gate [$inst getName] has its SE on [$net getName], neither scan_en nor a tie"
    }
    incr inferred_gates
  }
  if {$net ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_en
}

# tie cells left without a load
set removed_ties 0
foreach tie [lsort -unique $unloaded_ties] {
  set net NULL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      continue
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $tie
  incr removed_ties
}

# chains traced again through the netlist, each on one clock root and every scan flop in one chain
set walked [dict create]
set chain_list [open [report_file scan_chains.txt] w]
puts $chain_list "chain order instance"
set summary {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set roots {}
  set length 0
  set wire 0
  set previous {}
  while {"scan_out\[$chain\]" ni [lmap port [$net getBTerms] {$port getName}]} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "scan stitch: chain $chain has [llength $next] scan inputs on net [$net getName]"
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[dict exists $walked $name]} {
      error "scan stitch: $name is in chains [dict get $walked $name] and $chain"
    }
    dict set walked $name $chain
    lappend roots [dict get $flop_root $name]
    puts $chain_list "$chain $length $name"
    incr length
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan stitch: chain $chain stops at $name"
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "scan stitch: chain $chain mixes clock roots $roots"
  }
  if {($chain == 0) != ($roots eq "clk_cfg_root")} {
    error "scan stitch: chain $chain is clocked from $roots"
  }
  lappend summary [format "%5d %-13s %6d %10.1f  %s" $chain $roots $length [expr {double($wire) / $dbu}] $name]
}
close $chain_list

# no scan flop outside the chains or off scan_en
set scan_flops 0
set open_enable 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne $scan_en} {
      incr open_enable
    }
  }
}
if {[dict size $walked] != $scan_flops} {
  error "scan stitch: [expr {$scan_flops - [dict size $walked]}] of $scan_flops scan flops are in no chain"
}
if {$open_enable > 0} {
  error "scan stitch: $open_enable scan flops have SE off scan_en"
}

# flops per chain and the flops left out
set report [open [report_file scan_stitch.txt] w]
puts $report "chain root          flops  wire (um)  last flop"
puts $report [join $summary "\n"]
puts $report ""
puts $report "scan flops stitched: $scan_flops"
puts $report "inferred clock gates moved to scan_en: $inferred_gates"
puts $report "tie cells removed: $removed_ties"
puts $report "flops left out: [llength $left_out]"
foreach entry [lsort -index 0 $left_out] {
  puts $report [format "  %-45s %s" {*}$entry]
}
close $report
puts "scan stitch: $scan_flops flops in [llength $chains] chains, $inferred_gates inferred gates on scan_en, $removed_ties ties removed"
