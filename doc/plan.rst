==========================
Shaoxing-FLM specification
==========================

Shaoxing-FLM is the transmit data link layer of one UALink port. It accepts
64-byte transaction flits from the transaction layer on two 512-bit ports,
packs nine of them with a header, a control field and a CRC-32 into 640-byte
link flits, and keeps every link flit in a replay buffer until the far end
acknowledges it. Each flit is sent from that buffer as the 514-symbol message
of an RS(544,514) codeword, dealt over one, two or four 240-bit PHY lanes. The
PHY gearbox adds the parity. The block is implemented flat as module ``flm`` on
ASAP7 at 1.0 GHz with sixteen ``fakeregfile_128x64`` SRAM macros. The port and
register behaviour is specified in the Shaoxing-FLM interface specification.

While the link is enabled the lanes carry an unbroken stream of codewords.
A slot with no transaction flit waiting is sent as 512 zero bits, so idle time
is filled with flits whose slots are empty, and every flit is sequenced, stored
and replayable alike.


Link flit
=========

A link flit is 5,120 bits, sent as five 1,024-bit beats. Flit bit *j* is bit
*j* mod 1,024 of beat *j* / 1,024. The layout is fixed.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Flit bits
     - Content
   * - 0 to 9
     - Sequence number of this flit
   * - 10 to 19
     - Piggybacked ack, the latest ``rl_rx_seq`` seen
   * - 20
     - Piggybacked ack valid
   * - 21
     - Control present, set when the control field carries a NAK message
   * - 22 to 23
     - Flit type, always 0
   * - 24 to 63
     - Zero
   * - 64 + 512\ *k* to 575 + 512\ *k*
     - Transaction slot *k* (*k* = 0 to 8). Slot bit *i* is ``tlN_data[i]``. An empty slot is zero.
   * - 4,672 to 4,680
     - Slot-valid mask, bit 4,672 + *k* set when slot *k* carries a transaction flit
   * - 4,681
     - NAK message valid, equal to bit 21
   * - 4,682 to 4,691
     - NAK message sequence (``rl_rx_nak_seq``), zero when bit 4,681 is clear
   * - 4,692 to 5,087
     - Zero
   * - 5,088 to 5,119
     - CRC-32 over bits 0 to 5,087

An even slot starts at beat bit 64 and an odd slot at beat bit 576, running 64
bits into the next beat. Beats 0 to 3 each hold two slot starts, and beat 4
holds the end of slot 7, slot 8 (beat bits 64 to 575), the control field (576 to
991) and the CRC (992 to 1,023). The packer therefore chooses the source of each
bit from a fixed pair.

The slot-valid mask is needed because a transaction flit may be all zero and
must still be delivered. The CRC is defined bit-serially in the interface
specification, section Link flit contents.


Units and pipeline
==================

Every unit is one module in one file.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Function
     - Clock region
   * - ``flm_ingress`` (two)
     - Two-entry buffer per port, so that ``tlN_ready`` comes from a flop
     - ingress and CRC
   * - ``flm_packer``
     - Slot filling from both ports, header and control field, one beat a cycle
     - ingress and CRC
   * - ``flm_crc``
     - CRC-32 over 1,024-bit beats, partial per column, combined at the center
     - ingress and CRC
   * - ``flm_replay_bank``
     - Sixteen ``flm_sram_128x64`` wrappers, write data registers, pointer copies, channel read registers
     - replay bank
   * - ``flm_replay_ctrl``
     - Sequence numbers, slot pointers, ack and NAK handling, replay timer, link state
     - ungated
   * - ``flm_mapper``
     - Starts flits in order or from a rewind, issues the beat reads, caps read-ahead
     - mapper and shifter
   * - ``flm_shifter``
     - 2,048-bit window that turns beats into 24, 48 or 96 symbols a cycle
     - mapper and shifter
   * - ``flm_distributor``
     - Deals symbol *m* to lane *m* mod *W*, one 240-bit word per active lane
     - mapper and shifter
   * - ``flm_lane`` (four)
     - Skid buffer of ``LANE_BUFFER_DEPTH`` entries (1 to 3, default 1) and the output register
     - lane 0 to 3
   * - ``flm_counters``
     - Eight 32-bit event counters and the snapshot read across to clk_cfg
     - ungated
   * - ``flm_regs``
     - Register port, CTRL, STATUS and REPLAY_TIMEOUT, counter read handshake
     - clk_cfg
   * - ``flm_clock_gate``, ``flm_clock_mux``, ``flm_sync``, ``flm_reset_sync``
     - Wrappers for the ICG cell, the scan clock mux, synchronisers and reset synchronisers
     -

The write side runs one beat a cycle. The packer builds a flit as five
consecutive beats whenever the replay controller allows it, which is while fewer
than 25 flits are stored and fewer than two built flits are unsent. Each beat
is registered in the bank's write data registers and written to the SRAMs in
the next cycle. Replay slot *s* occupies beat addresses 5\ *s* to 5\ *s* + 4,
and SRAM *k* holds beat bits 64\ *k* to 64\ *k* + 63 of every beat, so the 128
addresses hold 25 flits with three left unused. The CRC is reduced to 32 bits
per column from the write data registers, registered, and combined with the
running value at the center a cycle later. SRAM 15 holds the CRC field, so its
writes are delayed by the CRC latency and the other fifteen are not.

The read side starts a flit when the controller offers one. The mapper issues
five beat reads, which pass through eight registered pointer copies (one per
SRAM pair), the SRAM read and the channel read registers into a two-entry gather
queue and then, through an 8-stage rotator, the window. At most four beats are
between issue and the window (SRAM output, channel register and the two gather
entries), and the flag that allows a read is registered and already counts the
next cycle's window write. Beat 4 and its 20 zero pad bits are written into the
window as one 1,044-bit write, so a flit takes five writes. Window offsets move
in steps of 4 bits, so the write is a shift of 0 to 1,024 bits in steps of 4.
The window hands words to a registered two-entry word queue of 960 bits. It
drops one group of 240\ *W* bits only on a registered advance flag, set a cycle
ahead when the queue will hold at most one word and a full group is in the
window. Every wide select of the window, the rotator and the queue is therefore
a register, and each is copied so that no copy drives more than 256 bits. Each
cycle in which the distributor pushes, the queue's head goes to the *W* active
lanes, one 240-bit word each.

