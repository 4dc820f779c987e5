=================================================
Run 15: the replay and snapshot repairs laid out
=================================================

Run 15 lays out the RTL with the replay read hold that ends when the mapper is
idle and the counter snapshot that is never loaded during a core reset (commit
cb1a508), with the route stage that fails on router markers (commit e031882).
It is a clean clone of e031882 with an empty ``build/``, started at 06:58 UTC
with ``make signoff``. At 08:20 UTC, during detailed routing, the clone was
moved forward to commit a55e93b, which adds the bench cases, the pipeline
model, documents and an assertion in ``flm_counters``; no flow script
changed. The assertion made the sign-off step's sub-make run synthesis again,
whose netlist was byte-identical to the first (``cmp``), so no later stage ran
again, and the result is that of one ``make signoff`` of a55e93b from a clean
checkout. The flow is run 14's apart from the route stage.

Tree stage
==========

The tree stage built 1,224 local gates and copies from 62 synthesised local
gates, padded the tree with 43 delay buffers in two rounds (one branch lost
its pad for rising over the unpadded latest sink, 360.4 ps) and repaired hold
with 939 delay cells (run 14: 80 pads, 829 cells). On placement parasitics
setup was +2.34 ps and hold +7.44 ps; the shift session put one delay buffer
at the clk_cfg root and 51 hold cells (hold in shift +9.92 ps).

The clock target check on ``6_cts`` (placement parasitics), run by hand:

.. code-block:: text

   FAIL insertion_slow: max 354.2 ps at u_mapper.second_q[219]$_DFF_P_/CLK, min 292.0, mean 329.5 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_slow: 54.8 ps, latest u_mapper.second_q[219]$_DFF_P_/CLK at 326.1, earliest u_replay_ctrl.sent[13]$_SDFF_PP0_/CLK at 271.3 (mid arrival), target at most 80 ps
   FAIL region_lane0_slow: built mean 297.0 ps against 335.0 planned, difference -38.0, target within 25 ps
   PASS insertion_fast: max 249.9 ps at u_crc.crc_value[17]$_DFF_P_/CLK, min 189.1, mean 218.1 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_fast: 55.5 ps, latest u_crc.crc_value[17]$_DFF_P_/CLK at 231.1, earliest u_bank.wr_data_q[379]$_DFF_P_/CLK at 175.6 (mid arrival), target at most 80 ps

Every other region was within 15 ps of the plan at SS and FF.

Global route
============

No overflow (M2 54.5%, M3 41.9%, M4 50.4%, M5 19.4%, M6 45.0%, M7 3.3%),
wirelength 1,100,086 um. Before repair setup was -71.5 ps and hold -26.0 ps.
The slew repair added 193 buffers on 94 nets and the constant-net repair 154
on 78; setup repair resized 50 cells (43 threshold swaps); hold repair found
741 endpoints, added 4 cells and stopped with RSZ-0064 at -5.16 ps
(``u_shifter.turn_q[32]/SI``). The closing threshold swaps took setup from
+8.25 to +20.17 ps. One pin stayed over the slew limit (``place7010/A``,
330.0 ps). The shift session at global route added no delay buffer at the
clk_cfg root (clk_cfg tree 356.1 ps, clk_core tree 380.4 ps, under its 30 ps
threshold) and 12 hold cells.

Detailed routing
================

Detailed routing ran on ten threads from 07:29 to 11:18 UTC (router: 3 h 42
min 36 s elapsed, 35.9 GB peak) and cleared every marker in its 33rd pass.
Markers after each pass: 57,006, 17,773, 15,783, 2,340, 773, 385, 232, 150,
96, 96, 60, 46, 43, 42, 41, 40, 39, 77, 61, 47, 46, 46, 6, 6, 3, 3, 3, 1, 1,
1, 1, 1, 0. After the 24th pass six markers were left: the route stage before
e031882 stopped the router there and passed the database on. The stage's new
check printed ``router markers left: 0 in the report, 0 in the database``.
Wire 961,937 um, 1,123,376 vias; no antenna violation.

Repair stage on the routed database
===================================

On the stage's extraction before the repair: setup -92.5 ps (tns -5,384 ps),
hold -24.3 ps (tns -384 ps), 59 slew pins. The stage made 66 setup swaps, 77
launch flops RVT, slowed 222, 7 and 0 cells in three hold rounds, and made all
26 drivers of nets over the slew limit faster: 398 swaps, none added, moved or
removed. The final stage's own extraction: setup +0.39 ps, hold -12.43 ps (tns
-52.5 ps).

Routed clock tree
=================

``make clock-targets-final`` (extracted parasitics):

