==============================================
Run 14: clean run to sign-off
==============================================

Run 14 is a clean clone of commit ff24cf7
with an empty ``build/``, started at 18:57 UTC with ``make grt``; at 20:01
UTC the clone was moved to commit 693dfd3, which changes only the global
route stage, and ``make signoff`` was started there and left to run without
a change.
Since each stage reruns when its inputs' content changes, the global route
stage ran again under 693dfd3 and everything after it ran once; the result
is that of one ``make signoff`` of 693dfd3 from a clean checkout, up to the
repair stage on the routed database, which was fixed and rerun twice (below);
from there on it is the flow of commit 9861d98. The RTL is
the frozen RTL of commit 495e67f. The flow is run 11's with these changes:

* the ungated stage buffers of the tree are held at their planned rows
  (commit b8f5174);
* global route repairs slew with a 20% margin under the limit, and then the
  nets held constant by case analysis with the case lifted (commit
  10e2215);
* the repair stage on the routed database swaps threshold flavours cell by
  cell for hold at FF (paths under 3 ps) and for slew, besides the setup
  swaps and the launch flops' flavour (commit cecb564);
* padding never raises the tree's latest sink (commit ff24cf7, run 13's
  record);
* global route ends with threshold swaps for setup (commit 693dfd3, below).

Tree stage
==========

The tree stage built 1,174 local gates and copies from 62 synthesised local
gates, padded the tree with 80 delay buffers in four rounds (one round's
buffers came off one branch that they made later than the latest sink
before padding, 360.4 ps) and repaired hold with 829 delay cells. On
placement parasitics setup was +0.15 ps and hold +8.55 ps. The shift session
put one delay buffer at the clk_cfg root (mean arrival in shift: clk_cfg
359.5 ps, clk_core 365.7 ps) and 162 hold cells, which mended hold in shift
from -55.07 to +7.91 ps.

The clock target check on the stage's database (``6_cts``, placement
parasitics), run by hand:

.. code-block:: text

   FAIL insertion_slow: max 358.8 ps at u_shifter.window_q[1348]$_DFF_P_/CLK, min 278.2, mean 325.6 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_slow: 73.1 ps, latest u_mapper.second_q[555]$_DFF_P_/CLK at 330.4, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 257.4 (mid arrival), target at most 80 ps
   PASS insertion_fast: max 247.4 ps at u_crc.partial[49]$_DFF_P_/CLK, min 184.1, mean 215.5 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_fast: 57.6 ps, latest u_crc.partial[49]$_DFF_P_/CLK at 228.6, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 171.0 (mid arrival), target at most 80 ps

The latest sink still lies behind a padding buffer (``clk_pad14738``,
46.3 ps at 82.1 ps input slew), now under the latest sink before padding
(360.4 ps), which bounds the insertion from here. Its path at SS: port buffer,
clock mux and root buffer 72.4 ps, the mapper's regional gate 31.0 ps, three
tree levels to 221.2 ps, the pad, the leaf level to 316.0 ps, and the local
gate copy with its flops 42.8 ps. Below 350 ps needs a faster tree than the
unpadded one, not other padding.

Global route
============

No overflow (M2 53.9%, M3 42.4%, M4 49.9%, M5 19.6%, M6 44.6%, M7 3.4%),
wirelength 1,098,746 um. Before repair setup was -138.2 ps and hold
-14.5 ps (run 12 on the tree with the padding overshoot: -72.6 and -18.5).
The slew repair added 238 buffers on 124 nets and the constant-net repair
159 buffers on 80 nets; setup repair with the 20 ps margin removed 14
buffers, resized 51 cells (46 threshold swaps) and cloned one, reaching
+20.4 ps; hold repair added 188 buffers for 744 endpoints.

After the hold buffers, their legalisation and incremental global routing,
setup stood at -17.5 ps on two endpoints (tns -19.0 ps), both from the
shifter's ``u_shifter.read_second_q[0]``, whose path runs through RVT
buffers and a 238.8 ps stage into ``u_distributor.cell_336`` at the end of a
long wire. Run 14's first ``make grt`` under ff24cf7 ended there. Commit
693dfd3 ends the stage with threshold swaps for setup with the same 20 ps
margin, which move no cell: 10 endpoints under the margin, setup back to
+20.4 ps, hold unchanged at +3.71 ps. Five pins stayed over the slew limit
(worst ``u_distributor.cell_118/A1``, 446.0 ps, on that wire). The shift
session at global route found hold at -4.28 ps in shift and added 15 hold
cells.

