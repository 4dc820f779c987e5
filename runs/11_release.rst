===================================================
Run 11: release run of release 1.1
===================================================

Run 11 is the release run of release 1.1: ``make signoff`` in a
clean clone of commit 0af3834 with an empty ``build/``, on this machine's 15
cores and 47 GB, started at 10:46 UTC and left to run without a change. The
RTL is the frozen RTL of commit 495e67f. The flow is run 10's with these
changes:

* the tree stage repairs the new enable nets of the local gate copies with
  the case analysis on scan_en and test_mode lifted, as placement does, so
  that no SE pin of a copy hangs unbuffered on a scan_en net (commit 954c0f1,
  tried at the tree stage in run 10's record);
* the shift hold session holds scan_en at the scan flops' SE pins instead of
  the port. A clock gate whose SE is held at 1 passes no clock edge in
  OpenSTA, so the registers behind every gate were untimed in that session,
  while sign-off times them. On run 10's final database the session's new
  setting reports -116.8 ps on ``u_regs.cfg_rdata[20]``, sign-off's figure,
  where the old setting timed no path into those registers;
* the clk_cfg root's delay buffers are chosen in that session, on shift
  timing, instead of at the tree stage on func timing: run 10's seven
  buffers put the clk_cfg registers 128 ps after the clk_core registers in
  shift, since scan_clk reaches the clk_cfg mux over a long wire;
* global route repairs setup with a 20 ps margin, for the loss from its
  estimates to extraction after detailed routing (run 10: from +0.2 ps to
  -90.7 ps, 278 endpoints, mostly the shifter's high-fanout select nets);
* synthesis leaves the replay timer ungated. Its gate's enable, the ack and
  nak compare cone, was run 10's worst sign-off endpoint (-23.8 ps); as a
  D-input mux the same cone gains the gate's clock lead (72 ps at SS) and the
  gate's setup time (37.5 ps). 69 gates from synthesis instead of 70;
* the trunk comparison classes the tree builder's clone of a stage buffer
  as that stage (run 10: 10 sinks classed under no stage).

Tries stopped before this run
=============================

Two clean runs were started and stopped at global route while the margins
were set:

* a hold margin of 20 ps at global route (instead of 5): the repair found
  11,579 endpoints and was still inserting under incremental global routing
  after 50 minutes (run 10: 548 buffers in about 8 minutes), and was
  stopped. The setup margin in the same try reached +20.1 ps with 16 buffers
  and 55 resized cells;
* a hold margin of 20 ps at the tree stage (instead of 10): the repair found
  17,523 endpoints, inserted 113 delay cells and stopped (RSZ-0064, unable
  to repair within the margin), which left hold at -3.2 ps at the tree stage
  against +8.7 ps with 10 ps.

Both margins are back to run 10's values (10 ps at the tree stage, 5 ps at
global route). In run 10, hold at FF fell from +2.8 ps at global route to
-13.6 ps on the extracted routed design, which is what the larger margins
were meant to cover.

Tree stage and global route
===========================

The tree stage built 1,174 local gates and copies of regional gates from 62
synthesised local gates (run 10: 1,183 from 63), padded the tree with 73
delay buffers in four rounds, and repaired hold with 499 delay cells (run 10:
5,799; run 8: 11,017), under the fifth of run 8's count that was asked for.
The count fell with the scan enable repair, which hangs each local gate
copy's SE pin on a buffered scan_en net instead of one of six nets with up
to 242 loads; why the repair has that effect on hold was not analysed. On placement parasitics at the tree stage setup was -1.1 ps and hold
+8.7 ps. The shift session put two delay buffers at the clk_cfg root, which
brought the clk_cfg registers' mean arrival in shift to 385.1 ps against
clk_core's 390.4 ps, and mended hold in shift from -59.7 ps with 57 delay
cells.

The clock target check on the tree stage's database (6_3_func_repaired,
placement parasitics, SS) gave insertion 390.3 ps, skew 84.9 ps, every
region within 24.7 ps of the plan, no local or regional enable below zero
(worst +4.2 ps) and 96.5% of clk_core flops gated (13,463 of 13,945 behind
1,179 gates). The padding's fourth round raised the latest sink from 380.6 to
387.1 ps on the stage's own measure; the rounds stop at four.

