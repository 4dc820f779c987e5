==============================
Shaoxing-FLM integration notes
==============================

``flm`` sits between the transaction layer along its north edge and the PHY
gearbox along its south edge, with the receive link layer on the west and the
management register master on the east. It is a flat hard block of 389.664 by
79.920 um on ASAP7 with signals on M1 to M7 and its supply pins on M9. These
notes give what the neighbours and the chip must provide beyond the port
behaviour in the Shaoxing-FLM interface specification.

Figures are from run 11, the release run of release 1.1 (commit 0af3834)
(``make signoff`` on its routed database with extracted parasitics; the run 11
record says how it was run), unless a table or sentence says otherwise. Whether
run 11 is signed off, and each open item with its figure, is in the run 11
record and the pending list of the sign-off configuration.


Pins
====

Every signal pin lies on the die edge. North and south pins are on M7
(0.032 by 0.128 um, on the 0.064 um M7 track grid), and east and west pins on
M4 (0.128 by 0.024 um, on the 0.048 um M4 grid). In run 11 every port meets a
buffer inside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Pins
     - Layer
     - Ports
   * - North
     - 1,031
     - M7
     - ``tl0_data[511:0]`` and ``tl1_data[511:0]``, ``tl0_valid``, ``tl0_ready``, ``tl1_valid``, ``tl1_ready``, ``clk_core``, ``scan_clk``, ``rst_core_n``
   * - South
     - 968
     - M7
     - ``phyK_data[239:0]``, ``phyK_valid`` and ``phyK_ready`` for K = 0 to 3
   * - West
     - 78
     - M4
     - ``rl_ack_valid``, ``rl_ack_seq[9:0]``, ``rl_nak_valid``, ``rl_nak_seq[9:0]``, ``rl_rx_seq_valid``, ``rl_rx_seq[9:0]``, ``rl_rx_nak_valid``, ``rl_rx_nak_seq[9:0]``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - East
     - 75
     - M4
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``, ``clk_cfg``, ``rst_cfg_n``