.. code-block:: text

   FAIL insertion_slow: max 366.0 ps at u_replay_ctrl.timeout[2]$_SDFF_PP0_/CLK, min 286.2, mean 324.7 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_slow: 72.6 ps, latest u_replay_ctrl.timeout[2]$_SDFF_PP0_/CLK at 337.6, earliest u_bank.wr_first_q$_DFF_P_/CLK at 265.0 (mid arrival), target at most 80 ps
   FAIL region_lane0_slow: built mean 283.4 ps against 335.0 planned, difference -51.6, target within 25 ps
   FAIL region_lane1_slow: built mean 288.8 ps against 315.0 planned, difference -26.2, target within 25 ps
   PASS insertion_typical: max 297.5 ps at u_replay_ctrl.timeout[2]$_SDFF_PP0_/CLK, min 220.5, mean 253.4 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_typical: 69.4 ps, latest u_replay_ctrl.timeout[2]$_SDFF_PP0_/CLK at 275.0, earliest u_replay_ctrl.rx_seq_q[3]$_DFF_P_/CLK at 205.6 (mid arrival), target at most 80 ps
   PASS insertion_fast: max 263.1 ps at u_replay_ctrl.timeout[2]$_SDFF_PP0_/CLK, min 185.6, mean 216.6 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_fast: 71.0 ps, latest u_replay_ctrl.timeout[2]$_SDFF_PP0_/CLK at 243.2, earliest u_shifter.window_q[578]$_DFF_P_/CLK at 172.1 (mid arrival), target at most 80 ps
   FAIL region_lane0_fast: built mean 188.4 ps against 220.0 planned, difference -31.6, target within 25 ps

Skew is met at every corner (run 14: 88.3, 80.8 and 78.9 ps). The latest
sinks are ``u_replay_ctrl.timeout`` and ``width``, placed with their local gate
``u_replay_ctrl.cell_3036`` at the east edge (x 381 to 383 um, read from the
final database), at the end of the ungated gates' branch from the centre: at
FF in shift the gate's output arrives 108 ps after its branch buffer. The
region means moved by -21.9 to +2.9 ps from the tree stage (lane 1 the most);
lane 0 was already 38.0 ps under its plan there, since padding balances every
sink and the plan sets lane 0 20 ps after the other lanes. Gated share 96.5%,
SLVT 2.2%, every clock gate enable met at every corner (worst +14.8 ps at SS).

Sign-off
========

``signoff run`` of the whole design (``make signoff``): **SIGNOFF FAIL**, 25
checks passed; slack failed and electrical open:

.. code-block:: text

   fail setup/func/SS: -0.004037 ns (at least 0), tl1_data[220] to u_ingress1.head_data[220]$_DFF_P_/D; 10 of 30522 endpoints miss, by 0.01518 ns in all
   fail output_hold/shift/TT: -0.004233 ns (at least 0), u_regs.cfg_ack$_DFF_P_/QN to cfg_ack; 1 of 1015 endpoints miss, by 0.004233 ns in all
   fail output_hold/shift/FF: -0.017907 ns (at least 0), u_regs.cfg_ack$_DFF_P_/QN to cfg_ack; 14 of 1015 endpoints miss, by 0.05834 ns in all
   fail hold/func/FF: -0.012432 ns (at least 0), u_mapper.second_q[772]$_DFF_P_/QN to u_mapper.head_n_q[772]$_DFF_P_/D; 9 of 30515 endpoints miss, by 0.05248 ns in all [open]
   fail hold/shift/TT: -0.015724 ns (at least 0), u_regs.timeout[4]$_DFF_P_/QN to u_replay_ctrl.timeout[4]$_SDFF_PP0_/D; 1 of 30522 endpoints miss, by 0.01572 ns in all [open]
   fail hold/shift/FF: -0.044973 ns (at least 0), u_regs.timeout[4]$_DFF_P_/QN to u_replay_ctrl.timeout[4]$_SDFF_PP0_/D; 33 of 30522 endpoints miss, by 0.2783 ns in all [open]
   fail slew/func/SS: 51 pins over; worst place9365/A 0.3685 ns (at most 0.32), u_mapper_gate.u_icg_flops160/SE 0.3609 ns (at most 0.32) [open]
   SIGNOFF FAIL flm (not signed off): 25 passed; failed: slack; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The setup miss is an input port path: the input budget counts from the
clk_core reference register (a mapper flop, 324.6 ps at SS) while the capture
flop's ingress branch arrives at 283.9 ps, and four HB4 hold cells (about 110
ps each) stand on the path for the input hold budget. The flow's own final
report, on its own extraction, reads +0.39 ps, so the repair stage did not see
it. The ``cfg_ack`` output hold and the hold misses in shift come from the
clk_cfg tree running ahead of the clk_core tree in shift (``u_regs.cfg_ack``
clocked at 139 ps at FF against the reference register at 202 ps;
``u_regs.timeout[4]`` at 158 ps against ``u_replay_ctrl.timeout[4]`` at 284
ps). Neither setup nor the output hold had a pending row; both have one now.
With the pending list of commit 74bd8fb, ``signoff run signoff/flm.toml
--only slack,electrical`` on the same build (its own output folder) gives::

   SIGNOFF PARTIAL flm (not signed off): 0 passed; open: slack, electrical; ...