Global route: no overflow (M2 53.8%, M3 42.3%, M4 49.8%, M5 19.6%, M6 44.6%,
M7 3.3%). Before its repair setup was -91.9 ps and hold -17.7 ps; setup
repair with the 20 ps margin reached +20.1 ps (16 buffers, 55 resized cells),
and hold repair inserted 153 delay cells (387 endpoints). After legalisation
and the incremental route the stage ends at setup +3.8 ps and hold +5.0 ps,
so the hold repair and legalisation took most of the setup margin back. 75
pins are over the slew limit at global route, none of them a local gate
copy's: 50 scan flops' SE pins at up to 353 ps, the inverted test_mode net
into the clk_cfg mux at 410 ps, and fanout buffers at up to 365 ps. The
scan_en and test_mode nets are held by case analysis during this stage's
repair, which therefore leaves them alone. The stage took
10 min. The shift session after it inserted two delay cells.

Detailed route
==============

The route stage took 9,680 s, 2 h 35 min of it in the router on ten threads,
at a peak of 35.7 GB. The router cleared every marker in ten passes::

   55,792  17,757  14,647  2,219  487  66  45  44  44  0

(run 10: thirteen passes, 2 h 18 min). The antenna check found no violation.

Repair stage
============

Extracted parasitics of the routed database gave setup -138.2 ps at SS (424
endpoints, -11,976 ps in all) and hold -12.1 ps at FF (-41.9 ps in all),
against -90.7 and -13.6 ps in run 10: the 20 ps setup margin at global route
did not carry through detailed routing. The stage swapped 108 cells to a
faster threshold flavour, which met setup at +0.05 ps on the same
extraction, and made 11 launch flops RVT, which took hold to -2.9 ps; 119
swaps in all, every net kept its routed wire.

Sign-off
========

``signoff run signoff/flm.toml -j 8 --record`` on the final database, 1,491 s::

   SIGNOFF FAIL flm (not signed off): 25 passed; failed: slack; open: electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Slack fails only on its pending row for setup at SS, under which nothing
