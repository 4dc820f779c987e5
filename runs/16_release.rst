===========================================================================
Run 16: port budgets as sign-off reads them, and the shift and region mends
===========================================================================

Run 16 lays out the same RTL as run 15 with the flow mended where run 15's
sign-off found misses that the flow had passed or not seen. It is a clean
clone of commit 039e8b5 with an empty ``build/``, started at 15:40:44 UTC with
``make signoff`` on a new machine. Against the last flow commit, 12cc8cd,
039e8b5 changes documents, run records and a ``.PHONY`` line of the Makefile
only.

An earlier start of the same flow (a clean clone of 349606c at 13:21:54 UTC,
moved to bb20982 during placement and restarted in the tree stage at 12cc8cd,
keeping the stages up to the repair at placement, whose inputs had not
changed) reached detailed routing and was ended there at about 15:25 by a stop of the
machine. The second start repeated its figures exactly up to detailed
routing (tree stage, global route and the route shift session).

The flow changes against run 15
===============================

* Port budgets. The constraints choose the reference register of the port
  budgets (``at_mean_arrival``) when they are read, from the clock arrivals
  timed then. The flow read them before any parasitics, so the choice was
  made on pin loads alone. On run 15's padded tree that picked
  ``u_crc.partial[102]``, 24.3 ps before the mean at SS and 20.5 ps at FF;
  with placement parasitics in place first, the pick is within 0.1 ps of the
  mean at both corners, and the input hold that the tree stage repaired on
  ``tl1_data[220]`` reads -35.7 ps instead of -57.3 ps (run 15 put four HB4
  cells there, the path of its setup miss). Every stage after the tree now
  puts its parasitics in place first: placement estimates after padding at the
  tree stage, global-route estimates at global route, extraction in the repair
  stage on the routed database.
* Shift constraints. In the shift sessions the constraints' hold of
  ``scan_en`` is applied at the scan flops' SE pins while they are read, so
  that the registers behind clock gates take part in the choice of the
  reference register, as in sign-off.
* clk_cfg root delay in shift. Delay buffers at the clk_cfg root raise the
  hold slack of the paths out of the clk_cfg tree (into clk_core registers and
  to the outputs) to the 10 ps margin, each kept only where it raises it; the
  hold repair then mends the paths into the tree with delay cells. After
  global route the buffers are judged on global-route parasitics: on run 15's
  global-route database these read the paths out of the clk_cfg tree at
  -50.3 ps where placement estimates read +13.9 ps, and five buffers took them
  to +16.1 ps (the paths into the tree to -41.0 ps, which the repair mends).
* Regions. After padding, each region's mean arrival at SS, midway between
  early and late as the region check reads it, is raised by BUFx2 pads ahead
  of its regional gate toward at least 5 ps over its plan.
* Slew. Global route repairs slew once more after its timing repairs, and the
  constant nets to 40% under the limit (run 15's scan enable pins at the clock
  gates read 228 to 241 ps at global route and 321 to 361 ps at sign-off).
* Final timing check. ``scripts/final_timing.tcl`` (``make timing-final``, in
  ``make signoff``) times the routed design one corner and mode a session with
  the flow's extraction read before the constraints. The final stage no
  longer writes its own timing reports.

The check on run 15's routed database
=====================================

``scripts/final_timing.tcl`` was run on run 15's ``final.odb`` and
``final.spef`` in six sessions (reports in ``runs/15_timing_check/``). It
picks the same reference registers as sign-off did at each corner and mode,
and fails where sign-off failed:

.. code-block:: text

   FAIL setup_slow_func: worst -4.0 ps, 10 endpoints below zero, from tl1_data[220] to u_ingress1.head_data[220]$_DFF_P_/D
   FAIL hold_fast_func: worst -12.4 ps, 9 endpoints below zero, from u_mapper.second_q[772]$_DFF_P_/QN to u_mapper.head_n_q[772]$_DFF_P_/D
   FAIL hold_typical_shift: worst -15.7 ps, 2 endpoints below zero, from u_regs.timeout[4]$_DFF_P_/QN to u_replay_ctrl.timeout[4]$_SDFF_PP0_/D
   FAIL hold_fast_shift: worst -45.0 ps, 47 endpoints below zero, from u_regs.timeout[4]$_DFF_P_/QN to u_replay_ctrl.timeout[4]$_SDFF_PP0_/D

