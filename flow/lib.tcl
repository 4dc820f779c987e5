proc read_kit_views {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
}

# slow corner in all three threshold flavours
# kit cells are read before the SRAM, so that the session keeps their ps and fF
proc read_slow_liberty {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $libdir/fakeregfile_128x64.lib
}

# slow and fast corners, from the clock tree on, so that hold is repaired where it is worst
proc read_corner_liberty {} {
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $libdir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] 0]
      }
      read_liberty -corner $corner [glob $libdir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    read_liberty -corner $corner $libdir/fakeregfile_128x64.lib
  }
}

# A stage's session. Once the tree is built, the port budgets count from a reference register that the
# constraints choose, when read, as the one nearest the mean clock arrival, from the arrivals timed then:
# parasitics, whose script runs before the constraints are read, are in place at that choice, as they are
# when sign-off reads the same constraints after its own extraction. Without parasitics the choice is made
# on pin loads alone, and can fall on a register tens of ps from the mean once wires are timed.
proc open_stage {name {corners slow} {parasitics {}}} {
  if {$corners eq "slow"} {
    read_slow_liberty
  } else {
    read_corner_liberty
  }
  read_db $::env(BUILD_DIR)/$name.odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
  }
  uplevel #0 $parasitics

  # once the tree is built, the port budgets count from the clock arrival and clocks are propagated
  set ::clock_tree_built [regexp {^([6-9]_|final)} $name]
  read_sdc $::func_sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

proc report_file {name} {
  return $::env(REPORT_DIR)/$name
}

# setup at the slow corner in func, with OCV and uncertainty from the constraints, and the threshold voltage mix
proc report_setup {stage} {
  estimate_parasitics -placement
  report_worst_slack -max > [report_file ${stage}_wns.txt]
  report_tns > [report_file ${stage}_tns.txt]
  report_checks -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > [report_file ${stage}_setup_paths.txt]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > [report_file ${stage}_setup_endpoints.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_electrical.txt]
  set area_file [report_file ${stage}_area.txt]
  tee -quiet -file $area_file {report_design_area}

  array set count {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      incr count($vt)
      incr total
    }
  }
  set mix [open [report_file ${stage}_vt.txt] w]
  foreach vt {L R SL} {
    puts $mix [format "%-4s %7d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $total}]]
  }
  close $mix
}