fails any more: setup is met at every corner (+0.06 ps at SS). The row is
removed since. ``signoff run --only slack,electrical`` on the same database
with the corrected list then gives slack OPEN and electrical OPEN (SIGNOFF
PARTIAL, since the other checks were not run again). The other misses are on
their pending rows::

   hold/func/FF    -0.8 ps, 1 of 30,465 endpoints, tl1_data[401] to u_ingress1.head_data[401]/D
   hold/shift/FF   -3.2 ps, 14 of 30,472 endpoints, same worst path; SS and TT met
   slew/*/SS       352 pins over 320 ps, worst 577 ps at place9276/A; 62 at TT, 58 at FF

Of the 352 pins at SS, 85 are SE pins on scan_en nets (7 of them local gate
copies', by a few ps). Every other check passed: clocks, ir (1.30%, 9.1 mV),
drc (63 of 312 windows), lvs, routing, power (190.6 mW, SRAMs 124.5 mW,
clock network 10.9 mW, leakage 2.2 mW), gatesim, equiv, rtl, parasitics,
corners, crossings, sdc, constrained, exceptions, size (60,683 cells
synthesised, 74,015 placed, 57.8%), goals (die 31,141.9 um²) and the
function checks. Wire 953.0 mm.

Project checks
==============

On the final database with extracted parasitics:

* ``make chain-shift-final``: all sixteen chains return their stream after
  exactly their length (962 scan_clk cycles).
* ``make sram-hold-final``: worst +0.3 ps at FF, none below zero.
* ``make clock-targets-final``::

     FAIL insertion_slow: max 389.6 ps, min 294.0, mean 345.6; typical 305.8, fast 262.4 (met)
     FAIL skew_slow: 87.6 ps; skew_typical 71.0 ps, skew_fast 61.3 ps (met)
     PASS every region at SS (-23.1 to +5.8 ps) and FF (-11.6 to +9.9 ps)
     PASS gated_flops: 13463 of 13945 clk_core flops behind 1179 clock gates, 96.5%
     PASS slvt_share: 1562 of 74015 standard cells SLVT, 2.1%
     PASS enable_* of all seven regional gates at SS, TT and FF (worst 541.3 ps)
     PASS enables_slow: 1182 enables timed, worst 1.4 ps at u_replay_ctrl.cell_2989_copy1/ENA, 0 below zero
     PASS enables_typical (worst 144.5 ps), enables_fast (worst 218.8 ps)

* ``make trunk-compare``: passes at SS and FF, every sink classed (the
  tree builder's clone of the ungated gates' stage buffer under its stage).
  The stage buffer ``clk_ungated_gates_buffer`` stands again 84.9 um from its
  plan (275.0, 42.3), as the tree builder put it. Excerpt at SS::

     region      planned     mean      min      max difference  sinks
     ingress       315.0    316.9    292.0    342.2     +1.9   2441
     bank          305.0    306.1    272.6    339.4     +1.1   2301
     mapper        320.0    325.8    290.3    360.2     +5.8   6466
     lane0         335.0    311.9    297.9    317.1    -23.1    483
     ungated           -    315.2    288.9    326.6        -    482

* ``make views-check``: the Liberty models of SS, TT and FF agree with flat
  timing within the tolerances (60 ps setup, 30 ps hold); largest
  differences 36.9, 26.6 and 20.9 ps (run 10: SS failed on a 32.2 ps hold
  difference).
* ``make four-state``: passes.

Wall time up to the router: synthesis to power grid 2 min, placement and
repair 10 min, tree stage and shift session 9 min, global route and its
repair 11 min, shift session 2 min, and the route stage's own global route
and fill 12 min.

Continuous integration
======================

``bash .ci/run`` in a clean clone of 0af3834 with an empty HOME, beside this
run's first stages: 13 passed, 0 failed, in 25.5 minutes.


Why routing adds skew: run 10's tree against its routed tree
=============================================================

Run 10's clk_core arrivals were timed at SS in func on the tree stage's
database with the flow's placement estimate and on the routed database with
the sign-off run's extracted parasitics, pin by pin over all 13,977 sinks.
Skew grew from 65.6 to 98.1 ps and insertion from 371.4 to 384.3 ps while the
mean latency stayed at 346.1 ps: the branches drift apart by a standard
deviation of 12.0 ps (-39 to +33 ps per sink), the ungated flops 32 ps earlier
and the bank flops 15 ps later. Split over the path, 80% of that spread lies
in the wires of non-leaf clock nets: the root net 37%, the tree builder's
upper levels (trunk rule) 33%, its last level to the local gates 10%. The
leaf nets from the local gates to their flops, which the router keeps on M2
and M3, make 1%.

The root net is the largest single error because the tree builder had moved
the ungated stage buffers and cloned one of them: ``clk_ungated_gates_buffer``
at 274.4, 41.6 and its clone at 5.1, 27.0, against the plan's 194.8, 70.2.
Location probes around each step of the tree stage show the move inside
``clock_tree_synthesis``, which moves and clones a movable driver of a net
that it builds. The estimate gets the total length of the tree's nets right
(9.6 mm against 9.8 mm routed) but misses their capacitance per micron in
opposite directions for the two spacing rules (trunk-rule nets 19% below,
default-rule nets 12% above) and the routed shape of long nets. A single
clock wire RC set to the routed mean predicted the routed arrivals worse
(error 16.1 ps against 12.0); a global route's estimate on the same database
followed them well (error 7.4 ps, correlation 0.80) but read 29 ps high on the
mean. Padding on a global route's estimate, not tried, is the remaining
candidate for the skew.

After commit 0af3834: the ungated stage buffers held in place
=============================================================

Commit b8f5174 fixes the two ungated stage buffers on a site at the trunk
plan's position before the tree. Tried at the tree stage on run 11's
placement (clock target check on the tree stage's database, placement
parasitics, SS): insertion 390.3 to 369.4 ps, skew 84.9 to 83.8 ps, every
region within 16.3 ps of its plan (run 11: up to 24.7 ps), setup -1.1 to
+0.7 ps and hold +8.7 to +8.6 ps, with 829 delay cells against 499. No routed
run has it, and run 11 does not.
