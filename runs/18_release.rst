===============================================================
Run 18: the marker-clearing stage started again on DRT-1231
===============================================================

Run 18 lays out the same RTL as runs 15 to 17 with run 17's flow, mended where
run 17 stopped. It is a clean clone of commit 6717d37 with an empty
``build/`` on a new machine, started at 04:18:22 UTC with ``make grt``; the clone
was moved to 3d834c7 during its first stages, before any stage that 3d834c7 changes,
and ``make signoff`` took over when ``make grt`` ended at 05:23:04.

The flow change against run 17
==============================

Run 17's marker-clearing stage took out the wires of the seven nets that the
router's four last markers named and ran the router again; its first pass
stopped on DRT-1231 (a pin without access point) at two SE pins of scan enable
branches that the stage had not touched. The router raises that error when
the kept wires of a net reach a pin away from every access point that the
router finds on reading the routed database. 3d834c7 changes three things:

* ``flow/route_clean.sh`` runs the stage (``flow/route_clean.tcl``). When a try
  fails and its log names pins in DRT-1231 messages, it adds them to a pin list
  and starts the stage again from ``8_route_drt``; the stage then also takes out
  the wires of the nets of the listed pins in its first round. Any other
  failure, a try that stops only at pins already listed, and a fifth try fail.
  ``flow/route_clean.tcl`` stops on a listed name that the database does not
  hold.
* Detailed routing and the clearing stage run on fourteen threads in place of
  ten (run 17's first four passes took 2 h 11 min; in run 18 the first pass's
  cpu time was 13 times its elapsed time).
* ``tests/route_clean/run.sh`` runs the driver with a stand-in for OpenROAD
  (five cases: a pass; a stop at a new pin each try, then a pass; a stop at a
  listed pin; another error; five stops) and runs in CI. Before its stand-in
  could be run, all four cases that expect a pin list or a pass failed, as
  they must. The Tcl side's pin list was run once on ``3_pdn.odb`` of this
  run: a known pin gave its net; an unknown instance, an unknown pin, a line
  without ``/`` and a missing list each stopped it with its message. During the
  run, the two pin names of its first try, as the router's log gives them
  (brackets escaped), gave ``net14021`` and ``net14169`` on ``4_place.odb``.

Stages up to detailed routing
=============================

Every stage up to detailed routing repeated runs 16 and 17 (records
``runs/16_release.rst`` and ``runs/17_release.rst``): tree-stage region
offsets from the plan at SS -9.5, +18.1, -14.9, -1.3, +14.5, +7.9, +8.3 ps
(ingress, bank, mapper, lanes 0 to 3), setup -0.06 ps and hold +3.20 ps after
the tree; the tree shift session's six root buffers and 212 hold cells (hold
in shift +9.86 ps); global route setup +21.84 ps and hold -11.42 ps; the route
shift session's one root buffer and 90 hold cells.

Detailed routing
================

