yosys -import

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow-corner libraries
set logic_libs [lsort [glob $libdir/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_LVT_SS_nldm_*.lib.gz]]
set flop_lib $libdir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set gate_lib $libdir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set sram_lib $libdir/fakeregfile_128x64.lib

# kit cells and the SRAM as black boxes
foreach lib [list {*}$logic_libs $flop_lib $gate_lib $sram_lib] {
  read_liberty -lib -overwrite $lib
}

# design
set sources {}
foreach file [lsort [glob rtl/*.sv]] {
  if {[file tail $file] ne "fakeregfile_128x64.sv"} {
    lappend sources $file
  }
}
read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top flm {*}$sources
hierarchy -check -top flm

# synchroniser instances stay out of scan
set synchronisers [open $build/synchronisers.txt w]
foreach cell [split [string trim [tee -q -s result.string select -list flm/t:flm_sync* flm/t:flm_reset_sync*]] "\n"] {
  puts $synchronisers [lindex [split $cell /] 1]
}
close $synchronisers

# generic synthesis per unit
synth -top flm -run :fine
opt -fast -full
memory_map
opt -full
techmap -map flow/sync_reset_enable.v
techmap
opt -fast

# Local clock gates ahead of flop mapping. The replay timer keeps its enable as a D-input mux: its
# enable is the deep ack and nak compare cone, which a gate, clocked ahead of the flops and with a setup
# time of its own, needs about 110 ps sooner than a D input; gating its 16 flops saves little power.
dffunmap -ce-only flm_replay_ctrl*/w:timer %ci1
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# register names survive mapping
splitnets
yosys rename -wire {t:$_*DFF*}

# flops
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4* -dont_use SDF* -dont_use ICG* -dont_use DFFL* -dont_use DFFASR*}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# logic
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -D 1000 -constr $constraints {*}$liberty_args {*}$dont_use
setundef -zero
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# public names for mapped cells, so they keep their unit's prefix when flattened
yosys rename -enumerate -pattern cell_% {c:$*}

# cell count per unit before flattening
set all_libs {}
foreach lib [list {*}$logic_libs $flop_lib $gate_lib $sram_lib] {
  lappend all_libs -liberty $lib
}
tee -q -o $reports/synth_stat_by_module.txt stat -top flm {*}$all_libs

# flat netlist
flatten
opt_clean -purge
splitnets
check -assert -mapped
tee -q -o $reports/synth_check.txt check
set total [tee -q -o $reports/synth_stat.txt -s result.string stat {*}$all_libs]

# cell count per unit, by instance prefix
proc cells_and_area {text} {
  regexp {(\d+)\s+\S+\s+cells} $text -> count
  regexp {Chip area[^:]*:\s+([\d.]+)} $text -> area
  return [list $count $area]
}
set units {}
foreach cell [split [string trim [tee -q -s result.string select -list flm/c:*]] "\n"] {
  set name [lindex [split $cell /] 1]
  if {[string first . $name] > 0} {
    lappend units [lindex [split $name .] 0]
  }
}
set table [open $reports/synth_cells_by_unit.txt w]
puts $table [format "%-24s %8s %10s" unit cells area_um2]
lassign [cells_and_area $total] top_count top_area
foreach unit [lsort -unique $units] {
  lassign [cells_and_area [tee -q -s result.string stat {*}$all_libs "flm/c:$unit.*"]] count area
  puts $table [format "%-24s %8d %10.1f" $unit $count $area]
  set top_count [expr {$top_count - $count}]
  set top_area [expr {$top_area - $area}]
}
puts $table [format "%-24s %8d %10.1f" (top) $top_count $top_area]
lassign [cells_and_area $total] count area
puts $table [format "%-24s %8d %10.1f" total $count $area]
close $table
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