A lane's ready never leaves its lane. ``phyK_ready`` loads only that lane's
output register, which refills from the lane's skid buffer. The distributor
pushes into every active lane together, and only when every active buffer shows
a free entry, which is a flag computed from registers. A stall therefore
reaches the window and the read pipeline one cycle later through registered
state. The distributor's push then touches only the word queue's pointer and
count and each lane's own registers. The mapper limits how far reads run ahead
of the window (window fill plus beats in flight at most six lane word groups at
x1 and x2, that is 1,440 and 2,880 bits, and the four-beat limit alone at x4), so
that a replayed flit never waits behind more than the flit already on the lanes.
Six groups is the least that keeps full rate at x1 and x2.


Rates and latency
=================

The message of a flit is its 5,120 bits followed by 20 zero pad bits, which is
514 ten-bit symbols. Each lane carries 24 symbols a cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - x4
     - x2
     - x1
     - Derivation
   * - Lane capacity (symbols a cycle)
     - 96
     - 48
     - 24
     - 24 a lane
   * - Cycles a flit, every ready high
     - 5.35
     - 10.71
     - 21.42
     - 514 / capacity
   * - Required cycles a flit
     - 6.4
     - 12.8
     - 25.6
     - 5,120 bits at 800, 400, 200 Gb/s
   * - Margin on the required rate
     - 16%
     - 16%
     - 16%
     - 1 − 5.35 / 6.4
   * - Transaction flits needed a cycle
     - 1.68
     - 0.84
     - 0.42
     - 9 / cycles a flit, two ports give up to 2
   * - Packer cycles a flit
     - 5
     - 5
     - 5
     - one beat a cycle
   * - Flits between possible stops
     - 48
     - 24
     - 12
     - 12\ *W*, below
   * - Lane words between possible stops
     - 257
     - 257
     - 257
     - 514 × 12\ *W* / (24\ *W*)

The stream may stop only where a message ends on a lane word boundary of every
active lane, because lane words are never partial and the PHY counts 514
symbols a codeword from the first symbol after the link starts. After *n* flits
the stream holds 514\ *n* symbols, which is a whole number of 24\ *W*-symbol
groups only when 257\ *n* is a multiple of 12\ *W*. Since 257 is prime, *n* must
be a multiple of 12\ *W*.

The replay window holds 25 flits, which is 160 cycles at the required x4 rate
of 6.4 cycles a flit and 134 cycles at the full rate of 5.35. The ack round
trip that this allows is derived in the Shaoxing-FLM integration notes.

NAK latency is counted from the clk_core edge that samples ``rl_nak_valid`` = 1
to the edge at which the first symbol of the replayed flit is loaded into a lane
output register (``phyK_valid`` = 1 with that symbol in ``phyK_data``), with
every ready high. The planned stages are these.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Stage
   * - *t*
     - Input register samples the NAK
   * - *t* + 1
     - Sequence compare against the 25 slots, rewind pending, next slot updated
   * - *t* + 2
     - Mapper starts the flit, read address into the eight pointer copies
   * - *t* + 3
     - SRAM read (data 218 ps after the edge, typical-only view)
   * - *t* + 4
     - Channel read registers
   * - *t* + 5
     - Gather queue head
   * - *t* + 6
     - Window, after the rotator
   * - *t* + 7
     - Word queue
   * - *t* + 8
     - Lane output register (the lane buffer is bypassed when it is empty)

The rewind takes effect at the mapper's next flit start, so a NAK that arrives
while the mapper is inside a flit waits for that flit to finish. The requirement
of at most 12 cycles without contention is judged on a NAK that finds the read
side at a flit boundary, and the wait for a flit in progress is the contention
that it excludes. The testbench issues the NAK at every cycle of a flit period
at each width, in two passes, because the read side's flit boundary moves
against the message start on the lanes from flit to flit. The least latency
over the phases is the NAK that finds the lanes at a flit boundary, and
``nak_replay_cycles`` is that least latency, the largest over x1, x2 and x4
(goal at most 12, planned 8).
``nak_replay_worst_cycles`` is the largest over every phase and width (planned
about 14, 19 and 30 cycles at x4, x2 and x1, which is 8 plus one flit time). The
rates above are measured as ``x4_cycles_per_flit``, ``x2_cycles_per_flit`` and
``x1_cycles_per_flit`` over at least 100 flits in steady state with every ready
high. None of these figures moves with ``LANE_BUFFER_DEPTH`` between 1 and 3.


Replay controller
=================

The replay controller (``flm_replay_ctrl``) runs on the ungated clk_core. It
registers the ``rl_*`` inputs first and then decides acks and NAKs in a one-cycle
loop. That loop compares the registered sequence number with the sequence
numbers of all 25 slots in parallel and selects the start address of the
matching slot from constants. The terms below are used in the rules.

* A flit is stored from the start of its build until it is retired.
* A flit is started when the mapper takes it (``send_take``). Replays count.
* The window is the stored flits that have been started at least once, oldest first.
* A flit boundary of the read side is a cycle in which the mapper may start a flit.

.. rubric:: Storage and sequence

1. Replay slots 0 to 24 are used in order and wrap. The packer may start a new
   flit while fewer than 25 flits are stored and fewer than two built flits are
   unsent. No flit starts in the slot that the read side took last while that
   slot's reads may still be in progress. That hold ends at the next take or
   when the mapper has no flit active and no beat in flight. It never waits for
   the lanes, because an ack of the newest flit during a replay of the oldest
   can leave nothing to send while a partial lane word waits in the shifter.
2. The first flit built after the link starts has sequence number 0, and each
   new flit takes the next number modulo 1,024. A replayed flit is sent
   bit-identical to its first transmission, with the same header.

.. rubric:: Acks and NAKs

3. An ack with sequence *a* retires the window flit with sequence *a* and every
   older flit (ACKS + 1). An ack that matches no window flit is ignored
   (IGNORED + 1).
4. A NAK with sequence *n* that matches a window flit retires every older flit
   and makes a rewind to *n* pending (NAKS + 1). A NAK for the oldest flit
   retires nothing and still rewinds. A NAK that matches no window flit is
   ignored (IGNORED + 1).
5. An ack and a NAK in one cycle are applied in that order, so the NAK is judged
   against the window that the ack leaves.
