=========================================
Run 17: the mended flow, route stage in two
=========================================

Run 17 lays out the same RTL as runs 15 and 16 with run 16's flow and a route
stage in two parts. It is a clean clone of commit c0da34a with an empty
``build/`` on a new machine, started at 21:50:36 UTC with ``make grt``; the
clone was moved to cce9e3b during placement, before any stage that cce9e3b
changes, and ``make signoff`` took over when ``make grt`` ended at 22:43:51.

The flow change against run 16
==============================

Run 16's router reached one marker (a short on M2) in its 20th pass and kept
it through the 42nd, when the session ended; the route stage fails on any
marker, so run 16 had no routed database. The router's schedule rips up every
net again in its 18th, 26th, 34th, 42nd, 50th and 58th passes, and its other
passes repair only around markers. cce9e3b splits
the route stage:

* ``flow/route.tcl`` routes up to the router's 17th pass
  (``-droute_end_iter 16``) and saves ``8_route_drt`` with its marker report.
* ``flow/route_clean.tcl`` reads that report, takes out the wires of the nets
  that the markers name (and of the nets of the instances that they name; from
  the second round also those of every instance within 1 um of a marker), and
  runs the router again; finding the rest routed, the router routes only those
  nets in its opening passes and then repairs around markers, up to 17 passes.
  Three rounds at most. The stage fails on a marker then left (saving
  ``8_route_markers``), on a missing report or on a report line that it does
  not parse.

Before the change was committed, both scripts were run on the platform's
small example design (ORFS ``gcd``, routed with one router pass so that 63
markers were left): one round took out 28 nets' wires and the router ended
with no marker; a report with an added unknown line stopped the stage with
``unparsed line``; and with the rounds' router limited to one pass, three
rounds ended with 200 markers and the stage failed with ``detailed route left
markers``, saving ``8_route_markers``.

Stages up to detailed routing
=============================

Every stage up to detailed routing repeated run 16's figures exactly (record
``runs/16_release.rst``): the tree stage's region padding (six pads; offsets
from the plan at SS -9.5, +18.1, -14.9, -1.3, +14.5, +7.9, +8.3 ps for
ingress, bank, mapper and lanes 0 to 3), its hold repair (setup -0.06 ps,
hold +3.20 ps), the tree shift session (six root buffers, 212 hold cells, hold
in shift +9.86 ps), global route (setup +21.84 ps, hold -11.42 ps, no slew
pin over), and the route shift session (one root buffer, 90 hold cells).

Detailed routing
================

Detailed routing started on ten threads at about 22:55 UTC. Markers and time
of each pass (run 16's markers in brackets):

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Time (min)
   * - 1
     - 56,980 (56,250)
     - 31.9
   * - 2
     - 18,641 (18,237)
     - 40.3
   * - 3
     - 16,060 (15,922)
     - 33.8
   * - 4
     - 2,754 (2,796)
     - 24.6
   * - 5
     - 1,028 (1,003)
     - 9.9
   * - 6
     - 447 (379)
     - 5.7
   * - 7
     - 280 (239)
     - 4.7
   * - 8
     - 241 (163)
     - 4.1
   * - 9
     - 210 (102)
     - 5.8
   * - 10
     - 208 (78)
     - 8.0
   * - 11
     - 175 (40)
     - 9.9
   * - 12
     - 125 (36)
     - 11.7
   * - 13
     - 66 (27)
     - 11.9
   * - 14
     - 46 (27)
     - 15.7
   * - 15
     - 45 (6)
     - 10.3
   * - 16
     - 26 (6)
     - 8.7
   * - 17
     - 4 (3)
     - 5.4

The 17 passes took 4 h 02 min (about 22:55 to 02:57 UTC; 35.4 GB peak);
the route stage's session took 14,915 s with the global route, fill and the
router's set-up ahead of the passes. From the 11th pass on, cpu time was about
equal to elapsed time on ten threads, so a few windows bound each pass. The
database that the router started from repeated run 16's figures, yet its first
pass left 56,980 markers against run 16's 56,250, and from the 6th pass on it
was behind run 16: either the router's pass limit reaches its first pass or
the router does not repeat exactly at ten threads; which one was not found
out. Wire length 960,345 um, 1,129,893 vias.

The four markers left (``runs/17_route_drc.rpt``, the router's report, kept
as written) lie within 3 um of each other near the middle of the die (x 188.8
to 191.4 um, y 48.8 to 50.2 um): three M2 shorts between signal nets and one
M3 spacing marker between ``net9575`` and VSS.

Marker clearing
===============

The new stage (``flow/route_clean.tcl``) ran from 02:57 to 03:10 UTC. Its
first round read the four markers and took out the wires of the seven signal
nets that they name (``_37382_``, ``_37407_``, ``_40018_`` and ``_40454_``,
three-pin outputs of shifter cells, and ``net9853``, ``net9662`` and
``net9575``, scan enable branches of 25, 17 and 19 pins; VSS is a supply and
kept). The router's first pass after them, which visits every window of the
die, stopped on DRT-1231 (a pin without access point) at two SE pins on
untouched scan enable branches far from the markers:
``u_ingress0.head_data[143]/SE`` on ``net14021`` (at x 54.6, y 73.7 um) and
``u_shifter.window_q[518]/SE`` on ``net14169`` (at x 171.3, y 18.6 um); run
15's insertion trial stopped on the second pin too. The stage failed, as it
must, and ``make signoff`` ended there with no routed database. ``8_route_drt``
and its report are kept in the build folder.

A trial outside ``make`` (the stage's script with the nets named in
``EXTRA_NETS`` taken out in the first round as well: ``patch -o
route_clean_trial.tcl flow/route_clean.tcl
runs/17_clean_trial/route_clean_trial.patch`` at cce9e3b, run from the project
root with BUILD_DIR holding a link to ``8_route_drt.odb`` and REPORT_DIR the
router's report) started at 03:16 UTC
with ``EXTRA_NETS="net14021 net14169"``. Its first round took out nine nets'
wires; the router's first pass began at 03:23 and passed the point where the
stage had stopped without DRT-1231: at 03:36 it was half through that pass
with 234 markers counted so far (the rerouted nets against their
neighbours), when the session was landed, which ended the trial. Whether
later passes clear them, or another pin stops the router, is not known.

Where the run stands
====================

Run 17 has no routed database and no sign-off. The misses of run 15 stay the
latest sign-off figures, and nothing of run 17 is compared with run 14's
sign-off classes. What it adds: the router left four markers after 17 passes
in 4 h 02 min, and rerouting their nets on the routed database stops on pins
without access points that the incremental router finds elsewhere on the die.

Wall time by stage
==================

Synthesis 1.5 min; scan swap, floorplan and grid 0.5 min; placement 8.5 min;
repair 2.0 min; tree 11.3 min; tree shift session 4.3 min; global route 24.3
min (beside the CI run of cce9e3b); route shift session 5.1 min; the route
stage 4 h 09 min (global route, fill and the router's set-up about 7 min, 17
router passes 4 h 02 min); the marker-clearing stage 12.5 min, to its stop.
From start to the stop: 21:50:36 to 03:10:07 UTC, 5 h 20 min.