The pins follow the data flow. Bits 64\ *n* to 64\ *n* + 63 of both
transaction ports sit above column *n* of the write side, with ``tl0_data`` and
``tl1_data`` of each bit side by side, and each lane's pins sit on the south
edge below that lane. The positions below are those of run 11 (the same as run 8's), given as pin centers.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Ports
     - Position in run 11 (um)
   * - North
     - Transaction data, columns 0 to 3
     - x 2.26 to 127.31, 128 pins a column, about 31.3 um a column
   * - North
     - ``tl0_valid``, ``tl0_ready``, ``rst_core_n``, ``scan_clk``, ``clk_core``, ``tl1_valid``, ``tl1_ready``, west to east
     - x 191.82, 192.85, 193.81, 194.83, 195.86, 196.82, 197.84
   * - North
     - Transaction data, columns 4 to 7
     - x 262.35 to 387.41
   * - South
     - Lane 0, then lane 1, each with data bit 0 at its west end and valid and ready at its east end
     - x 64.83 to 96.06 and 96.21 to 127.38
   * - South
     - Lanes 2 and 3, in the same order
     - x 262.29 to 293.46 and 293.58 to 324.82
   * - West
     - ``rl_ack_seq``, ``rl_ack_valid``, ``rl_nak_seq``, ``rl_nak_valid``, ``rl_rx_nak_seq``, ``rl_rx_nak_valid``, ``rl_rx_seq``, ``rl_rx_seq_valid``, ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``, ``test_mode``, south to north
     - y 2.65 to 77.29, 0.96 um apart
   * - East
     - ``cfg_ack``, ``cfg_addr``, ``cfg_rdata``, ``cfg_req``, ``cfg_wdata``, ``cfg_write``, ``clk_cfg``, ``rst_cfg_n``, south to north
     - y 2.65 to 77.24, about 1.0 um apart

The center of the north edge between the two column groups (x 127.4 to 262.3)
holds only the seven control and clock pins, and the south edge has no pins
west of lane 0 or east of lane 3.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - Clock
     - Period
     - Pin
     - Entry
   * - ``clk_core``
     - 1.0 ns
     - north, M7
     - x 195.86 um, about 1.0 um east of the center of the north edge
   * - ``scan_clk``
     - 10.0 ns
     - north, M7
     - x 194.83 um, at the center of the north edge
   * - ``clk_cfg``
     - 5.0 ns
     - east, M4
     - y 76.24 um, with the register port

clk_core and clk_cfg are asynchronous to each other. Each passes a clock mux
at the root of its tree, ``u_core_clock_mux`` beside the clk_core pin and
``u_cfg_clock_mux`` at the east end, and ``test_mode`` at 1 switches both to
scan_clk. The mux is a plain combinational select (three gates in the
netlist), so ``test_mode`` must change only while the clocks it selects
between are stopped, to avoid a short pulse on the trees. clk_core then runs
through a root buffer to the seven regional clock gates, the SRAM clock gate
and two stage buffers for the ungated sinks, as given in the Shaoxing-FLM
specification, section Clock trunk and gating, so that every clk_core sink
sits the same number of stages below the pin.

The chip tree balances the block against its other loads by the latency in the
table. The port budgets count from the mean arrival at the port registers (the
registers that a port path starts or ends at), so that is the latency to
balance the neighbours of a port against. The insertion delay runs from the
clock pin to every flop and SRAM clock pin.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Run 11, routed database with extracted parasitics
     - SS
     - TT
     - FF
     - Limit
   * - clk_core insertion, latest sink (ps)
     - 390
     - 306
     - 262
     - 350
   * - clk_core insertion, earliest and mean sink (ps)
     - 294, 346
     - 228, 271
     - 195, 232
     -
   * - clk_core skew (ps)
     - 88
     - 71
     - 61
     - 80
   * - clk_core mean arrival at its port registers (ps)
     - 319
     - 251
     - 215
     -
   * - clk_cfg mean arrival at its port registers (ps)
     - 182
     - 139
     - 116
     -
   * - scan_clk mean arrival at the port registers in ``shift`` (ps)
     - 363
     - 278
     - 233
     -

The insertion and skew rows come from the project's clock target check, and
the mean arrivals from the sign-off command's clock check, which also finds
every clk_core port register within 50 ps of their mean (41.4 ps at SS) and
the worst clock pin slew at 49.1 ps against 60 at TT. The clk_cfg tree is
121 ps earlier at SS than in run 10, since its root delay buffers are now
chosen on shift timing (two) rather than on func timing (seven). The insertion and the skew at SS
miss their limits in run 11, and both are met at TT and FF. In ``shift`` the
clk_cfg tree is delayed at its root by as many buffers as the hold slack of
the paths out of it needs (the specification's clock plan gives the rule), so
every chain shifts on one balanced scan_clk.


Port budgets
============

The budgets are those of the Shaoxing-FLM specification and are set in the
constraints of each mode. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output carries 5 fF. Setup uncertainty is 30 ps and hold uncertainty
10 ps on every clock.

.. list-table::
   :header-rows: 1
   :widths: 18 36 12 17 17

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - Transaction layer
     - ``tl0_valid``, ``tl0_data``, ``tl1_valid``, ``tl1_data``
     - clk_core
     - 400, 0
     -
   * - Transaction layer
     - ``tl0_ready``, ``tl1_ready``
     - clk_core
     -
     - 400, 0
   * - PHY
     - ``phyK_valid``, ``phyK_data``
     - clk_core
     -
     - 550, 0
   * - PHY
     - ``phyK_ready``
     - clk_core
     - 500, 0
     -
   * - Receive link layer
     - ``rl_*``
     - clk_core
     - 500, 0
     -
   * - Register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - clk_cfg
     - 2,000, 0
     -
   * - Register port
     - ``cfg_ack``, ``cfg_rdata``
     - clk_cfg
     -
     - 2,000, 0
   * - Scan chains 1 to 15
     - ``scan_in[15:1]``, ``scan_out[15:1]``
     - clk_core
     - 500, 0
     - 500, 0
   * - Scan chain 0
     - ``scan_in[0]``, ``scan_out[0]``
     - clk_cfg
     - 2,000, 0
     - 2,000, 0
   * - Resets
     - ``rst_core_n``, ``rst_cfg_n``
     - none
     - at most 1,000 ps from the pin to the first flop of its synchroniser, no hold check
     -
   * - Test controls
     - ``scan_en``, ``test_mode``
     -
     - held at 0
     -

The table is mode ``func``. In mode ``shift`` ``scan_en`` and ``test_mode``
are held at 1, and every other input, the resets included, and every output
are held to 2,000 ps maximum and 0 minimum on scan_clk.

Each delay counts from the mean arrival of its clock at the block's port
registers. The constraints name the port register nearest that mean as the
reference (``at_mean_arrival``), so the budget stays the same at every corner
while the tree's own delay moves with the corner. The register is chosen on
the parasitics in place when the constraints are read: sign-off reads them
after its extraction, and every flow stage after the tree reads them after its
own parasitics, placement or global-route estimates or extraction. For the integrator the block
then behaves as if all its port registers were clocked at one instant, the
mean, and each budget is the part of the cycle that belongs to the chip side.
An input delay of 400 ps allows the neighbour's clock to output and the wire to
the pin 400 ps from the clock edge at that mean. An output delay of 550 ps
leaves 550 ps from the pin to the PHY's register, which is taken to be clocked
at that same instant. The chip tree must therefore bring the edge to the
neighbours' registers at the time it reaches the block's port registers on
average, that is, the pin edge plus the mean arrival in the clock table.

For hold, the minimum delays of 0 mean that the block expects a neighbour's
data to change at the pin no earlier than the mean edge, and it changes its
own outputs no earlier than that edge either. Any skew of the chip tree
between a neighbour and the block must be covered by the neighbour's own path.
The block's side of each budget is timed with the actual arrival at each port
register, so the spread of those registers is already inside it.


Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous to the
clocks. Each enters a two-flop synchroniser (``flm_reset_sync``) in its own
domain without an asynchronous clear, so both the assertion and the release
take effect at clock edges, and the domain's clock must run while the pin is
low. The synchroniser output drops the port handshakes first, one more
register stage gives the synchronous internal reset, and every clock gate
enable is forced on during the reset so that it reaches every flop behind a
gate. The synchroniser flops are in no scan chain.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Reset
     - Minimum length
     - Ports during the reset
     - After the release
   * - ``rst_core_n``
     - 16 clk_core cycles
     - ``tlN_ready`` 0 from the third clk_core edge after the pin falls, ``phyK_valid`` 0 from the fourth
     - a transaction flit transfers at the fourth edge at the earliest, and the link cannot start in the first seven cycles
   * - ``rst_cfg_n``
     - 8 clk_cfg cycles
     - ``cfg_ack`` 0 from the third clk_cfg edge after the pin falls
     - a register request completes once the internal reset has ended, three edges after the release

Each count moves one edge later if the first synchroniser flop goes
metastable. The minimum lengths, what each reset alone does and the outcome of
both together are derived in the Shaoxing-FLM specification, section Resets,
and the interface specification, section Requests that meet. The resets may be
asserted and released in any order. A cfg reset alone clears the enable, so the
link drains and stops and the master must write the enable again. The width
and timeout fields keep their values. A core reset alone keeps the register
values and clears the counters, and if the enable is 1 the link restarts by
itself, which needs the PHY restart below.


Link restarts
=============

The PHY counts 514 symbols a codeword from the first symbol after the link
starts, and the block restarts its sequence numbers at 0 at every start. A
stop always ends on a boundary of both a codeword and a lane word, so a disable
followed by an enable at the same width keeps the PHY's framing. The far end's
receiver must still be told of the restart, because the next flit has sequence
0.

Two events break the framing, and each needs a restart of the PHY and of the
far end before the link is enabled again:

* A width change. The dealing of symbols to lanes changes, so the PHY and the
  far end must start again from symbol 0 at the new width.
* A core reset alone in mid-traffic. The lanes stop inside a codeword, the
  words held in the block are lost, and the link restarts at sequence 0 if
  enable is still 1. The link can start again seven cycles after the release,
  so the PHY restart must be complete by then, or the enable must be written
  to 0 before the release and set again after the restart.

A width change is made by writing CTRL with enable 0, waiting until STATUS
shows running 0 and idle 1, restarting the PHY and the far end, and then
writing CTRL with enable 1 and the new width. A link whose transaction flits
are never acknowledged keeps draining and never reaches running 0, and only a
core reset then stops it.

Every restart begins again at sequence 0, so the receive link layer must
restart its own sequence with the link, and no ack or NAK of the previous run
may reach the ``rl_*`` inputs once the enable rises again. A stale ack could
otherwise retire a flit of the new run that was never delivered.


Ack round trip
==============

The replay window holds 25 flits, which is 160 cycles at the required x4 rate
of 6.4 cycles a flit. A flit's slot is free again only when its ack has come
back, so the whole round trip from the start of a flit to the ack that retires
it must fit in that time. The design review counts about 80 of those cycles
for framing and queueing at both ends, which covers building and queueing the
flit, sending it, the far end taking in the whole codeword, and the ack waiting
for and riding in the far end's next flit. The rest of the round trip must stay
below about 80 clk_core cycles (80 ns) at x4. This covers both PHYs, the
channel and our receive link layer up to ``rl_ack_valid``. At x2 and x1 the
window lasts 320 and 640 cycles, so the limit is looser. A longer round trip
does not break the link. The packer then waits for room and the rate falls,
and with acks delayed long enough the full window is sent again.

A replayed flit is bit-identical to its first transmission, so it carries the
same piggybacked ack and the same NAK message again. The far end's receiver
must accept an old piggybacked ack and a repeated NAK message without acting on
them twice.


Register programming
====================

The register master must hold ``cfg_req`` and its address and data until it
samples ``cfg_ack``, and issue one transfer at a time. After power-up the width
field and REPLAY_TIMEOUT are unknown and must be written before the first
enable, either in the write that sets enable or before it. Both fields load only
while the stored enable bit is 0 and are used from the next start, so changing
them needs a disable first. STATUS lags the core by up to three clk_cfg cycles,
so the master polls it rather than reading it once.


Scan
====

There are sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted by ``scan_clk`` at 100 MHz. In shift ``test_mode`` is 1, which
switches both clock muxes to scan_clk, and ``scan_en`` is 1, which selects the
scan input of every scan flop and opens every clock gate through its test
enable. In functional use both must be held at 0. Every flop but the
synchroniser flops is a scan flop. The scan flops have an inverting output
only, so data inverts at every flop and a chain of odd length returns its input
inverted.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Chain
     - Flops (run 11)
     - Clock in ``func``
     - Contents
   * - 0
     - 59
     - clk_cfg
     - every clk_cfg flop, nothing else
   * - 1 to 15
     - 929 or 930
     - clk_core
     - the clk_core flops, cut into 15 bands of equal count by placed height, south to north

The longest chain has 930 flops, so a full load takes 930 scan_clk cycles
(9.3 us). Both ends of every chain are on the west edge. At placement each
chain runs east along the southern half of its band and back west along the
northern half. After the clock tree each half is cut into windows 40 um long,
visited in the same order, and inside a window the flops are ordered by clock
leaf, latest leaf first, so that each link is captured no later than it is
launched. The chain order in the routed netlist therefore differs from the
placement order, and test patterns must be generated from the routed netlist.
A shift simulation of run 11's routed netlist passes through every chain, each
returning its stream after exactly its length (``make chain-shift-final``).


Power
=====

The block has one supply, VDD at 0.7 V with VSS, and its supply pins are the
straps of the top layer of its grid. M8 and M9 carry no signals.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 50

   * - Grid
     - Layer
     - Width
     - Pitch
     - Pins
   * - Run 11
     - M9
     - 1.6 um
     - 10.8 um
     - 36 VDD and 36 VSS straps north to south over the core height (y 2.15 to 77.77 um), VSS 1.0 um west of VDD, first VSS at x 5.26 um

Sign-off holds each M9 pin at the supply along its whole length, so the chip
grid should contact every strap along its length. The static drop from these
pins to every cell and SRAM is held to the specification's 2% a rail (14 mV),
with 2.5 mW assumed for each SRAM, and the block's own share is 10 mV
(Shaoxing-FLM specification, section Power grid). The drop from the bumps to
these pins is the chip's and adds on top of it, so the chip budget must allow
for both. Run 11's sign-off run measured 1.30% (9.1 mV) on VDD and 1.20%
(8.4 mV) on VSS, inside the block's share; the specification's derivation
predicted 1.31% and 1.20%.

The workload power is that of sign-off on run 11, at TT in ``func`` with the
activity of the testbench's workload run (x4, both ingress ports always valid,
every ready high).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Load, run 11
     - Power
     - Current a rail
   * - SRAMs, 16 (from Liberty and 2.5 mW assumed each)
     - 124.5 mW
     - 178 mA
   * - Standard cells (clock network 10.9 mW, leakage 2.2 mW)
     - 66.1 mW
     - 94 mA
   * - Block
     - 190.6 mW
     - 272 mA

The SRAM figures, and the block total that holds them, are estimates, because
the SRAM has a typical-only view and its power is what that view and the
assumed 2.5 mW give. The activity comes from a simulation without cell delays,
so glitch power is left out.


Views
=====

``make views`` builds the hand-off views from the final routed database and
its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``flm.gds``
     - The layout. The SRAM ``fakeregfile_128x64`` is an empty cell, a black box that the chip's SRAM layout fills at merge.
   * - ``flm.lef``
     - The abstract. Every signal pin on its layer at the die edge, VDD and VSS as their M9 straps, and an obstruction over the whole die on M1 to M8.
   * - ``flm_SS.lib``, ``flm_TT.lib``, ``flm_FF.lib``
     - Liberty timing models of ``func``, one for each sign-off corner, library ``flm_CORNER`` and cell ``flm``, with VDD and VSS as supply pins.
   * - ``flm.v``
     - The routed netlist, with the scan chains in routed order.
   * - ``flm_SS.spef``, ``flm_TT.spef``, ``flm_FF.spef``
     - Parasitics for each corner. The kit has one set of extraction rules, so the three files are the same extraction.
   * - ``flm_func_CORNER.sdc``, ``flm_shift_CORNER.sdc``
     - Stand-alone constraints for each mode and corner, with every port delay written as a number.

Each Liberty model is written in an OpenROAD session of its own with one corner
loaded. Its constraints are the stand-alone constraints of ``func`` at that
corner without ``set_driving_cell``, because the model would otherwise count
the port driver into every arc. Its clock arcs include the block's propagated
tree. It carries no OCV derate and no port driver, so the chip applies its own.
The reset pins have no arcs, because their bound ignores clock latency, and the
chip must treat them as asynchronous inputs. Arcs of port paths that start or end
at an SRAM rest on its typical-only view and are estimates, and the model's
header comment says whether there are any.

The committed constraints take the mean arrival from a helper of the sign-off
tools. The stand-alone files replace it by numbers, each budget plus the clock
arrival at the reference register at that corner, so their delays count from
the clock edge at the block's clock pin and differ by corner.

An integrator loads the technology LEF, the kit's cell LEFs and ``flm.lef`` to
place the block, and connects VDD and VSS to its M9 straps. For chip timing,
the Liberty model of each corner stands for the block. For flat timing, the
netlist is read with the kit's Liberty files and the SRAM's, and the SPEF is
read onto the block's instance. The block alone is timed with the netlist, the
SPEF and the stand-alone constraints of a mode and corner. The GDS is merged at
stream-out with the chip's layout and the SRAM layout.

``make views-check`` loads each corner's views as an integrator would, in one
OpenSTA session a corner (the Liberty model under a one-instance wrapper with
the stand-alone constraints), and compares the model's port slack with the
routed block's flat timing on the same ports. Run 11, model slack minus flat
slack (ps), a selection of the port groups:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Port group and check
     - SS
     - TT
     - FF
   * - Transaction inputs, setup
     - 36.9
     - 26.6
     - 20.9
   * - Transaction inputs, hold
     - 20.7
     - 17.6
     - 15.8
   * - PHY outputs, setup
     - 5.1
     - 3.1
     - 2.3
   * - PHY ready, setup
     - 29.5
     - 21.8
     - 17.3
   * - Receive link inputs, setup
     - 33.8
     - 24.3
     - 19.7
   * - Register port inputs, setup
     - 23.4
     - 16.7
     - 12.8
   * - Scan chain 0 input, hold
     - 23.9
     - 18.9
     - 15.8
   * - Largest, any port group
     - 36.9
     - 26.6
     - 20.9

The model is always the more optimistic, because it carries no OCV derate
(5% on cell and wire delays in the block's constraints), so the difference
grows with the path's length and with the slower corner. The check allows 60
ps on setup and 30 ps on hold, and every group passes at every corner (run 10
failed on the hold of ``scan_in[0]`` at SS, 32.2 ps). Outputs agree within
6 ps. The reset pins have no arcs in the model. In flat timing at FF, the
transaction inputs' hold has -0.8 ps of slack, the block's one remaining
hold miss in ``func``, which the model reads as +15.0 ps: a chip that times
the block by its model must keep that margin on the ``tl1_data`` inputs.


Not checked
===========

* The chip's own supply drop. Sign-off holds each M9 pin at the supply, so the
  drop from the bumps to these pins is not part of any figure here.
* Electromigration, since the kit has no current limits, and antennas, since it
  has no antenna rules.
* SRAM timing beyond its typical-only view. It is derated by 10% rather than
  5%, and every timing, power and IR figure that rests on it is an estimate.
* The SRAM layout. DRC and LVS take it as a black box with its LEF pins.
* Devices in LVS. The kit has no LVS deck, so the GDS's metal and vias were
  traced to the cells' pins and no device was extracted.
* Corners of the extraction. One set of RC rules serves every corner.
* Scan capture. Only ``func`` and ``shift`` are timed, and equivalence was
  proved with ``scan_en`` and ``test_mode`` at 0, with the scan outputs left to
  the shift simulation.
* Clock crossings beyond their structure. The crossing check does not search
  ``shift``, and pulse widths and data stability are left to the testbench.
* Glitch power, since the activity comes from a simulation without cell delays.
* DRC outside the deck's sample. In run 11 the deck ran on 63 of the die's
  312 windows, and 83,727 markers in 15 rules that stock blocks also break
  were not judged.