6. Acks and NAKs for flits that are built but not started, stale, duplicate or
   outside the window all match no window flit.

.. rubric:: Rewinds

7. A pending rewind is taken at the next flit boundary of the read side. The
   read side then starts the target and the flits after it in sequence order,
   and new flits follow the newest stored one.
8. A later rewind, from a NAK, the timer or a full window, replaces a pending
   one. A NAK during a replay is a new rewind taken at the next flit boundary.
9. A flit retired before the read side reaches it is skipped, and the read side
   goes on from the oldest flit still stored. If an ack retires the target of a
   pending rewind, the rewind moves to the oldest flit left in the window, or is
   dropped if the window is empty.
10. The replay timer counts clk_core cycles while the window is not empty, and
    keeps counting during a replay. It clears when an ack or NAK retires a flit
    and when any rewind is taken. The timer is 0 after the edge at which it
    clears or at which a flit starts in an empty window, adds one at each later
    edge while the window is not empty, and expires in the cycle in which it
    equals REPLAY_TIMEOUT (not 0), so the rewind to the oldest window flit is
    pending from the next edge (TIMEOUTS + 1) and the timer clears. An expiry in
    the cycle in which a rewind is taken still makes a new rewind to the oldest
    window flit pending. An ack or NAK of the same cycle is applied first, so a cycle
    in which a flit retires never expires the timer.
11. When 25 flits are stored, the read side has started all of them since the
    last rewind taken, and no rewind is pending, a rewind to the oldest window
    flit is made pending at once. With acks withheld the window is therefore
    sent again and again in order, and the lanes never stop inside a codeword.
    These replays count in REPLAYED_FLITS and not in TIMEOUTS.

.. rubric:: Link state

12. The link states are STOPPED, RUNNING and DRAINING. The CTRL enable reaches
    clk_core through a two-flop synchroniser (``enable_sync``).
13. STOPPED changes to RUNNING in the cycle in which ``enable_sync`` = 1,
    ``link_idle`` = 1, no flit is between its start at the packer and its
    commit to the replay buffer, and at least seven cycles have passed since
    the core reset ended (section Resets). This is the enable rise. In that
    cycle the controller captures the lane width and the replay timeout, and
    resets the sequence number, the slot pointers, the window, the timer, the
    count of flits started since the enable, the piggybacked ack valid bit and
    any pending NAK request.
    Built flits that were never started are discarded.
14. RUNNING changes to DRAINING when ``enable_sync`` = 0. While draining, the
    packer takes no transaction flit and builds only empty flits. The ingress
    buffers keep the flits they hold until the next enable. Whether a flit that
    is being built when the drain begins takes further transaction flits is
    free, and its slot-valid mask always tells. A flit begun while draining
    stays empty even when the link stops before its last beat is built,
    because it is never sent and would lose what it took.
15. DRAINING changes to STOPPED at a flit boundary of the read side when the
    count of flits started since the enable, replays included, is a multiple of
    12\ *W* and no stored flit carries a transaction flit. Acks, NAKs and the
    timer keep working while draining. An ack reaches this condition from the
    second edge after the edge that samples it. A flit started at the sampling
    edge or the edge after it is sent, and if its start makes the count a
    multiple of 12\ *W* the drain goes on to the next multiple. A link that
    never gets its transaction flits acknowledged never stops.
16. Once STOPPED, no flit starts, acks and NAKs are ignored (IGNORED + 1 each)
    and the timer is off. If ``enable_sync`` returns to 1 while draining, the
    link still drains to STOPPED and restarts by rule 13.
17. ``link_idle`` is set when the window, the read pipeline, the distributor,
    every lane buffer and every lane output register are empty. Every stop
    therefore leaves the lanes on a codeword boundary that is also a lane word
    boundary.

The reference model (``model/flm_model.py``) applies these rules at flit
granularity, and its replay cases in ``tests/cases`` follow from it.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 15 12 45 28

   * - Clock
     - Period
     - Source and entry
     - Domain
   * - ``clk_core``
     - 1.0 ns
     - Fabric PLL, center of the north edge
     - Everything but the register port
   * - ``clk_cfg``
     - 5.0 ns
     - Management PLL, asynchronous to clk_core, east edge
     - ``flm_regs``
   * - ``scan_clk``
     - 10.0 ns
     - Tester, north edge beside clk_core, scan shift only
     - Every scan flop in mode ``shift``

In mode ``func``, ``test_mode`` and ``scan_en`` are 0 and the lane width is
static configuration held in a clk_core register. In mode ``shift`` both are 1,
the ``flm_clock_mux`` at the root of each domain selects scan_clk, and every ICG
passes the clock through its test enable. Setup uncertainty is 30 ps and hold
uncertainty 10 ps, with 5% OCV on cells and nets and 10% on the SRAMs, whose
Liberty view is typical only. Timing figures that rest on that view are
estimates.

The clk_cfg to clk_core crossings are the CTRL enable (two-flop synchroniser),
the width and timeout fields (captured at the enable rise while they are held
stable by the register load rule), and the counter snapshot handshake. The
crossings back are the running and idle status bits and the snapshot
acknowledge, each through two flops, and the snapshot data, which is held while
the acknowledge is high.

Scan chains
-----------

Every flop but the 14 synchroniser flops is swapped to ``SDFHx*`` after
synthesis and stitched after global placement into sixteen chains.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Flops
     - Contents
   * - 0
     - 59
     - every clk_cfg flop, nothing else
   * - 1 to 15
     - 929 or 930
     - the clk_core flops, cut into 15 bands of equal count by placed height,
       south to north, each ordered east and back west

Chain *k* runs from ``scan_in[k]`` through each flop's SI and QN to
``scan_out[k]``. SDFH has only QN, so the data inverts at every flop and a
chain of odd length returns its input inverted. SE of every scan flop and of
every inferred clock gate is on ``scan_en``. The synchronisers, the two reset
synchronisers among them, stay out of the chains, so no chain ends on a
synchroniser's first stage. The stitching lists the chains in its report and
stops on a flop left out, a chain that mixes clocks or a synchroniser in a
chain. A shift simulation of the routed netlist checks every chain.

