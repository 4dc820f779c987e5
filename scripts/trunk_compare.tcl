set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set database [expr {[info exists ::env(COMPARE_DB)] ? $::env(COMPARE_DB) : "$::env(BUILD_DIR)/final.odb"}]
set spef [expr {[info exists ::env(COMPARE_SPEF)] ? $::env(COMPARE_SPEF) : "$::env(BUILD_DIR)/final.spef"}]
set plan_file [expr {[info exists ::env(COMPARE_PLAN)] ? $::env(COMPARE_PLAN) : "flow/clock_trunk.csv"}]
set budget_file [expr {[info exists ::env(COMPARE_BUDGET)] ? $::env(COMPARE_BUDGET) : "flow/clock_budget.csv"}]
set report_path [expr {[info exists ::env(COMPARE_REPORT)] ? $::env(COMPARE_REPORT) : "$::env(REPORT_DIR)/trunk_compare_$corner.txt"}]

file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0

source [file join [file dirname [info script]] clock_trace.tcl]

proc finish {} {
  close $::report
  exit [expr {$::failures > 0}]
}

# rows of a csv file with a fixed header, or an empty list after a failure
proc read_table {path header} {
  if {![file readable $path]} {
    result inputs 0 "cannot read $path"
    return {}
  }
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[string trim [lindex $lines 0]] ne $header} {
    result inputs 0 "$path starts with '[lindex $lines 0]', not '$header'"
    return {}
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [lmap field [split $line ,] {string trim $field}]
    if {[llength $fields] != [llength [split $header ,]]} {
      result inputs 0 "$path row '$line' has [llength $fields] fields, not [llength [split $header ,]]"
      return {}
    }
    lappend rows $fields
  }
  return $rows
}

foreach path [list $database $spef] {
  if {![file readable $path]} {
    result inputs 0 "cannot read $path"
  }
}

# trunk plan
set regions {ingress bank mapper lane0 lane1 lane2 lane3}
set plan {}
foreach row [read_table $plan_file region,instance,x_um,y_um,latency_slow_ps,latency_fast_ps,sinks] {
  lassign $row region instance x y planned_slow planned_fast
  if {$region eq "trunk"} {
    continue
  }
  set planned [expr {$corner eq "slow" ? $planned_slow : $planned_fast}]
  if {![string is double -strict $x] || ![string is double -strict $y] || ![string is double -strict $planned]} {
    result inputs 0 "$plan_file row for $region has no numeric position or latency"
    continue
  }
  dict set plan $region [list [string map {\\ {}} $instance] $x $y $planned]
}
foreach region [concat root $regions] {
  if {![dict exists $plan $region]} {
    result inputs 0 "$plan_file has no row for $region"
  }
}

# stage budget
set stages {port mux root_buffer trunk_wire regional_gate ungated_buffer upper_levels local_gate lower_levels leaf sram_trunk padding}
set budget {}
foreach row [read_table $budget_file stage,slow_ps,fast_ps,source] {
  lassign $row stage slow fast source
  set planned [expr {$corner eq "slow" ? $slow : $fast}]
  if {$stage ni $stages || [dict exists $budget $stage] || ![string is double -strict $planned]} {
    result inputs 0 "$budget_file row '[join $row ,]' is not one numeric row of a known stage"
    continue
  }
  dict set budget $stage [list $planned $source]
}
foreach stage $stages {
  if {![dict exists $budget $stage]} {
    result inputs 0 "$budget_file has no row for stage $stage"
  }
}
if {$failures > 0} {
  finish
}

read_design $corner $database

# plan cells in the design
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_region {}
dict for {region row} $plan {
  set name [lindex $row 0]
  set inst [find_inst $name]
  set gate [expr {$region ni {root ungated}}]
  if {$inst eq "NULL" || ($gate && ![string match ICG* [[$inst getMaster] getName]])} {
    result inputs 0 "$plan_file names $name for $region, which is not [expr {$gate ? "a clock gate" : "a cell"}] in $database"
    continue
  }
  if {$gate} {
    foreach suffix {{} _flops _sram} {
      dict set gate_region $name$suffix $region
    }
  }
}
if {$failures > 0} {
  finish
}

set ::clock_tree_built 1
read_sdc constraints/flm_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
note "database $database, parasitics $spef, corner $corner, mode func, plan $plan_file, budget $budget_file"

# clk_core tree from the port, with the pin before each pin
set unannotated [unannotated_drivers]
set core_tree [trace_clock [sta::find_pin clk_core] "passes no clock"]
set sinks [dict keys [dict get $core_tree sinks]]
set parent [dict get $core_tree parents]
set pins [dict get $core_tree pins]
set strays [dict get $core_tree strays]
result tree_$corner [expr {[llength $sinks] > 0 && [llength $strays] == 0}] \
  "[llength $sinks] clk_core sinks traced from the port, [llength $strays] pins where the trace stops ([lrange $strays 0 2])"