Detailed routing started on fourteen threads at about 05:37 UTC. Markers and
time of each pass (run 17's markers, on ten threads, in brackets):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (min)
   * - 1
     - 56,980 (56,980)
     - 24.9
   * - 2
     - 18,641 (18,641)
     - 29.5
   * - 3
     - 16,060 (16,060)
     - 24.3
   * - 4
     - 2,754 (2,754)
     - 16.1
   * - 5
     - 1,028 (1,028)
     - 7.2
   * - 6
     - 447 (447)
     - 4.3
   * - 7
     - 280 (280)
     - 3.9
   * - 8
     - 241 (241)
     - 3.9
   * - 9
     - 210 (210)
     - 5.4
   * - 10
     - 208 (208)
     - 7.1
   * - 11
     - 175 (175)
     - 9.8
   * - 12
     - 125 (125)
     - 11.6
   * - 13
     - 66 (66)
     - 11.2
   * - 14
     - 46 (46)
     - 14.0
   * - 15
     - 45 (45)
     - 9.1
   * - 16
     - 26 (26)
     - 7.0
   * - 17
     - 4 (4)
     - 4.7

The 17 passes took 3 h 14 min (run 17: 4 h 02 min on ten threads; 37.3 GB
peak, against 35.4); the stage saved ``8_route_drt`` at 08:49:54 UTC; the route stage's session took
12,030 s with the global route, fill and the router's set-up. Every pass left
as many markers as run 17's, so the router repeats at ten and fourteen
threads, and run 16's different first pass (56,250) has another cause, not
found. The first four passes took 94.9 min against 130.6, the 10th to 17th
nearly as long as run 17's, being bound by a few windows. The four markers left
are run 17's, in the same spot (the report equals ``runs/17_route_drc.rpt``
line for line, apart from that copy's first line, a comment).

Marker clearing
===============

The clearing stage (``flow/route_clean.sh``, fourteen threads) started at
about 08:53 UTC. Its first try read the four markers, took out the seven
nets' wires that run 17's stage took out, and stopped at the start of the
router's first pass (08:58) on DRT-1231 at run 17's two pins,
``u_ingress0.head_data[143]/SE`` and ``u_shifter.window_q[518]/SE``; the
driver listed both. The second try, from ``8_route_drt`` again, took out nine
nets' wires (the seven and ``net14021`` and ``net14169``, the nets of the two
pins) and got past that point without DRT-1231. Markers after each pass of its
first round (``runs/18_clean_excerpt.txt``, a grep of both tries' logs): 607,
411, 418, 5, 3, 3, 2, 2, 1, 1, 1, 1, 1, 1. The first two passes visit every
window (16.1 and 16.3 min), the later ones fewer (seconds to 4.2 min); the round's router took 56 min 44 s (about 09:01 to
09:58). The marker left is the fourth of run 17's: an M3 spacing marker between ``net9575`` and
VSS at x 188.805 to 188.820 um, y 50.203 to 50.237 um, in the same place
after ``net9575`` was routed again. The second round took out the wires of 63
nets (that net and the nets of every instance within 1 um of the marker) at
09:59 and was in its router when the session was landed (about 10:15 UTC), which
ended it. No routed database was saved.

What the VSS shape there is was read afterwards from ``8_route_drt.odb`` (a
one-thread OpenROAD session beside the stage, listing the special wires of VSS
and the instances within 0.5 um of the marker): the supply grid's via stack
from the M1 and M2 rails at y 50.211 to 50.229 um up to an M5 stripe at x
188.700 to 188.820 um, with an M3 patch of shape DRCFILL at x 188.715 to
188.805, y 50.203 to 50.237 um. The marker is the gap from that patch's east
edge to ``net9575``'s M3 wire (x 188.805 to 188.820). ``net9575`` drives 19
A1 pins of shifter OA22 cells (run 17's record calls it a scan enable
branch, which this read does not bear out) (three within 2 um: ``u_shifter.cell_6460``,
``cell_6153`` and ``cell_6701``); the cells under the stack are
``u_shifter.cell_5058`` and ``cell_5059`` (OA22x2) and ``load_slew21765``.
Why the router keeps the wire there, next to a patch that every other stripe
crossing has too, was not read.

Where the run stands
====================

Run 18 has no routed database and no sign-off. The misses of run 15 stay the
latest sign-off figures, and nothing of run 18 is compared with run 14's
sign-off classes. What it adds: with fourteen threads the router's 17 passes
took 3 h 14 min, with the same markers as run 17 after each pass; the stage
started again on DRT-1231 gets past run 17's stop, and rerouting the nets at
the markers cleared three of the four in one round of 57 min, while the fourth
(M3 spacing to VSS) came back in the same place. ``8_route_drt`` and its
report are kept in the build folder of the machine that ran the run.

Wall time by stage
==================

Synthesis 1.2 min; scan swap, floorplan and grid 0.7 min; placement 13.7 min
(beside CI); repair 0.7 min; tree 14.2 min (beside CI); tree shift session 5.4
min; global route 27.3 min; route shift session 4.9 min; the route stage 3 h
22 min (global route, fill and the router's set-up about 8 min, 17 router
passes 3 h 14 min, to 08:49:54); the clearing stage's first try about 5 min
(to 08:58:26), its second try from 08:58:26 to the end of the session (round 1
about 61 min with the database read; round 2 from 09:59). From the start
(04:18:22 UTC) to the end of the router's 17th pass 4 h 31 min.