After the clock tree, each chain keeps its flops but is reordered by clock
leaf. Its two bands are cut into 40 um windows, visited east and back west,
and inside a window the flops that share a leaf driver follow each other,
latest leaf first. Consecutive flops then mostly share a clock, or the next
one is clocked earlier, so a scan link rarely needs a hold delay cell. The
chains' wire grows from about 25 mm to about 69 mm (trial on the placement of
run 8). The order of the routed netlist is listed in the tree stage's report.


Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low. Each is synchronised on both
edges by ``flm_reset_sync``, two flops without asynchronous clear, which gives
``reset_sync_n`` in its own domain. The port handshakes drop first and the
internal reset follows.

* ``tl0_ready`` and ``tl1_ready`` are flops that load 0 at every edge at which
  the core ``reset_sync_n`` is 0, and ``cfg_ack`` likewise in clk_cfg.
* The internal reset is ``reset_sync_n`` inverted and registered once more. It
  is active high and synchronous and clears every control flop. Datapath
  registers carry no reset, and every valid bit that qualifies them is a
  control flop.
* While the core ``reset_sync_n`` is 0 or the core reset is 1, every regional
  gate enable and every hand-written local enable is forced on, so that the
  synchronous reset reaches every flop behind a gate.

A core reset alone stops the link, clears all replay state and every counter,
and empties the lanes. The register values are kept, so if CTRL enable is 1 the
link restarts with sequence 0 once the reset ends. A counter read in flight
completes during or after the reset, with either the value before the reset or
a count from zero after it.

A cfg reset alone clears CTRL enable, so the core drains and stops as for a
disable. The width and timeout fields keep their values, and a counter read in
flight is dropped without an acknowledge.

The enable is cleared from the first clk_cfg edge at which ``reset_sync_n`` is
0, like ``cfg_ack``, and the core takes no enable rise in the first seven
cycles after its own reset ends. When both pins fall together, the cleared
enable is then 0 in clk_core by about 23 ns after the pin edge, even with a
metastable first flop in each synchroniser, while the core can start no sooner
than 26 cycles after it. The link therefore stays stopped after both resets.
Without the hold, a core reset of minimum length could end before the enable
falls, and a flit built in that gap would carry transaction flits and keep the
link running through a whole drain. Both resets may be asserted and
released in any order, and the outcomes at the ports are given in the interface
specification, section Requests that meet.

The minimum length of each reset is the longest chain of clock edges that it
must cover, counted from the fall of the pin.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - clk_core cycles
     - clk_cfg cycles
   * - Pin sampled, one cycle of phase and two synchroniser flops
     - 3
     - 3
   * - Registered reset and forced enable flops
     - 1
     - 1
   * - ICG latch opens and the first gated edge clears the units
     - 1
     -
   * - Snapshot request flop cleared
     -
     - 1
   * - Core sees the request fall and lowers its acknowledge
     -
     - 1
   * - Acknowledge back through the clk_cfg synchroniser
     -
     - 2
   * - Total to clear the domain and its handshake
     - 5
     - 8

The core has a further condition. A snapshot acknowledge raised just before a
core reset can still be on its way to clk_cfg, which takes it up to three
clk_cfg cycles (15 clk_core cycles) later. After the reset the core answers the
still-raised request again and reloads the snapshot, so the reset must outlast
that path to avoid changing the snapshot while clk_cfg takes it. The snapshot
is never loaded during the reset itself. One more cycle
covers the phase of the release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset
     - Minimum length
   * - ``rst_core_n``
     - 16 clk_core cycles
   * - ``rst_cfg_n``
     - 8 clk_cfg cycles

The release passes through the same synchroniser, so the internal reset lasts
about as long as the pin is low and each minimum also covers the chain in the
table.


Floorplan
=========

The outline is about 5:1, pressed between the transaction layer along the north
edge and the PHY along the south edge. The sizes come from the first synthesis
of the full RTL at ``LANE_BUFFER_DEPTH`` 1, after the scan flop swap.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Quantity
     - Value
     - Derivation
   * - Standard cells
     - 10,652 um²
     - 60,694 cells after synthesis, flops swapped to SDFH
   * - SRAMs
     - 4,494 um²
     - 16 × 8.36 × 33.6 um
   * - Core area at 52% utilization
     - 29,132 um²
     - (10,652 + 4,494) / 0.52
   * - Core outline
     - 385.3 × 75.6 um
     - height 75.6 um (56 rows of 1.35 um), width from the area
   * - Die outline
     - 389.7 × 79.9 um
     - 2.16 um margin on each side, aspect 4.9
   * - Center gap for mapper, shifter and distributor
     - 134.8 um wide
     - 5,123 um² of their cells at 0.70 density over the 54.6 um below and beside the SRAM row
   * - Ports
     - 2,152
     - north 1,031, south 968, west 78, east 75

The planned size is about 61,000 cells after synthesis (60,722 at the frozen
RTL) and about 68,800 instances placed before the clock tree, of which about
4,200 are tap cells and the rest logic, port buffers and repair buffers, at
``LANE_BUFFER_DEPTH`` 1. The shifter alone takes about 24,000 cells (its 8-stage
rotator, the window merge and the registered, copied selects that 1.0 GHz
needs), and the column CRC about 10,700. At buffer depth 1 each lane is about
1,000 cells, the least the lanes allow, and depths 2 and 3 add about 300 and
600 cells a lane with no change in rate.

The SRAMs stand upright in one row across the middle band, with their pins on
the long west edge on M4. They are placed in eight pairs with the pin edges of
each pair facing a shared channel, four pairs west of the center and four east,
and the center of the die from the middle band to the south edge is left for
the shifter. The channel of a pair holds its write and read data registers and
its pointer copy.

The write side is bit-sliced into eight columns, west to east. Column *n*
holds bits 64\ *n* to 64\ *n* + 63 of both ingress ports, their slot selection,
and the pair that it writes, which is SRAM 1 + *n* (beat bits 64 + 64\ *n*, even
slots) and SRAM 9 + *n* (beat bits 576 + 64\ *n*, odd slots) for *n* = 0 to 6.
Column 7 holds SRAM 8 and SRAM 0, the second of which takes the header and the
carried end of each odd slot. The ingress pins sit above their own column, so
only the header, control and CRC bits travel sideways. The column CRC trees
come to several thousand cells, more than the north band holds beside the
ingress buffers, so they are placed below the pairs. Band heights are set from
the cell count of the first synthesis.