Sign-off counted the same misses: setup at SS -4.0 ps on 10 endpoints, hold
at FF in func -12.4 ps on 9, in shift at TT -15.7 ps on 1 and the ``cfg_ack``
output hold -4.2 ps on 1, at FF -45.0 ps on 33 and the output hold -17.9 ps on
14. The check counts output hold with hold. Every other session passes, as
sign-off's items do. The flow's own final report had read +0.39 ps for setup
on the same database.

Tree stage
==========

The tree stage built 1,224 local gates and copies, padded the tree with 43
delay buffers in two rounds (as run 15: the tree up to padding is the same),
then padded the regions with six BUFx2 pads. Region offsets from the plan at
SS (mid arrival) before and after::

   before: ingress -8.6, bank -5.2, mapper -14.3, lane0 -38.1, lane1 -4.9, lane2 -11.6, lane3 -11.2
   after:  ingress -9.5, bank +18.1, mapper -14.9, lane0 -1.3, lane1 +14.5, lane2 +7.9, lane3 +8.3

The pads of ingress and mapper were taken out (their latest sinks went more
than 10 ps past the tree's latest), and lane 0's third. Hold repair in func
found 6,363 endpoints and added 1,376 delay cells (run 15: 939); setup -0.06
ps and hold +3.20 ps on placement parasitics. The shift session read the
paths out of the clk_cfg tree at -56.5 ps and added six root buffers (+22.6
ps; the paths into the tree went to -142.1 ps), then 212 hold cells on 139
endpoints (hold in shift +9.86 ps).

The clock target check on ``6_cts`` (placement parasitics), run by hand in
its own output folder:

.. code-block:: text

   FAIL insertion_slow: max 367.6 ps at u_bank.column_rd_addr[54]$_DFF_P_/CLK, min 291.0, mean 336.8 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_slow: 68.8 ps, latest u_bank.column_rd_addr[54]$_DFF_P_/CLK at 339.3, earliest u_replay_ctrl.sent[13]$_SDFF_PP0_/CLK at 270.5 (mid arrival), target at most 80 ps
   PASS region_ingress_slow: built mean 305.5 ps against 315.0 planned, difference -9.5, target within 25 ps
   PASS region_bank_slow: built mean 323.2 ps against 305.0 planned, difference 18.2, target within 25 ps
   PASS region_mapper_slow: built mean 305.1 ps against 320.0 planned, difference -14.9, target within 25 ps
   PASS region_lane0_slow: built mean 334.7 ps against 335.0 planned, difference -0.3, target within 25 ps
   PASS region_lane1_slow: built mean 330.2 ps against 315.0 planned, difference 15.2, target within 25 ps
   PASS region_lane2_slow: built mean 329.3 ps against 320.0 planned, difference 9.3, target within 25 ps
   PASS region_lane3_slow: built mean 323.4 ps against 315.0 planned, difference 8.4, target within 25 ps
   PASS insertion_fast: max 253.9 ps at u_bank.late_data_2[18]$_DFF_P_/CLK, min 189.2, mean 221.9 over 13977 sinks (late arrival), target at most 350 ps
   PASS skew_fast: 56.8 ps, latest u_bank.late_data_2[18]$_DFF_P_/CLK at 233.1, earliest u_replay_ctrl.seq_table[1][29]$_DFF_P_/CLK at 176.4 (mid arrival), target at most 80 ps

Every region is within 25 ps of the plan at SS and FF (FF: -10.1 to +6.9
ps). The bank's pad made one of its channel registers the tree's latest sink,
13.4 ps later than run 15's latest at this stage (354.2 ps): the region rule
allows a region's latest sink 10 ps past the tree's latest before padding
(360.4 ps), and the bank, 5.2 ps under its plan, took a pad of about 23 ps.

Global route
============

No overflow (M2 54.5%, M3 41.9%, M4 50.4%, M5 19.4%, M6 45.1%, M7 3.3%),
wirelength 1,101,749 um. On global-route parasitics, now in place before the
constraints, setup read -122.1 ps and hold -49.7 ps before repair (run 15,
whose constraints were read first: -71.5 and -26.0 ps). The slew repair added
207 buffers on 102 nets, and the constant-net repair, now to 40% under the
limit, 1,263 buffers on 645 nets (run 15: 193 and 154). Setup repair found 538
endpoints and took setup from -63.9 to +21.84 ps (35 cells resized, 32 of them
threshold swaps, 2 buffers removed); the closing threshold swaps found nothing
to do. Hold repair found 457 endpoints and added 225 cells. The last slew
repair, after the timing repairs, found 1 net over the margin and 19 constant
nets over theirs and added 35 buffers. At the end of the stage: setup +21.84
ps, hold -11.42 ps, no pin over the slew limit (run 15: one). The stage took
21.6 min (run 15: 10.8), most of it in the repairs.

The shift session after global route, on global-route parasitics, read the
paths out of the clk_cfg tree at -0.5 ps (the tree stage's six root buffers
in place) and added one more root buffer (+12.7 ps; the paths into the tree
+29.9 ps); the clk_cfg tree's mean arrival is then 492.7 ps against 408.7 ps
for clk_core. Hold repair on placement estimates found 93 endpoints and added
90 cells (hold in shift -4.85 to +9.78 ps).

Timing on the database that detailed routing starts from (probe)
=================================================================

While the router ran, ``runs/16_grt_probe/grt_timing.tcl`` (outside ``make``
and CI) timed ``7_grt_shift.odb``, the database that detailed routing starts
from, on global-route parasitics, in one session for SS in ``func`` and one
for FF in ``shift``, with the constraints read after the parasitics as
sign-off reads them after its extraction. Excerpts are in
``runs/16_grt_probe/``:

.. code-block:: text

   probe slow func: setup -0.56 ps, hold 15.57 ps
   probe fast shift: setup 7582.28 ps, hold -17.85 ps

The input port paths of run 15's setup miss read +68.8 ps at SS (worst from
``tl1_data``, ``tl1_data[121]`` into ``u_ingress1.head_data[121]``, three
HB4 cells on it; the clk_core reference register ``u_shifter.window_q[1577]``).
The ``cfg_ack`` output hold in shift reads +63.0 ps at FF (``u_regs.cfg_ack``
clocked at 240.6 ps against the reference register at 224.0 ps; run 15's
sign-off: -17.9 ps, clocked 63 ps before the reference). Hold in shift at FF
reads -17.9 ps, worst ``u_regs.width[1]`` into ``u_replay_ctrl.width[1]``
(the replay controller's east-edge flops, clocked at 302.2 ps against 239.2
ps for the launch), where the route shift session, on placement estimates,
had read +9.78 ps. These are estimates before detailed routing and
extraction, not sign-off figures; the worst setup path at SS was not
printed.

