source flow/setup.tcl
open_stage 5_repair

# global route on the placed design, allowed to overflow, as a congestion estimate
file delete -force [report_file place_congestion.rpt]
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file [report_file place_congestion.rpt] -verbose

# overflowing routing cells per 10.8 um bin, north at the top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin 10.8
set columns [expr {int(ceil([$core dx] / ($bin * $dbu)))}]
set rows [expr {int(ceil([$core dy] / ($bin * $dbu)))}]
set text ""
if {[file exists [report_file place_congestion.rpt]]} {
  set markers [open [report_file place_congestion.rpt]]
  set text [read $markers]
  close $markers
}
set overflow [dict create]
set total 0
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set c [expr {max(0, min($columns - 1, int((($x0 + $x1) / 2 - double([$core xMin]) / $dbu) / $bin)))}]
  set r [expr {max(0, min($rows - 1, int((($y0 + $y1) / 2 - double([$core yMin]) / $dbu) / $bin)))}]
  dict incr overflow "$c,$r"
  incr total
}
set map [open [report_file place_congestion_map.txt] w]
puts $map "overflowing routing cells in each 10.8 um bin, north at the top ($total in all)"
for {set r [expr {$rows - 1}]} {$r >= 0} {incr r -1} {
  set line ""
  for {set c 0} {$c < $columns} {incr c} {
    append line [format " %3d" [expr {[dict exists $overflow "$c,$r"] ? [dict get $overflow "$c,$r"] : 0}]]
  }
  puts $map $line
}
close $map