Detailed routing
================

Detailed routing ran on ten threads from 20:16 to 23:24 UTC (the router's
own figure: 3 h 00 min 32 s elapsed, 35.6 GB peak) and cleared every marker
in its twentieth pass. Markers after each pass: 56,434, 19,035, 15,344,
2,304, 595, 200, 137, 78, 77, 77, 59, 28, 23, 20, 20, 20, 2, 2, 2, 0 (run
11: 55,792, 17,757, 14,647, 2,219, 487, 66, 45, 44, 44, 0). From the seventh
pass on the router worked on a few windows (pass 9: 24 shorts, 21
end-of-line keep-outs and 6 spacing markers on M2, 7 spacing markers and 6
shorts on M3), about 13 minutes a pass until the guide and stubborn-tile
passes. Wire 958,242 um, 1,120,754 vias; no antenna violation.

Repair stage on the routed database
===================================

On the stage's own extraction before the repair: setup -131.1 ps (tns
-18,500 ps) and hold -45.4 ps (tns -2,034 ps) (run 11: -138.2 and -12.1 ps).
The setup swaps (118 cells to faster flavours) reached +0.28 ps, and 191
launch flops of failing hold paths took the RVT flavour with no swap undone
for setup. The stage then stopped twice in its first hold round, each time
on a case that run 11's database had not met:

* an abort in ``sta::Path::prevArc`` while reading a path's points: a query
  of a pin's clocks can free the paths found before it. Commit 64aae95 lists
  every path's pins before querying any;
* ``invalid command name "NULL"``: a top-level port on a path under the
  stage's 3 ps hold target has no cell to swap, and its instance has no
  database cell. Commit 9861d98 skips ports; a copy of the stage with a
  check for empty pins, run beside it on the same database, found none and
  made the same 574 swaps.

Each fix was pulled into the clone and ``make signoff`` started again, which
reran the repair stage only, from the same routed database. The third start
ran to its end (commit 9861d98): 118 setup swaps to +0.28 ps, 191 launch
flops to RVT, three hold rounds that slowed 236, 4 and 0 cells (149 cells
were left on paths under 3 ps with no slower flavour), 25 of 27 drivers of
nets over the slew limit made faster, 574 swaps in all, none added, moved
or removed. The final stage's own extraction: setup +0.28 ps, hold -35.8 ps
(tns -988 ps), worst ``u_bank.rd_data[766]`` to ``u_mapper.second_q[766]``,
launch clock 156.0 ps and capture clock 266.6 ps at FF.

Routed clock tree
=================

``make clock-targets-final`` (extracted parasitics):

.. code-block:: text

   FAIL insertion_slow: max 369.6 ps at u_mapper.second_q[243]$_DFF_P_/CLK, min 270.7, mean 319.9 over 13977 sinks (late arrival), target at most 350 ps
   FAIL skew_slow: 88.3 ps, latest u_mapper.second_q[243]$_DFF_P_/CLK at 338.5, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 250.2 (mid arrival), target at most 80 ps
   FAIL region_lane0_slow: built mean 309.3 ps against 335.0 planned, difference -25.7, target within 25 ps
   FAIL region_lane3_slow: built mean 285.5 ps against 315.0 planned, difference -29.5, target within 25 ps
   PASS insertion_typical: max 300.2 ps at u_mapper.second_q[243]$_DFF_P_/CLK, min 209.5, mean 249.3 over 13977 sinks (late arrival), target at most 350 ps
   FAIL skew_typical: 80.8 ps, latest u_mapper.second_q[243]$_DFF_P_/CLK at 275.0, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 194.2 (mid arrival), target at most 80 ps
   PASS insertion_fast: max 267.1 ps at u_mapper.second_q[243]$_DFF_P_/CLK, min 178.3, mean 213.1 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_fast: 78.9 ps, latest u_mapper.second_q[243]$_DFF_P_/CLK at 244.4, earliest u_bank.column_rd_addr[18]$_DFF_P_/CLK at 165.4 (mid arrival), target at most 80 ps