so with the other 25 checks of the whole run the verdict would be SIGNOFF
OPEN.

Other sign-off figures: IR drop 1.30% on VDD and 1.20% on VSS, clock pin slew
at TT 50.1 ps, port registers within 33.2 ps of their mean at SS, routing, drc
(0 judged markers on 63 of 312 windows) and lvs pass, 191.2 mW, 55,790 cells
by the size check (60,728 synthesised). Bench 17 of 17, coverage and mutants
pass with the new bench cases. The project checks: all 16 chains shift through
the routed netlist, SRAM input hold at FF +6.4 ps, the four-state run passes,
the trunk comparison fails on the same regions as the clock targets and
compares all 12 stages with the stage budget, and the hand-off views are within
tolerance at SS, TT and FF (largest difference 40.4 ps at SS).

Insertion repair on the routed database (trial)
===============================================

A scripted trial, outside ``make`` and not part of the signed result, added
delay cells on a copy of run 15's ``9_eco`` database: the stage's extraction
read back, fillers removed, a global route and ``global_route
-start_incremental``, every placed cell locked, ``repair_timing -hold
-hold_margin 3 -max_buffer_percent 2`` in ``func``, ``detailed_placement``,
the wires of the 28 nets on the new cells destroyed, ``global_route
-end_incremental``, fill and ``detailed_route``. The repair found 10 endpoints
and added 14 hold cells, which took the flow's estimate of hold from -12.43 to
+3.03 ps. The router stopped after 18 minutes on DRT-1231 (no access point) at
two SE pins it had not been given, ``u_shifter.window_q[518]`` and ``[796]``.
Run again from the placed copy with those two nets' wires destroyed as well,
it stopped 13 minutes into its first pass on DRT-1231 at a third,
``u_mapper.head_n_q[102]/SE``. Whether these pins lie beside the new cells was
not checked. The trial was not run again, since each start costs about 20
minutes, and it covered ``func`` only, not the misses in ``shift``. Its two
scripts are kept in ``runs/15_insertion_trial/`` (``insert.tcl``, then
``route_again.tcl``), run from the project root with BUILD_DIR holding copies
of ``9_eco.odb`` and ``eco_routed.spef``, REPORT_DIR and HOLD_MARGIN=3 set;
neither is part of ``make`` or CI.

Against run 14
==============

.. list-table::
   :header-rows: 1

   * - Sign-off class
     - Run 14
     - Run 15
   * - setup at SS
     - +0.28 ps
     - -4.0 ps (10 endpoints, an input port path)
   * - hold at FF (func, shift)
     - -35.8, -35.8 ps
     - -12.4, -45.0 ps
   * - hold at TT (func, shift)
     - -17.4, -17.4 ps
     - met, -15.7 ps
   * - output hold in shift (TT, FF)
     - met
     - -4.2, -17.9 ps (``cfg_ack``)
   * - slew pins at SS, TT, FF (worst)
     - 32, 3, 14 (432.8 ps)
     - 51, 19, 26 (368.5 ps)
   * - insertion at SS (routed)
     - 369.6 ps
     - 366.0 ps
   * - skew at SS, TT, FF (routed)
     - 88.3, 80.8, 78.9 ps
     - 72.6, 69.4, 71.0 ps
   * - router passes, time
     - 20, 3 h 00 min
     - 33, 3 h 43 min

Skew now meets its target at every corner and hold in func improved; the new
misses are on paths between the clk_cfg and clk_core trees in shift and on an
input port path. In shift the clk_cfg tree stayed 24.3 ps ahead of the
clk_core tree, under the shift session's 30 ps threshold for a root delay
buffer, and the configuration flops of the replay controller that capture
from ``u_regs`` sit at the east edge, the latest sinks of the tree. Why
placement put them there was not analysed.

Wall time by stage
==================

Synthesis 1.4 min; scan swap, floorplan and grid 0.4 min; placement 8.4 min;
repair 0.5 min; tree 6.8 min; tree shift session 1.6 min; global route 10.8
min; route shift session 1.2 min; detailed routing 3 h 49 min (the stage,
with fill and checks; router 3 h 42 min 36 s); repair stage on the routed
database 4.5 min (choice 134 s, swaps 61 s); final and GDS 2.4 min;
the whole signoff run beside the project checks 24.7 min (signoff run
1,369 s). From start to the end of ``make signoff``: 06:58 to 11:50 UTC, 4 h
52 min.
