==========================================================
Run 19: the supply grid's M5 straps on the M3 track grid
==========================================================

Run 19 lays out the same RTL as runs 15 to 18 with run 18's flow and one
change to the supply grid. It ran in this checkout with a ``build/`` that held
no stage database, from 84bdeef with ``flow/pdn.tcl`` as 600ba42 commits it
(the commit was made 9 s after the start, before placement read the grid), with
``make signoff`` started at 21:27:34 UTC. Synthesis, the scan swap and the
floorplan were those of a start of 84bdeef's flow made 6 minutes before and
stopped during placement; their inputs are the same, so ``make`` kept them by
their content checksums, and the grid was built again from 600ba42's
``flow/pdn.tcl``. Later commits change no input of a stage that the run ran:
ba743ff adds the floorplan check's ``grid_tracks`` item and its fault, and
c9af47f changes the route stage after run 19's had begun.

The cause of run 17 and 18's last marker
========================================

Runs 17 and 18 left an M3 spacing marker between ``net9575`` and VSS at x
188.805 to 188.820 um, y 50.203 to 50.237 um, and run 18's clearing stage put
the rerouted wire back in the same place. Read from ``3_pdn.odb`` of this
checkout, built with run 18's ``flow/pdn.tcl``: the VSS M5 strap there spans x
188.700 to 188.820 um; its via stack down to the M1 and M2 rails at y 50.211 to
50.229 um holds VIA23 (1 x 3 cuts), VIA34 and VIA45, and an M3 patch of shape
DRCFILL at x 188.715 to 188.805 um, centred on the strap (188.760 um). M3 runs
north-south with its tracks at 9 nm + k 36 nm from the die's edge and wires 18
nm wide, with 18 nm minimum spacing. The nearest tracks are at 188.757 and
188.793 um (covered by the patch) and at 188.829 um, whose wire's west edge
(188.820 um) stands 15 nm from the patch: that is the marker's box. So every
VSS crossing of a rail and an M5 strap leaves the track east of its patch 3 nm
short of the spacing over the patch's 34 nm, and every VDD crossing (strap
centre 188.952 um, 15 nm off its track) one track 3 nm from its patch. The
straps' offset (0.300 um from the core's edge, which lies 60 track pitches
from the die's) and the strap pair's step (0.120 + 0.072 um, 5 1/3 tracks) put the VSS
straps 3 nm and the VDD straps 15 nm east of the M3 track grid; each crossing
thus took four M3 tracks instead of three, and where the router found no other
way across a rail it left its wire on the short track. Across the whole grid,
92,162 of the 92,241 supply shapes on M3 (the patches and the vias' M3
enclosures) had a side nearer than 18 nm to a track's wire (down to 2 nm;
``grid_tracks`` of the floorplan check on that grid, built in a scratch
folder).

The mend (600ba42): the M5 straps take an offset of 0.297 um and a spacing of
0.096 um (pair step 0.216 um, six tracks), so that both nets' straps are centred
on M3 tracks and each 90 nm patch covers three tracks and leaves the next ones
at exactly the 18 nm spacing. On this run's grid the floorplan check's new item
``grid_tracks`` reads 92,241 shapes, none nearer than 18 nm (ba743ff; the check
fails on the old grid and on a placed copy with one patch copied 3 nm east of
its place, its new self-test fault ``grid_patch``). The M4 patches of the same stacks cannot be
so placed: the rows' 0.27 um pitch is not a multiple of the M4 tracks' 0.048
um, so their phase to the tracks changes from row to row; no marker of either
run was on M4. The pitch (2.7 um) and widths are unchanged; the straps move by
3 nm (VSS) and 21 nm (VDD).

Stages up to detailed routing
=============================

Since the grid moved, every stage from placement on differs from runs 16 to
18. Placement used 53.8% of the core (floorplan check on ``4_place.odb``, all
items passed). At the tree stage the region offsets from the plan at SS after
padding were -16.3, +7.6, -15.0, -1.6, +12.4, +9.4, +9.5 ps (ingress, bank,
mapper, lanes 0 to 3; run 18: -9.5, +18.1, -14.9, -1.3, +14.5, +7.9, +8.3),
setup +1.09 ps and hold +4.08 ps after the tree. The tree shift session put
five delay buffers at the clk_cfg root and 184 hold cells (hold in ``shift``
+9.01 ps on placement estimates). Global route ended with no overflow (M2
53.9%, M3 42.2%, M4 50.5%, M5 20.1%, M6 44.4%, M7 3.0%), setup +20.61 ps and
hold +4.05 ps on global-route parasitics (run 18: +21.84 and -11.42 ps), and no
pin over the slew limit. The route shift session added two root buffers and 43
hold cells (hold in ``shift`` +9.28 ps on placement estimates).

