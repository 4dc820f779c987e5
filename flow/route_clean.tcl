source flow/setup.tcl
open_stage 8_route_drt
set start [clock seconds]

# the same fourteen threads as detailed routing, fixed so that runs repeat
set_thread_count 14
set block [ord::get_db_block]

# the router's report: each marker's type, its sources (net:NAME, inst:NAME, ...) and its box; every line
# must be one of these, and a report that is missing or holds a line of any other kind stops the stage
proc read_markers {file} {
  if {![file exists $file]} {
    error "no marker report $file"
  }
  set f [open $file]
  set lines [split [read $f] \n]
  close $f
  set markers {}
  set sources {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
      set sources [regexp -all -inline {\S+} $list]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $sources [list $x1 $y1 $x2 $y2] $layer]
    } else {
      error "unparsed line in $file: $line"
    }
  }
  return $markers
}

# signal nets (no supply) with a wire
proc add_net {var net} {
  upvar $var nets
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return
  }
  dict set nets [$net getName] $net
}

# the nets to reroute: those that a marker names, and the nets of the instances that it names; from the
# second round on, also the nets of every instance within 1 um of a marker
proc marker_nets {markers round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker type sources box layer
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "marker names net $name, which the database does not hold"
        }
        add_net nets $net
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "marker names instance $name, which the database does not hold"
        }
        foreach iterm [$inst getITerms] {
          add_net nets [$iterm getNet]
        }
      } else {
        puts "marker source $source is neither a net nor an instance"
      }
    }
    lassign $box x1 y1 x2 y2
    lappend boxes [list [expr {round(($x1 - 1) * $dbu)}] [expr {round(($y1 - 1) * $dbu)}] \
      [expr {round(($x2 + 1) * $dbu)}] [expr {round(($y2 + 1) * $dbu)}]]
  }
  if {$round > 1} {
    foreach inst [$block getInsts] {
      set b [$inst getBBox]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[$b xMin] <= $x2 && [$b xMax] >= $x1 && [$b yMin] <= $y2 && [$b yMax] >= $y1} {
          foreach iterm [$inst getITerms] {
            add_net nets [$iterm getNet]
          }
          break
        }
      }
    }
  }
  return $nets
}

# pins at which an earlier try of this stage stopped on DRT-1231 (flow/route_clean.sh), one INST/PIN a
# line: the nets of these pins are taken out in the first round too; a name that the database does not
# hold stops the stage
proc pin_nets {file} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![file exists $file]} {
    error "no pin list $file"
  }
  set f [open $file]
  set lines [split [read $f] \n]
  close $f
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set cut [string last / $name]
    if {$cut < 1} {
      error "pin list line is not INST/PIN: $line"
    }
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "pin list names instance of $name, which the database does not hold"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "pin list names pin $name, which the database does not hold or which has no net"
    }
    add_net nets [$iterm getNet]
  }
  return $nets
}
set pin_nets [dict create]
if {[info exists ::env(ROUTE_CLEAN_PINS)]} {
  set pin_nets [pin_nets $::env(ROUTE_CLEAN_PINS)]
  puts "nets of pins that stopped an earlier try: [dict keys $pin_nets]"
}

# three rounds at most: the wires of the nets at the markers are taken out and routed again from the
# global route's guides, which the database keeps; the router, finding the rest routed, routes only
# those nets in its opening passes and repairs no more than markers after them
set report [report_file route_drc.rpt]
for {set round 1} {$round <= 3} {incr round} {
  set markers [read_markers $report]
  puts "round $round: [llength $markers] markers in [file tail $report]"
  if {[llength $markers] == 0} {
    break
  }
  foreach marker $markers {
    puts "  $marker"
  }
  set nets [marker_nets $markers $round]
  if {$round == 1} {
    set nets [dict merge $nets $pin_nets]
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "round $round: wires of $destroyed of [dict size $nets] nets taken out: [dict keys $nets]"
  if {$destroyed == 0} {
    error "the markers name no routed signal net"
  }
  set report [report_file route_drc_round$round.rpt]
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter 16 -verbose 1
}
puts "marker rounds done after [expr {[clock seconds] - $start}] s"

check_antennas -report_file [report_file route_antenna.txt]

# no later stage routes or checks the wires, so markers left stop the flow here; the database is kept
# under another name to be read
if {![file exists $report]} {
  save_stage 8_route_unchecked
  error "the router wrote no marker report"
}
set markers [llength [read_markers $report]]
set category [$block findMarkerCategory DRC]
if {$category eq "NULL" || $category eq ""} {
  save_stage 8_route_unchecked
  error "the database holds no router marker category"
}
set database_markers [$category getMarkerCount]
puts "router markers left: $markers in the report, $database_markers in the database"
if {$markers != 0 || $database_markers != 0} {
  save_stage 8_route_markers
  error "detailed route left markers"
}
save_stage 8_route