proc add {variable key value} {
  upvar $variable table
  dict set table $key [expr {([dict exists $table $key] ? [dict get $table $key] : 0) + $value}]
}

proc arrival {name side} {
  if {![dict exists $::arrivals $name $side]} {
    set time [get_property [dict get $::pins $name] arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clk_core arrival at $name"
    }
    dict set ::arrivals $name $side $time
  }
  return [dict get $::arrivals $name $side]
}
set arrivals {}

# Stage of each cell on a sink's path. A cell's wire in belongs to its stage, except that the wire out
# of a root buffer on a gated path is the trunk wire and the wire into the sink belongs to the leaf.
set built {}
set latency {}
set unmeasured {}
foreach sink $sinks {
  set path [list $sink]
  set name $sink
  while {[dict exists $parent $name]} {
    set name [dict get $parent $name]
    set path [linsert $path 0 $name]
  }
  if {[lindex [dict get $core_tree sinks $sink] 1] % 2} {
    lappend unmeasured "$sink (inverted clock)"
    continue
  }
  if {[catch {
    set cells {}
    set last_gate -1
    for {set index 1} {$index < [llength $path] - 1} {incr index 2} {
      set input [lindex $path $index]
      set output [lindex $path [expr {$index + 1}]]
      set inst [[dict get $pins $input] instance]
      set cell [[$inst liberty_cell] name]
      if {[string match ICG* $cell]} {
        set last_gate [llength $cells]
      }
      lappend cells [list [get_full_name $inst] $cell \
        [expr {[arrival $input max] - [arrival [lindex $path [expr {$index - 1}]] max]}] \
        [expr {[arrival $output max] - [arrival $input max]}]]
    }
    set sink_wire [expr {[arrival $sink max] - [arrival [lindex $path end-1] max]}]
    set mid [expr {([arrival $sink max] + [arrival $sink min]) / 2}]
  } message]} {
    lappend unmeasured "$sink ($message)"
    continue
  }

  set region ""
  set ungated 0
  set local 0
  set trunk 0
  set delays {}
  set levels {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] inst cell wire delay
    if {[string match port_buffer_clk_core* $inst]} {
      set stage port
    } elseif {$inst eq [lindex [dict get $plan root] 0]} {
      set stage mux
    } elseif {[regexp {^clk_root_(ungated_)?buffer} $inst -> ungated_root]} {
      set stage root_buffer
      set ungated [expr {$ungated_root ne ""}]
      set trunk [expr {!$ungated}]
    } elseif {[regexp {^(clone_[0-9]+_)?clk_ungated_(gates|flops)_buffer} $inst]} {
      set stage ungated_buffer
      set ungated 1
    } elseif {[string match clk_pad* $inst]} {
      set stage padding
    } elseif {[dict exists $gate_region $inst]} {
      set stage regional_gate
      set region [dict get $gate_region $inst]
    } elseif {[string match ICG* $cell]} {
      set stage local_gate
      set local 1
    } elseif {[regexp {^clk_sram_(west|east)} $inst]} {
      set stage sram_trunk
    } elseif {$index < $last_gate} {
      set stage upper_levels
    } elseif {$index == [llength $cells] - 1} {
      set stage leaf
    } else {
      set stage lower_levels
    }
    if {$trunk && $stage ne "root_buffer"} {
      add delays trunk_wire $wire
      add levels trunk_wire 0
      set wire 0.0
      set trunk 0
    }
    add delays $stage [expr {$wire + $delay}]
    add levels $stage 1
  }
  add delays leaf $sink_wire
  add levels leaf 0
  if {$region eq ""} {
    set region [expr {$ungated && $local ? "root_gated" : $ungated ? "ungated" : "unknown"}]
  }
  dict set latency $sink [list $region $mid [arrival $sink max]]
  dict for {stage delay} $delays {
    dict lappend built $stage [list $region $delay [dict get $levels $stage]]
  }
}
result arrivals_$corner [expr {[llength $unmeasured] == 0}] \
  "[dict size $latency] of [llength $sinks] sinks measured, first unmeasured [lrange $unmeasured 0 2]"

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ 0.0 {*}$values] / $count}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
}

