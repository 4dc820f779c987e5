source flow/setup.tcl

read_kit_views
read_slow_liberty
read_verilog $::env(BUILD_DIR)/synth.v
link_design flm

set db [ord::get_db]
set block [ord::get_db_block]

# synchroniser instances, as synthesis found them
set file [open $::env(BUILD_DIR)/synchronisers.txt]
set synchronisers [split [string trim [read $file]] "\n"]
close $file

# every flop but the synchronisers
# scan enable and scan input stay open until global placement is done, so that no tie net pulls flops together
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[lsearch -exact $synchronisers [lindex [split $name .] 0]] >= 0} {
    lappend left_out $name
    continue
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain != [llength $left_out]} {
  error "scan swap: [expr {$plain - [llength $left_out]}] flops outside the synchronisers have no scan twin"
}

set report [open [report_file scan_swap.txt] w]
puts $report "scan flops: $swapped"
puts $report "flops left out (synchronisers): [llength $left_out]"
foreach name [lsort $left_out] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $left_out] synchroniser flops left out"

save_stage 1_scan
write_verilog $::env(BUILD_DIR)/scan.v
