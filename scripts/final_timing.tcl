# Setup and hold of the routed design in one mode at one corner, in a session of its own, read as sign-off
# reads them: one corner's Liberty, the flow's extracted parasitics in place before the constraints, so
# that the port budgets' reference register is chosen on them, and in shift the constraints' hold of
# scan_en applied at the scan flops' SE pins while they are read (flow/clock_procs.tcl). Output ports'
# hold counts as hold. Any negative slack, a missing parasitics file or a driver left without parasitics
# fails. CORNER (slow, typical, fast), MODE (func, shift), TIMING_DB, SPEF and TIMING_REPORT name the
# session's inputs and its report.
foreach name {CORNER MODE TIMING_DB SPEF TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "final_timing: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set report_path $::env(TIMING_REPORT)
if {$mode ni {func shift}} {
  error "final_timing: no mode $mode"
}
if {![file exists $::env(SPEF)]} {
  error "final_timing: no parasitics file $::env(SPEF)"
}

file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures 0
source [file join [file dirname [info script]] clock_trace.tcl]
source flow/clock_procs.tcl

read_design $corner $::env(TIMING_DB)
set ::block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
read_spef $::env(SPEF)
# drivers without extracted parasitics, leaving out those without a net or whose net has no load (the unused
# register port inputs)
set unannotated {}
foreach name [dict keys [unannotated_drivers]] {
  if {[string first / $name] < 0} {
    set terminal [$::block findBTerm $name]
  } else {
    set pin [sta::find_pin $name]
    set terminal [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
  }
  if {$terminal eq "NULL"} {
    error "final_timing: no driver $name of the parasitics report"
  }
  # the tree builder's dummy loads drive no net
  set db_net [$terminal getNet]
  if {$db_net ne "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} {
    dict set unannotated $name 1
  }
}
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc constraints/flm_func.sdc
} else {
  read_shift_constraints
}
set_propagated_clock [all_clocks]
note "database $::env(TIMING_DB), corner $corner, mode $mode, parasitics $::env(SPEF)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  note "port budgets of [lindex [split $key ,] 0] count from [get_full_name $::clock_arrival::chosen($key)]"
}
result parasitics_${corner}_$mode [expr {[dict size $unannotated] == 0}] \
  "[dict size $unannotated] drivers without extracted parasitics ([lrange [dict keys $unannotated] 0 2])"

# the worst slack first, since a timing query frees the paths of an earlier find_timing_paths
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {![string is double -strict $worst]} {
    error "final_timing: no $check slack"
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set detail [format "worst %.1f ps, %d endpoints below zero" $worst [llength $paths]]
  if {[llength $paths] > 0} {
    set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
    append detail ", from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  result ${check}_${corner}_$mode [expr {$worst >= 0.0}] $detail
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > [file rootname $report_path]_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > [file rootname $report_path]_hold_paths.txt
exit [expr {$failures > 0}]