Detailed routing
================

Detailed routing started on ten threads at 16:36 UTC. Markers after each
pass: 56,250, 18,237, 15,922, 2,796, 1,003, 379, 239, 163, 102, 78, 40, 36,
27, 27, 6, 6, 3, 3, 3, then 1 (a short on M2) from the 20th pass on
(run 15: 57,006, 17,773, 15,783, 2,340, 773, and 0 in its 33rd pass). The
first three passes took 27, 32 and 29 minutes (35.5 GB peak); from the 20th
on, each took 9 s to 6 min, but the 40th, 28 min. When this record was
written, at 21:17 UTC, 42 passes had ended, every one from the 20th on with
that one marker, and the 43rd was running; the session ended before detailed
routing did, which ended the run. The router's limit is 64 passes, and the
route stage fails when a marker is left.

Where the run stands
====================

Run 16 has no routed database and no sign-off: the misses of run 15 stay the
latest sign-off figures, and nothing of run 16 is compared with run 14's
sign-off classes. What it shows before detailed routing: every region within
25 ps of the plan at the tree stage at SS and FF (run 15: lane 0 38.0 ps under
at SS there), insertion at SS 367.6 ps at the tree stage (run 15: 354.2; run
14 routed: 369.6), no slew pin over at the end of global route (run 15: one),
and on global-route parasitics the input port paths of run 15's setup miss at
+68.8 ps and the ``cfg_ack`` output hold in shift at +63.0 ps at FF, with hold
in shift at FF at -17.9 ps on the east-edge replay controller flops.

Wall time by stage
==================

Synthesis 1.8 min; scan swap, floorplan and grid 0.6 min; placement 9.5
min; repair 0.7 min; tree 11.8 min; tree shift session 4.1 min; global route
21.9 min; route shift session 5.0 min (the stages up to the tree ran beside
the CI run of 039e8b5); detailed routing from 16:36 UTC, still
running at 21:17 UTC (4 h 41 min), when the session ended. From start to
then: 5 h 36 min.