# region latency against the plan, mid arrival, sinks behind the gate or its twin
note ""
note "region latency, mid arrival (ps), sinks behind the regional gate or its twin"
note [format "%-10s %8s %8s %8s %8s %8s %6s" region planned mean min max difference sinks]
set rows 0
foreach region [concat $regions root_gated ungated unknown] {
  set times {}
  dict for {sink entry} $latency {
    if {[lindex $entry 0] eq $region} {
      lappend times [lindex $entry 1]
    }
  }
  if {[llength $times] == 0} {
    if {$region in $regions} {
      result regions_$corner 0 "no measured sink behind the $region gate"
    }
    continue
  }
  lassign [summary $times] mean least most count
  if {$region in $regions} {
    set planned [lindex [dict get $plan $region] 3]
    note [format "%-10s %8.1f %8.1f %8.1f %8.1f %+8.1f %6d" $region $planned $mean $least $most [expr {$mean - $planned}] $count]
    incr rows
  } else {
    note [format "%-10s %8s %8.1f %8.1f %8.1f %8s %6d" $region - $mean $least $most - $count]
  }
}
set unknown [llength [lsearch -all -index 0 [dict values $latency] unknown]]
result regions_$corner [expr {$rows == [llength $regions] && $unknown == 0}] \
  "[llength $regions] regions planned, $rows measured, $unknown sinks under no regional gate or root buffer"

# gate positions against the plan
note ""
note "planned and placed positions (um)"
note [format "%-10s %-40s %-16s %-16s %8s" region cell planned placed distance]
set rows 0
foreach region [concat root ungated $regions] {
  if {![dict exists $plan $region]} {
    continue
  }
  lassign [dict get $plan $region] name x y
  foreach cell [list $name ${name}_flops ${name}_sram] {
    set inst [find_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set placed_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set placed_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    note [format "%-10s %-40s %-16s %-16s %8.1f" $region $cell "$x $y" [format "%.1f %.1f" $placed_x $placed_y] \
      [expr {hypot($placed_x - $x, $placed_y - $y)}]]
    incr rows
  }
}
result positions_$corner [expr {$rows >= [llength $regions] + 1}] "$rows plan cells and twins placed"

# stage budget against the built tree, late arrival
note ""
note "stage budget against the built tree, late arrival (ps), mean over the paths through each stage"
note [format "%-14s %8s %8s %8s %8s %8s %6s %6s  %s" stage planned mean min max difference paths levels "planned from"]
set rows 0
foreach stage $stages {
  lassign [dict get $budget $stage] planned source
  set entries [expr {[dict exists $built $stage] ? [dict get $built $stage] : {}}]
  if {[llength $entries] == 0} {
    note [format "%-14s %8.1f %8s %8s %8s %8s %6d %6s  %s" $stage $planned - - - - 0 - $source]
    if {$planned > 0} {
      result stages_$corner 0 "no built path through stage $stage, planned at $planned ps"
    } else {
      incr rows
    }
    continue
  }
  lassign [summary [lmap entry $entries {lindex $entry 1}]] mean least most count
  set level_counts [lsort -integer -unique [lmap entry $entries {lindex $entry 2}]]
  set level_range [expr {[llength $level_counts] == 1 ? $level_counts : "[lindex $level_counts 0]-[lindex $level_counts end]"}]
  note [format "%-14s %8.1f %8.1f %8.1f %8.1f %+8.1f %6d %6s  %s" $stage $planned $mean $least $most [expr {$mean - $planned}] $count $level_range $source]
  incr rows
}
result stages_$corner [expr {$rows == [llength $stages]}] "$rows of [llength $stages] stages compared with $budget_file"

# built stage delay by region
note ""
note "built stage delay by region, late arrival (ps), mean over the region's paths through the stage"
set groups [concat $regions root_gated ungated]
note [format "%-14s [join [lrepeat [llength $groups] %10s]]" stage {*}$groups]
foreach stage $stages {
  set columns {}
  foreach group $groups {
    set values {}
    if {[dict exists $built $stage]} {
      foreach entry [dict get $built $stage] {
        if {[lindex $entry 0] eq $group} {
          lappend values [lindex $entry 1]
        }
      }
    }
    lappend columns [expr {[llength $values] ? [format %.1f [lindex [summary $values] 0]] : "-"}]
  }
  note [format "%-14s [join [lrepeat [llength $groups] %10s]]" $stage {*}$columns]
}
set columns {}
foreach group $groups {
  set values {}
  foreach entry [dict values $latency] {
    if {[lindex $entry 0] eq $group} {
      lappend values [lindex $entry 2]
    }
  }
  lappend columns [expr {[llength $values] ? [format %.1f [lindex [summary $values] 0]] : "-"}]
}
note [format "%-14s [join [lrepeat [llength $groups] %10s]]" latency {*}$columns]

finish