The read side gathers all 1,024 bits from the eight channels into the shifter,
512 from each side, through one register stage. The lanes sit in the south band
under the innermost pairs, lanes 0 and 1 west of the shifter and lanes 2 and 3
east, with their pins on the south edge below them. ``flm_replay_ctrl`` and
``flm_counters`` sit at the center beside the clock root, and ``flm_regs`` at the
east end with its pins. The west pins feed the center controller directly,
since 500 ps of input delay leaves time for about 175 um of buffered wire.

The shifter's window write is the densest wiring of the block. A shift of 0 to
1,024 bits in steps of 4 has stages of 4, 8, up to 1,024 bits, so a layout with
the bit index along one axis has 4 + 8 + … + 1,024 = 2,044 wires crossing its
middle. The kit's tracks give the following capacity.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layers
     - Pitch
     - Tracks per um, after the 0.25 adjustment
   * - M4 and M6 (horizontal)
     - 48 and 64 nm
     - 27.3
   * - M5 and M7 (vertical)
     - 48 and 64 nm
     - 27.3

Laid out along the long axis, the window would need 2,044 / 27.3 = 75 um of
height before power straps, more than the core's height. A fold of the bit
index onto the short axis, with the long shift distances on M5 and M7, was
planned for that reason. The placer does not lay the window out in one line,
though: it spreads the shifter over about 130 by 46 um, and with the global
router's reserve on M4 and M6 lowered from 25% to 10% (M2 15%) the first
layout routes globally with no overflow. The fold is not built, and stays the
cure if the center crowds again.


Power grid
==========

VDD and VSS at 0.7 V run as one mesh from the M1 and M2 cell rails to straps
on M9, where each M9 strap is a block pin. Sign-off feeds each net over its M9
pins and holds the static drop to the specification's 2% a rail (14 mV). The
drop from the chip's bumps to these pins adds to it, so the block takes a
share of 10 mV and leaves 4 mV to the chip. M8
and M9 carry no signals, so their straps cost no routing. The signal cost of
the grid lies on M5, M6 and M7, and M6 is the busiest of them (166 mm of
routed wire in run 8, against 74 mm on M5 and 9 mm on M7).

Current
-------

The figures are those of the sign-off power check on the routed database of
run 8, with the assumed 2.5 mW added to each SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current a rail
     - Density
   * - SRAM, each of 16 (5.27 mW Liberty, 2.5 mW assumed)
     - 7.77 mW
     - 11.1 mA
     - 39.5 uA/um2
   * - Standard cells
     - 77.1 mW
     - 110 mA
     - 4.5 uA/um2
   * - Block
     - 201.5 mW
     - 288 mA
     -

Cells draw about the same everywhere (4.2 uA/um2 in the center gap, 5.0 beside
the macro row). The SRAMs draw 62% of the current at nine times that density,
so the drop is worst at an SRAM unless a cell with a large current stands far
from a strap.

Resistances
-----------

Sign-off takes the kit's resistances, which the technology LEF does not carry.
They are the platform's resistance per micron at minimum width, and M7's value
for M8 and M9. The extraction rules give 0.338 and 0.356 ohm a square for M8
and M9, so these two are slightly pessimistic.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Ohm a square
     - Via above
     - Ohm a cut
   * - M1, M2
     - 1.268, 0.832
     - V1, V2
     - 17.2
   * - M3, M4
     - 0.654, 0.487
     - V3, V4
     - 17.2, 11.8
   * - M5
     - 0.463
     - V5
     - 11.8
   * - M6
     - 0.380
     - V6
     - 8.2
   * - M7
     - 0.401
     - V7
     - 8.2
   * - M8, M9
     - 0.401
     - V8
     - 6.3

Current leaves an M9 strap through V8 and V7 into the M7 strap below it, which
is the only path from M8 down to M6. M7 carries it along the short axis to the
M6 straps, M6 carries it along the long axis to the M5 straps, and M5 feeds the
via stacks down to the rails and, over each SRAM, its M4 supply pins.

Drop in run 8
-------------

The drop of each layer was found by raising that layer's resistance by 10% in
a static analysis (OpenROAD analyze_power_grid) of the final database of run 8,
with sign-off's resistances, M9 pins and instance power. That analysis gives
16.08 mV on VDD and 16.96 mV on VSS, as sign-off does (2.30% and 2.42%), and the
shares below add up to within 1% of those totals.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Element
     - VDD at u_sram_6
     - VSS at (115.3, 62.6)
     - Estimate by hand
   * - M1 and M2 rails, V1
     - 0.01 mV
     - 5.20 mV
     - 4.8 mV
   * - V2 to V4, M3 and M4
     - 1.32 mV
     - 2.57 mV
     - 2.5 mV
   * - M5
     - 0.71 mV
     - 1.14 mV
     - 0.6 mV
   * - V5
     - 0.21 mV
     - 0.15 mV
     -
   * - M6
     - 9.16 mV
     - 4.47 mV
     - 8.9 mV
   * - V6
     - 0.72 mV
     - 0.57 mV
     - 0.3 mV
   * - M7
     - 3.26 mV
     - 2.30 mV
     - 1.9 mV
   * - V7, M8 and V8
     - 0.56 mV
     - 0.45 mV
     - 0.2 mV
   * - M9
     - 0.00 mV
     - 0.00 mV
     - 0

The hand estimates are for the VDD case, apart from the rail and via stack,
which are for the VSS case. At u_sram_6 the M7 straps of VDD stand 9.7 and
11.9 um from the macro's center, and seven M6 straps cross the macro. Each
carries a seventh of 11.1 mA, drawn across the macro's width, sideways to
both M7 straps. A strap of resistance r per micron fed from both ends drops
I r a b / (a + b) at a load I that lies a and b from its ends. With r = 1.32
ohm/um this gives 8.9 mV, nearly all of the 9.16 mV found. M7 adds about
0.74 ohm/um over up to 5.4 um between M8 crossings and carries the SRAM's
share with a column of cells.

The VSS worst point is a row end in the channel between u_sram_4 and
u_sram_12. The rows there are 7.6 um long between the two halos, and with M5 at
5.4 um they hold one strap of each net. The column's clock buffer (BUFx24, 60
uW, 86 uA) stands 2 um from that strap. Over M1 and M2 in parallel
(27.9 ohm/um) this drops 4.8 mV, and the 123 uA through the strap's via stack
(20 ohm) drops another 2.5 mV.