The other regions are within 25 ps at SS (ingress -20.2, bank -24.8, mapper
-20.8, lane 1 -20.3, lane 2 -23.3) and all at FF; 96.5% of clk_core flops are
gated, SLVT 2.1%, and every clock gate enable is met at every corner (worst
+2.3 ps at SS). Against the tree stage, the routed tree's latest sink rose
from 358.8 to 369.6 ps and its earliest fell from 257.4 to 250.2 ps (mid
arrival), while the region means fell by 3.4 to 18.7 ps (``6_cts`` against
the routed database, lane 3 the most): the placement
estimate with which the padding is judged does not hold after routing, and
the skew's drift from tree stage to routed design (+15.2 ps) is larger than
run 11's (+2.7 ps). Why the drift grew was not analysed.

Sign-off
========

``signoff run`` of the whole design (``make signoff``): **SIGNOFF FAIL**, 25
checks passed; slack failed and electrical open:

.. code-block:: text

   fail hold/func/TT: -0.017366 ns (at least 0), u_mapper.head_n_q[235]$_DFF_P_/QN to u_mapper.second_q[739]$_DFF_P_/SI; 13 of 30465 endpoints miss, by 0.0846 ns in all
   fail hold/shift/TT: -0.017366 ns (at least 0), u_mapper.head_n_q[235]$_DFF_P_/QN to u_mapper.second_q[739]$_DFF_P_/SI; 18 of 30472 endpoints miss, by 0.1132 ns in all
   fail hold/func/FF: -0.035837 ns (at least 0), u_bank.rd_data[766]$_DFF_P_/QN to u_mapper.second_q[766]$_DFF_P_/D; 57 of 30465 endpoints miss, by 0.9876 ns in all [open]
   fail hold/shift/FF: -0.035838 ns (at least 0), u_bank.rd_data[766]$_DFF_P_/QN to u_mapper.second_q[766]$_DFF_P_/D; 71 of 30472 endpoints miss, by 1.192 ns in all [open]
   fail slew/func/SS: 32 pins over; worst u_shifter.cell_8950/B 0.4328 ns (at most 0.32), place6337/A 0.4111 ns (at most 0.32) [open]
   SIGNOFF FAIL flm (not signed off): 25 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With pending rows for hold at TT and the other rows rewritten from run 14,
``signoff run signoff/flm.toml --only slack,electrical`` on the same build
(its own output folder) gives::

   SIGNOFF PARTIAL flm (not signed off): 0 passed; open: slack, electrical; ...

so with the other 25 checks of the whole run the verdict would be SIGNOFF
OPEN. Slew at TT and FF and in shift: 3 and 14 pins. Setup is met at every corner
(+0.28 ps at SS). The hold misses at TT had no pending row; run 11 met hold
at TT. Other sign-off figures: IR drop 1.30% on VDD and 1.20% on VSS,
clock pin slew at TT 54.9 ps, port registers within 38.8 ps of their mean at
SS, routing, drc and lvs pass, 190.7 mW, 55,759 cells by the size check.
The project checks: all 16 chains shift through the routed netlist, SRAM
input hold at FF +3.2 ps, the four-state run passes, and the hand-off views
are within tolerance at SS, TT and FF (largest difference 35.7 ps at SS).

Against run 11
==============

.. list-table::
   :header-rows: 1

   * - Sign-off class
     - Run 11
     - Run 14
   * - setup at SS
     - +0.06 ps
     - +0.28 ps
   * - hold at FF (func, shift)
     - -0.8, -3.2 ps
     - -35.8, -35.8 ps
   * - hold at TT
     - met
     - -17.4 ps
   * - slew pins at SS, TT, FF
     - 352, 62, 58
     - 32, 3, 14
   * - insertion at SS (routed)
     - 389.6 ps
     - 369.6 ps
   * - skew at SS, TT, FF (routed)
     - 87.6, 71.0, 61.3 ps
     - 88.3, 80.8, 78.9 ps
   * - router passes, time
     - 10, 2 h 35 min
     - 20, 3 h 00 min

Slew and insertion improved; hold and skew at TT and FF are worse, on the
routed tree's drift from its tree-stage estimate.