Detailed routing
================

The route stage's session began at 22:44:49 UTC; the router's first pass
began at about 22:56 on fourteen threads. Markers and time of the passes that
ran (run 18's in brackets):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (min)
   * - 1
     - 54,925 (56,980)
     - 39.2 (24.9)
   * - 2
     - 17,694 (18,641)
     - 55.5 (29.5)

After the first pass, M2 held 29,657 of the 54,925 markers (eolKeepOut 13,830,
shorts 6,779, recheck 4,288, end-of-line 3,368, spacing 1,392), M4 11,813 and
M3 8,689; after the second, M2 8,233, M4 5,368 and M3 2,541 of 17,694 (the
router's per-layer tables, ``runs/19_router_excerpt.txt``). Both passes ran at about 13 times their
elapsed time in cpu time, as run 18's did, and took 1.6 and 1.9 times as long:
this machine is not run 18's, and with these times the router's 17
passes would end about five hours after they began, later than a working
session allows once sign-off is added. The run was stopped at 00:30 UTC, after
the second pass, to give the machine to the trial below; it has no routed
database and no sign-off, and no sign-off class is compared with run 14.

Trial: a larger M2 reserve in the route stage's global route
=============================================================

After the router's first pass 29,657 of the 54,925 markers lay on M2, which
carries the cells' pin access and whose global-route reserve is 0.15
(``flow/layer_reserves.tcl``; M3 0.25, M4 0.10, M5 0.25, M6 0.10, M7 0.25).
The trial (``runs/19_reserve_trial/``, outside ``make`` and CI, with the flow
of ba743ff) ran the route stage's global route on run 19's ``7_grt_shift``
with M2's reserve at 0.35 and all else unchanged (one thread, beside run 19's
router, 1,934 s), then the stage's fill and the router's first two passes on
fourteen threads from 00:30 UTC, alone on the machine. Global route ended
without the error that it raises on overflow and wrote no congestion report.
The router (run 19's figures in brackets; its tables are in
``runs/19_router_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - On M2
     - On M3
     - On M4
     - Time (min)
   * - 1
     - 48,347 (54,925)
     - 21,926 (29,657)
     - 7,544 (8,689)
     - 12,993 (11,813)
     - 41.3 (39.2)
   * - 2
     - 13,639 (17,694)
     - 5,313 (8,233)
     - 2,020 (2,541)
     - 4,879 (5,368)
     - 48.6 (55.5)

The larger reserve moved markers off M2 (a quarter fewer after the first pass,
a third after the second) at the cost of a tenth more on M4 after the first
pass, and left 12% and 23% fewer markers in all; the two passes took 89.9 min
against 94.7. c9af47f sets 0.35 on M2 in the route stage's global route
(``flow/route.tcl``) and leaves the global route stage, whose timing repairs
were judged at 0.15, as it was. Later passes, the time of a whole route and
the markers left at its end were not seen; the change is not yet through a
whole route.

Where the run stands
====================

Run 19 has no routed database and no sign-off; run 15's misses stay the latest
sign-off figures and the pending list keeps its rows. What it adds: the cause
of the marker that runs 17 and 18 left at the VSS via stack, mended in the
grid and held by the floorplan check; the router's first two passes on that
grid (54,925 and 17,694 markers against run 18's 56,980 and 18,641); this
machine's router times, 1.6 to 1.9 times run 18's; and the M2 reserve trial.
Whether the via-stack marker is gone can be seen only at the end of a route.
The stage databases up to ``7_grt_shift`` are kept in the build folder of the
machine that ran the run; ``make signoff`` there resumes at the route stage,
which c9af47f changes.

Wall time by stage
==================

Synthesis, scan swap and floorplan (kept from the start stopped at 21:24)
about 3 min; grid 0.5 min; placement 14.5 min; repair 1.0 min; tree 15.7 min
(beside CI); tree shift session 7.2 min; global route 28.3 min (beside CI); route shift
session 10.5 min; the route stage's global route, fill and the router's
set-up about 12 min; router passes 1 and 2 94.7 min (about 22:56 to 00:30 UTC). The
trial: global route 32 min beside the router; fill, set-up and two passes 96
min (00:30 to 02:07 UTC).