So M6 carries more than half of the SRAM's drop, in proportion to the M7
pitch, and the cell worst case is set by the channel rows' one M5 strap.

Grid
----

The grid is set as follows, in order of cost.

* M8 and M9 cost no tracks. M9 takes the pitch of M7 with each M7 strap under
  an M9 strap of its net, so that M8 carries no current sideways, and M8 goes
  to 5.4 um, which halves the M7 run between feeds.
* M7 at 10.8 um halves the longest M6 run to 5.4 um and puts a strap of each
  net over or beside every SRAM. By the estimate above this takes the M6 share
  at u_sram_6 from 8.9 mV to 1.4 to 3.5 mV at equal width, depending on where
  the straps fall over the macro. M7 is the least used signal
  layer. The offsets let the last strap pair at the east end fit inside the
  core beside u_sram_0, which otherwise has M7 on its west side only.
* M5 at 2.7 um gives each channel row two or three straps of each net, which
  bounds the rail run of a column clock buffer to 2.7 um (6.5 mV at most, and
  1 to 2 mV where it stands between straps).
* Each M5 strap's via stack down to the rails leaves an M3 patch 90 nm wide
  centred on the strap. An offset of 0.297 um and a spacing of 0.096 um centre
  both nets' straps on M3 tracks, so that each patch covers three tracks and
  leaves the next ones at the layer's 18 nm minimum spacing; the floorplan
  check (``make check-floorplan``, ``grid_tracks``) holds every supply shape on
  M3 to that.
* M6 is then narrowed from 0.288 to 0.16 um, the next width the kit allows,
  which gives back a third of its tracks for 2 to 3 mV of the margin.

The M7 straps stay at 0.544 um, and the cut pitches of the connections above
M6 stay at 0.078 um (M6 to M8) and 0.114 um (M8 to M9). M8 and M9 keep 1.0 um
between straps, the technology LEF's spacing for wide metal.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - Layer
     - Run 8, width at pitch
     - Grid, width at pitch
     - Share, VDD
     - Share, VSS
   * - M1, M2 rails
     - 0.018 um, every row
     - unchanged
     - 0.00 mV
     - 0.01 mV
   * - V2 to V4
     - stacks at each M5 strap
     - unchanged
     - 1.52 mV
     - 1.53 mV
   * - M5
     - 0.12 at 5.4 um, 0.12 at 1.08 um over SRAMs
     - 0.12 at 2.7 um, 0.12 at 1.08 um over SRAMs
     - 0.49 mV
     - 0.48 mV
   * - V5
     - 2 cuts
     - 4 cuts
     - 0.83 mV
     - 0.84 mV
   * - M6
     - 0.288 at 5.4 um
     - 0.16 at 5.4 um
     - 4.59 mV
     - 4.23 mV
   * - V6
     - 28 cuts
     - 14 cuts
     - 0.72 mV
     - 0.63 mV
   * - M7
     - 0.544 at 21.6 um
     - 0.544 at 10.8 um
     - 0.77 mV
     - 0.47 mV
   * - V7, M8, V8
     - M8 1.6 at 10.8 um
     - M8 1.6 at 5.4 um
     - 0.16 mV
     - 0.14 mV
   * - M9
     - 1.6 at 21.6 um
     - 1.6 at 10.8 um
     - 0
     - 0
   * - Total
     -
     -
     - 9.14 mV, 1.31%
     - 8.40 mV, 1.20%

The shares come from the same analysis, with the grid built by pdngen on the
final database of run 8 in place of its own, and the same instance power.
Rebuilt so, run 8's own grid gives 2.30% and 2.42% again. The worst points are
now SRAMs (u_sram_15 on VDD, u_sram_12 on VSS), and the worst cell is at 0.90%.
M6 remains the largest share. With M6 kept at 0.288 um (and run 8's offsets
on M7 and M9) the grid gives 1.00% and 0.82%, for 4.7 points more of the M6
tracks.

Tracks
------

A track counts as taken where its center line passes within the minimum
spacing and half the minimum width of a supply shape. Shares are of the core's
track length.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Grid
     - M5
     - M6
     - M7
   * - Run 8
     - 11.2%
     - 14.1%
     - 5.6%
   * - This grid
     - 16.2%
     - 9.4%
     - 11.6%

The north and south pins stand on M7 at the die edge. 236 of the 1,999 lie
within an M7 strap's column and must turn onto M6 in the 2.16 um margin, against
119 in run 8, which routed without a marker.

Limits of the derivation
------------------------

The figures rest on run 8's placement, activity and typical-only SRAM view.
Runs 10 and 11, the release runs of releases 1.0 and 1.1, built this grid and
routed through it: run 11's sign-off run measured 1.30% (9.12 mV) on VDD and
1.20% (8.38 mV) on VSS (run 10 the same within 0.01 mV), against the
1.31% and 1.20% derived here, and its DRC deck, which ran on 63 of the die's
312 windows, found no marker in the new V5 and V6 arrays among the rules it
judges. Sign-off holds every M9 pin at the supply along its whole length.
Above this block, the drop from the bumps to these pins adds to it, and the
chip's budget must allow for it.

Clock trunk and gating
======================

clk_core enters at the center of the north edge, passes ``flm_clock_mux`` and a
root buffer, and runs along a trunk on the long axis, east and west. Seven
regional gates (``flm_clock_gate``) sit early on the trunk beside the root.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Gated clock
     - Loads
     - Extent
   * - ``clk_ingress``
     - Ingress buffers, packer, CRC
     - full width, own trunk
   * - ``clk_bank``
     - SRAM clock pins, write and read data registers, pointer copies
     - full width, own trunk on M6 and M7
   * - ``clk_mapper``
     - Mapper, shifter, distributor
     - center
   * - ``clk_lane[0]`` to ``clk_lane[3]``
     - One lane each
     - under the innermost pairs

The replay controller, the counters and the synchronisers stay on the ungated
root clock. Each gate enable is a flop in the top on the root clock that loads
the unit's ``busy`` or the reset force, where ``busy`` is computed from the
unit's registered state only, never from a port input of the same cycle. A
gated clock therefore resumes two edges after ``busy`` rises. A lane's gate is
off only when the lane is unused at the current width, or when its output
register and buffer are empty and no push is pending, because ``phyK_ready``
arrives too late to decide the coming edge.

The gate's clock pin is early on the trunk while its enable flop is clocked at
the leaves, so the enable loses the difference in latency, about 250 to 290 ps
at SS. It
drives the latch directly from a flop placed beside the gate, which leaves
about 500 ps of setup slack at SS.

The enable slack of each regional gate in run 11, the release run of release
1.1 (commit 0af3834), on its routed database with extracted parasitics in ``func``
(``make clock-targets-final``, which writes the list of every gate's enable,
local gate copies included, beside its report). The clock at CLK is the
gate's capture clock latency and the launch is the late clock arrival at the
enable flop, both at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Gate
     - Clock at CLK, SS (ps)
     - Launch, SS (ps)
     - Slack SS (ps)
     - Slack TT (ps)
     - Slack FF (ps)
   * - ``u_ingress_gate.u_icg``
     - 75.9
     - 314.9
     - 569.5
     - 674.9
     - 730.9
   * - ``u_bank_gate.u_icg``
     - 76.5
     - 312.8
     - 565.3
     - 672.8
     - 730.5
   * - ``u_mapper_gate.u_icg``
     - 77.9
     - 329.8
     - 541.3
     - 652.0
     - 710.7
   * - ``g_lane_gate[0].u_lane_gate.u_icg``
     - 112.9
     - 313.2
     - 581.6
     - 689.0
     - 746.1
   * - ``g_lane_gate[1].u_lane_gate.u_icg``
     - 136.0
     - 310.2
     - 582.3
     - 689.4
     - 747.1
   * - ``g_lane_gate[2].u_lane_gate.u_icg``
     - 163.1
     - 327.9
     - 590.3
     - 695.6
     - 752.2
   * - ``g_lane_gate[3].u_lane_gate.u_icg``
     - 141.2
     - 328.1
     - 619.3
     - 712.6
     - 760.0
   * - ``u_bank_gate.u_icg_sram`` (SRAM twin)
     - 135.8
     - 312.8
     - 632.3
     - 722.6
     - 767.0

Every regional gate meets its enable with over 500 ps at every corner. Of the
1,174 local gates and gate copies, none misses at any corner in run 11. The
worst at SS is 1.4 ps, at a copy of the replay controller's
``u_replay_ctrl.cell_2989`` whose enable comes from lane 2's output valid flop.
TT and FF have their worst at copies of a lane 1 gate (144.5 and 218.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock target
     - Limit
     - Plan
   * - Insertion delay, port to every flop and SRAM clock pin
     - 350 ps
     - 368 ps at SS (stage budget in the trunk plan)
   * - Skew across the clk_core domain, the spread of mid arrival over every
       clk_core flop and SRAM clock pin
     - 80 ps
     - 65 ps at SS and 56 ps at FF (trial tree)
   * - Each region's built latency against its planned latency
     - 25 ps
     - given in the trunk plan
   * - clk_core flops behind a regional or local gate
     - at least 85%
     - 96.5% (13,463 of 13,945, built)

The built design has 13,945 clk_core flops, of which 13,463 sit behind a
regional or local gate. The 482 ungated flops are the sequence table and the
replay controller, the replay timer, the counters and snapshot, and the
synchronisers and gate enable flops. The SRAM clock pins are moved from the stock macro tree
onto the bank's own tree. The far SRAMs are about 175 um from the root, which is
why the bank trunk runs on M6 and M7.

Trunk plan
----------

The trunk plan is written before clock tree synthesis and is read by the flow
and by the clock target check. The machine-readable copy lists the root, the
trunk line, the ungated stage and each regional gate with its position and
planned latency at both corners.

.. list-table::
   :header-rows: 1
   :widths: 18 40 20 11 11

   * - Region
     - Gate
     - Position (um)
     - SS (ps)
     - FF (ps)
   * - root
     - ``u_core_clock_mux`` output, one root buffer beside it
     - 194.8, 75.0
     -
     -
   * - ungated
     - ``clk_ungated_gates_buffer`` and ``clk_ungated_flops_buffer``
     - 194.8, 70.2
     -
     -
   * - ingress
     - ``u_ingress_gate.u_icg``
     - 189.0, 70.2
     - 315
     - 210
   * - bank
     - ``u_bank_gate.u_icg``
     - 192.0, 67.5
     - 305
     - 210
   * - mapper
     - ``u_mapper_gate.u_icg``
     - 197.6, 67.5
     - 320
     - 210
   * - lane 0, 1, 2, 3
     - ``g_lane_gate[K].u_lane_gate.u_icg``
     - 186.0, 189.0, 200.6, 203.6 at 64.8
     - 335, 315, 320, 315
     - 220, 205, 200, 205

Every clk_core sink sits the same number of stages below the root. One root
buffer beside the mux drives the seven regional gates (ICGx4), the bank's SRAM
twin and two ungated stage buffers (BUFx16f), one for the ungated local gates
and one for the ungated flops. The tree builder builds each regional gate's
net and each ungated stage net down to the local gates, or to the local
buffers (BUFx4f) that take the ungated flops in groups formed like the local
gates' groups. Synthesis gives one local gate to each enable, however
many flops it has. The flow splits each local gate's flops by halving along
the longer side until a group has at most 24 flops within 12 um, and gives each
group a copy of the gate (ICGx3) at its centroid that drives the group with no
tree below it. A regional gate's own flops get copies of the regional gate in
the same way, on the regional gate's net, so the enable is applied twice with
no change to the gated clock. The SRAM clock pins hang on one buffer per
channel, fed by a repeater trunk along the top of the SRAM row at y = 66 um
from the bank's SRAM twin. Every cell on the clock path is SLVT.

The tree builder skips nets that already hold a buffer, so the stage cells
come off the root net while it runs and the root buffer and SRAM trunk are
added afterwards. Double spacing is applied to the trunk only (the root nets,
the SRAM trunk and the regional and ungated levels above the local gates). The
branches are then balanced top down with delay buffers at their roots, one per
40 ps by which a branch's latest sink is more than 30 ps before its node's,
four rounds at most. A pad's delay depends on the slew at the end of the wire
it sits on, so each round is timed, and its buffers come off any branch that
they make later than the tree's latest sink before padding; padding thus
never raises the insertion. Each region's mean latency at SS, midway between
early and late arrival as the region check reads it, is then raised toward the
plan by small pads (BUFx2) ahead of its regional gate, one a round, until it is
at least 5 ps over its planned latency, since extraction after routing reads
the regions earlier than the placement estimates. A region pad comes off again
if it takes its region more than 25 ps over the plan, or the region's latest
sink more than 10 ps past the tree's latest before padding. In ``shift`` both
clocks come from scan_clk through the two clock muxes. Delay buffers at the
clk_cfg root then raise the hold slack of the paths that leave the clk_cfg
tree (into clk_core registers and to the outputs): a buffer goes in while that
slack is under 10 ps and stays only if it raises it, and the hold repair after
it mends what the paths into the tree lose with delay cells. After the tree
this is judged on placement estimates, after global route on global-route
parasitics, which time the two trees' clock nets from their routes.

The stage budget below gives each stage's delay at SS and FF, late arrival
with OCV, on a regional gate's path. Stages that the tree of run 8 also had
carry run 8's routed means (extracted parasitics). The local gate stage
is the trial tree's, since the local gate copies of run 8 drove a tree of their
own.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Stage
     - SS (ps)
     - FF (ps)
     - Source
   * - Port and port buffer
     - 24.5
     - 14.6
     - run 8
   * - Clock mux
     - 29.2
     - 17.5
     - run 8
   * - Root buffer and trunk wire
     - 31.0
     - 20.8
     - run 8
   * - Regional gate or ungated stage buffer
     - 26.1
     - 14.5
     - run 8
   * - Levels above the local gates, five or six
     - 162.0
     - 112.0
     - run 8
   * - Local gate copy with its flops
     - 55
     - 38
     - trial tree
   * - Balancing buffers
     - 40
     - 25
     - trial tree
   * - Total, latest path
     - 368
     - 243
     -

The budget misses the 350 ps insertion target at SS by about 20 ps, and more
on a path with six levels, since the stage figures are means. The levels
between a regional gate and its local gates take nearly half of it. The
full-width regions (ingress, bank) need those levels for their width, and the
compact regions (mapper, lanes) are balanced to them. A region's built
latency is the mean mid arrival of its sinks.
The region latencies of the plan come from a trial tree built by these steps
on the placement of run 8, whose regions' mean latencies were 304 to 334 ps
at SS and 202 to 218 ps at FF, with its latest flop at 372 ps at SS and skews
of 65 ps at SS and 56 ps at FF.

Trunk plan against the built tree
---------------------------------

``make trunk-compare`` compares the plan with the routed tree of run 11, the
release run of release 1.1 (commit 0af3834), on its extracted parasitics, in one session a corner; a short
excerpt of its reports is kept with the run's record. A region's built latency
is the mean mid arrival of its sinks.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Region
     - Planned SS (ps)
     - Built SS (ps)
     - Planned FF (ps)
     - Built FF (ps)
   * - ingress
     - 315
     - 316.9
     - 210
     - 219.9
   * - bank
     - 305
     - 306.1
     - 210
     - 208.2
   * - mapper
     - 320
     - 325.8
     - 210
     - 217.2
   * - lane 0
     - 335
     - 311.9
     - 220
     - 208.4
   * - lane 1
     - 315
     - 320.4
     - 205
     - 208.5
   * - lane 2
     - 320
     - 327.2
     - 200
     - 208.9
   * - lane 3
     - 315
     - 319.8
     - 205
     - 209.0

Every region is within the 25 ps tolerance at SS and FF, the largest
difference being lane 0's, 23.1 ps early at SS. Every regional gate and the
SRAM twin were placed within 1.5 um of the plan. The stage buffer of the
ungated local gates (``clk_ungated_gates_buffer``) was placed 84.9 um from its
planned position (275.0, 42.3 against 194.8, 70.2).

The stage budget against the built stage delays of run 11, late arrival, mean
over the sinks' paths through each stage. The comparison's own budget column holds run
8's measured stage delays at finer grain; the rows here join its stages to the
budget's.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Stage
     - Budget SS (ps)
     - Built SS (ps)
     - Budget FF (ps)
     - Built FF (ps)
   * - Port and port buffer
     - 24.5
     - 24.6
     - 14.6
     - 14.7
   * - Clock mux
     - 29.2
     - 23.1
     - 17.5
     - 14.0
   * - Root buffer and trunk wire
     - 31.0
     - 44.5 (28.8 and 15.7)
     - 20.8
     - 32.2 (17.2 and 15.0)
   * - Regional gate, ungated stage buffer
     - 26.1
     - 29.9, 18.9
     - 14.5
     - 16.8, 12.0
   * - Levels above the local gates
     - 162.0
     - 144.7 (two to four)
     - 112.0
     - 100.4
   * - Local gate copy with its flops
     - 55
     - 50.3 (47.5 and 2.8)
     - 38
     - 35.5 (33.0 and 2.5)
   * - Balancing buffers, where placed
     - 40
     - 59.5
     - 25
     - 38.2
   * - Total, latest path
     - 368
     - 389.6
     - 243
     - 262.4

The built tree is over budget in the trunk wire (15.7 ps against 4.9 at SS)
and in the balancing buffers, and its latest sink, at 389.6 ps, misses the
350 ps target at SS by 40 ps; at FF, 262.4 ps is 19 ps over the budget and
within the target. The levels above the
local gates came out 17 ps under plan. The ungated flops reach their local
buffers through five tree levels (145.7 ps at SS) rather than the regional
levels, and arrive at 315.2 ps on average at SS, inside the regions' range
(306.1 to 327.2 ps). The skew of 87.6 ps at SS runs from a bank flop
(``u_bank.column_rd_addr[18]``, 272.6 ps) to a mapper flop
(``u_mapper.second_q[493]``, 360.2 ps): the full-width regions alone spread
over 67 ps (bank), 50 ps (ingress) and 70 ps (mapper).

RTL freeze
==========

The RTL is frozen at commit 495e67f (``LANE_BUFFER_DEPTH`` 1). Its last two
changes came from layout and sign-off reports: the packer's slot selects take
a per-column copy of the empty-only level, and the running status bit is
registered before it crosses to clk_cfg. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded with it. At the
52% starting utilization this RTL gives a core of 385.344 by 75.600 um and a
die of 389.664 by 79.920 um.
