====================================
Shaoxing-FLM interface specification
====================================

This document specifies what is seen at the ports and registers of ``flm``.
Transaction flits enter on two valid/ready ports on clk_core, link flits leave
as ten-bit symbols on four 240-bit lanes with a ready each, the receive link
layer reports acks and NAKs as single-cycle events, and a request/acknowledge
register port on clk_cfg sets the lane width and link enable and reads the
counters. The units, rates, replay rules and resets behind these ports are
given in the Shaoxing-FLM specification.


Ports
=====

Budgets apply in mode ``func`` and count from the mean clock arrival at the port
registers, with hold judged at a minimum external delay of 0. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. In mode ``shift``
every port is held to 2.0 ns on scan_clk.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 11 13 38

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - 1.0 GHz core clock, north edge center
   * - ``rst_core_n``
     - in
     - 1
     - async
     - 500 ps in
     - Core reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - 200 MHz register clock, east edge
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - 500 ps in
     - Register reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 100 MHz tester clock, scan shift only
   * - ``scan_en``
     - in
     - 1
     -
     - 500 ps in
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - 500 ps in
     - Selects scan_clk at the clock muxes, 0 in ``func``
   * - ``scan_in[15:0]``
     - in
     - 16
     - scan_clk
     - 500 ps in
     - Scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - scan_clk
     - 500 ps out
     - Scan chain outputs
   * - ``tl0_valid``, ``tl1_valid``
     - in
     - 1
     - clk_core
     - 400 ps in
     - Transaction flit offered
   * - ``tl0_data``, ``tl1_data``
     - in
     - 512
     - clk_core
     - 400 ps in
     - Transaction flit
   * - ``tl0_ready``, ``tl1_ready``
     - out
     - 1
     - clk_core
     - 400 ps out
     - Port can take a flit, from a flop
   * - ``phy0_valid`` to ``phy3_valid``
     - out
     - 1
     - clk_core
     - 550 ps out
     - Lane word present
   * - ``phy0_data`` to ``phy3_data``
     - out
     - 240
     - clk_core
     - 550 ps out
     - Lane word, 24 ten-bit symbols
   * - ``phy0_ready`` to ``phy3_ready``
     - in
     - 1
     - clk_core
     - 500 ps in
     - Lane takes the word
   * - ``rl_ack_valid``
     - in
     - 1
     - clk_core
     - 500 ps in
     - Ack from the receive link layer
   * - ``rl_ack_seq``
     - in
     - 10
     - clk_core
     - 500 ps in
     - Last flit received correctly by the far end
   * - ``rl_nak_valid``
     - in
     - 1
     - clk_core
     - 500 ps in
     - NAK from the receive link layer
   * - ``rl_nak_seq``
     - in
     - 10
     - clk_core
     - 500 ps in
     - First flit to resend
   * - ``rl_rx_seq_valid``
     - in
     - 1
     - clk_core
     - 500 ps in
     - Our receiver's last good flit is updated
   * - ``rl_rx_seq``
     - in
     - 10
     - clk_core
     - 500 ps in
     - Sent as the piggybacked ack
   * - ``rl_rx_nak_valid``
     - in
     - 1
     - clk_core
     - 500 ps in
     - Our receiver asks the far end to replay
   * - ``rl_rx_nak_seq``
     - in
     - 10
     - clk_core
     - 500 ps in
     - Sent as the NAK message
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - 2.0 ns in
     - Request, held until acknowledged
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - 2.0 ns in
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 6
     - clk_cfg
     - 2.0 ns in
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - 2.0 ns in
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - 2.0 ns out
     - One-cycle acknowledge, from a flop
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - 2.0 ns out
     - Read data, valid while ``cfg_ack`` is 1

The module has one parameter, ``LANE_BUFFER_DEPTH`` (1 to 3, default 1). In the
RTL the scan chains are not yet stitched, ``scan_in`` is unused and ``scan_out``
is tied to 0.


Handshakes
==========

Ingress
-------

A transaction flit transfers at a clk_core edge at which ``tlN_valid`` and
``tlN_ready`` are both 1. The transaction layer may change valid and data at any
edge, since only transfer edges count. ``tlN_ready`` comes from a flop and is 1
whenever the port's two-entry buffer will have a free entry after the edge, in
any link state. While the link is stopped or draining the buffer fills and
holds its flits until the next enable. Flits from one port are delivered in the
order of transfer.

Lanes
-----

``phyK_valid`` is 1 while lane K's output register holds a word, and the PHY
takes the word at an edge at which ``phyK_valid`` and ``phyK_ready`` are both 1.
Valid and data hold until the word is taken, and every word is delivered exactly
once. Lanes stall independently. Words are pushed into all active lanes
together, so the counts of words taken on two active lanes never differ by more
than ``LANE_BUFFER_DEPTH`` + 1. A lane unused at the current width never
asserts valid. Valid carries no framing, and it may fall between any two words.

Receive link layer
------------------

Each cycle with ``rl_ack_valid``, ``rl_nak_valid``, ``rl_rx_seq_valid`` or
``rl_rx_nak_valid`` at 1 is one event with the sequence number of that cycle.
Acks and NAKs act by the replay rules of the Shaoxing-FLM specification, section
Replay controller. An ``rl_rx_seq_valid`` event updates the value that later flits
carry as their piggybacked ack. An ``rl_rx_nak_valid`` event makes a NAK request
pending, which exactly one flit then carries as its NAK message. A newer request
replaces one not yet carried.

Register port
-------------

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
and holds all of them until it samples ``cfg_ack`` = 1 at a rising edge of
clk_cfg. That edge completes the transfer. ``cfg_ack`` is 1 for exactly one
cycle per request. In the cycle after the completing edge the master may lower
``cfg_req`` or present the next request with ``cfg_req`` still high, and the
first edge after the completing edge samples the new request. One transfer is
in flight at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Completing edge, with C0 the first edge that samples the request
   * - CTRL, STATUS, REPLAY_TIMEOUT, unused addresses, any write
     - C2, so ``cfg_ack`` is 1 in the cycle after C1
   * - Counter read
     - typically C4 to C8, never later than C12 while the core is out of reset

A write has taken effect by its completing edge. ``cfg_rdata`` is meaningful
only in the cycle in which ``cfg_ack`` is 1 for a read, and it is 0 from C4 of a
cfg reset until a read completes.


Link flit contents
==================

The bit layout of a link flit is given in the Shaoxing-FLM specification,
section Link flit. Its fields are filled as follows.

Each of beats 0 to 3 has an even slot (2\ *b*) and an odd slot (2\ *b* + 1), and
beat 4 has slot 8. A port has a flit for a beat when its buffer holds one in the
cycle in which that beat is built, and each port gives at most one flit a beat.
A priority bit, set to port 0 by the core reset and kept across link starts, chooses between the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Offer
     - Slots filled
   * - Beats 0 to 3, both ports
     - Even slot from the priority port, odd slot from the other port, priority toggles
   * - Beats 0 to 3, one port
     - Even slot from that port, odd slot empty, priority toggles if that port had priority
   * - Beats 0 to 3, neither
     - Both empty
   * - Beat 4
     - Slot 8 from the priority port if it has a flit (priority toggles), else from the other port if it has one, else empty
   * - Any beat while draining
     - Every slot empty

The sequence number follows the replay rules. The piggybacked ack is the latest
``rl_rx_seq`` seen, and its valid bit is set if an ``rl_rx_seq_valid`` event has been
seen since the link started. While the valid bit is 0 the ack field is 0, since
the link start clears both. The NAK message carries the pending request. Both
are taken when the flit's beat 0 is built. A flit carries the last event
sampled at least two edges before its beat 0 is built, and beat 0 is built
between the start of the second flit before it and its own start. A later flit
never carries an older value. A
replayed flit is bit-identical to its first transmission, including its
piggybacked ack and NAK message. The flit type is 0.

CRC-32
------

The CRC field is defined by the following serial computation over the flit
bits in order, with the CRC field itself taken as 0. The hardware computes the
same value a beat at a time.

.. code-block:: python

   crc = 0xFFFFFFFF
   for j in range(5120):
       feedback = ((crc >> 31) & 1) ^ bit[j]      # bit[5088] to bit[5119] read as 0
       crc = (crc << 1) & 0xFFFFFFFF
       if feedback:
           crc ^= 0x04C11DB7
   # flit bit 5088 + i = (crc >> i) & 1, with no final inversion

As a reference value, a flit with sequence 0, every slot empty, and no valid
piggybacked ack or NAK message (the first flit after an enable with no traffic)
has the CRC 0xA497112D.


Symbol stream and lanes
=======================

The message of a flit is its bits 0 to 5,119 followed by 20 zero pad bits, 5,140
bits or 514 symbols. Symbol *i* of a message is message bits 10\ *i* to
10\ *i* + 9, with bit 10\ *i* as symbol bit 0. The stream is the messages of the
flits in the order they are sent, back to back, so a lane word may hold the end
of one message and the start of the next. Stream symbols are numbered *m* = 0,
1, 2 and so on from the first symbol after the link starts.

At width *W* (1, 2 or 4) lanes 0 to *W* − 1 are active and symbol *m* goes to
lane *m* mod *W*. Each lane takes its own symbols in order, 24 to a word. The
lane's *n*-th symbol is placed in its word *n* / 24 at bits 10(*n* mod 24) to
10(*n* mod 24) + 9. At x1, lane 0 word *w* is therefore stream bits 240\ *w* to
240\ *w* + 239. Words are never partial, so the last symbols of a stream that
does not end on a lane word boundary wait in the block until more symbols
arrive. Every stop of the link ends on a boundary of both a codeword and a lane
word.

The reference model ``model/flm_model.py`` computes flits, CRCs, symbols and
lane words bit-exactly and applies the replay rules at flit granularity.
``model/gen_cases.py`` writes its directed cases to ``tests/cases`` as files
for ``$readmemh``, each describing its own word layout in its header comment.


Registers
=========

The register port addresses 32-bit words. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Addr
     - Name
     - Access
     - Bits
   * - 0x00
     - CTRL
     - RW
     - [0] enable, reset 0. [2:1] width: 0 for x1, 1 for x2, 2 for x4.
   * - 0x01
     - STATUS
     - RO
     - [0] link running (the link is not STOPPED). [1] link idle, 0 from the first flit's start, within 20 clk_core cycles of the enable rise.
   * - 0x02
     - REPLAY_TIMEOUT
     - RW
     - [15:0] clk_core cycles without ack progress before a timer rewind, 0 turns the timer off.
   * - 0x10
     - TX_FLITS
     - RO
     - Flits started, replays included
   * - 0x11
     - REPLAYED_FLITS
     - RO
     - Flits started as replays
   * - 0x12
     - TL0_FLITS
     - RO
     - Transaction flits accepted on port 0
   * - 0x13
     - TL1_FLITS
     - RO
     - Transaction flits accepted on port 1
   * - 0x14
     - ACKS
     - RO
     - Acks that retired at least one flit
   * - 0x15
     - NAKS
     - RO
     - NAKs acted on
   * - 0x16
     - TIMEOUTS
     - RO
     - Replay timer expiries
   * - 0x17
     - IGNORED
     - RO
     - Acks and NAKs that matched no window flit, including every ack and NAK while stopped

Access rules:

* The width field and REPLAY_TIMEOUT load only when the stored enable bit is 0
  before the write. The write that sets enable may also set the width, and a
  write while enable is 1 leaves both fields alone.
* Width code 3 is ignored and the field keeps its value.
* The width field and REPLAY_TIMEOUT are not reset by ``rst_cfg_n`` and are
  unknown after power-up, so both must be written before the first enable.
* The core captures both fields only at the enable rise, so a value written
  while the link is running or draining is used from the next start.
* A write to a read-only or unused address is ignored, a read of an unused
  address returns 0, and both are acknowledged like a plain register.
* STATUS is registered in clk_core, passes through two-flop synchronisers and
  lags the core by up to three clk_cfg cycles.
* Write data bits 16 to 31 are not stored, since no writable field lies above
  bit 15.

The counters are 32 bits wide, wrap, are cleared only by ``rst_core_n``, and
count across link enables. A counter read copies the addressed counter into a
held snapshot through a four-phase handshake between the domains, and returns
the count at one clk_core edge between the first edge that samples the request
and the completing edge. ``TX_FLITS`` and ``REPLAYED_FLITS`` count when the
read side starts a flit, which can be a few cycles before its first symbol
reaches the lanes. IGNORED counts each ignored ack and each ignored NAK, so an
ack and a NAK ignored in one cycle add 2.


Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource, or states that the order is free. Rules cited by number are the
replay rules of the Shaoxing-FLM specification, section Replay controller. For
the resets, E1 is the first clk_core edge after a pin edge and C1 the first
clk_cfg edge, and each count moves one edge later if the first synchroniser
flop goes metastable.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Both ingress ports offer in one beat
     - Both are taken by the slot table above, the priority port in the even slot. Order between ports follows that table, and order within a port is kept.
   * - Ingress transfer while stopped or draining
     - Accepted into the buffer and held until the next start. ``tlN_ready`` falls when the buffer is full.
   * - Ack and NAK in one cycle
     - The ack is applied first (rule 5). A NAK for a flit that the ack retired is ignored.
   * - NAK during a replay
     - A new rewind, taken at the next flit boundary of the read side (rule 8). The replay in progress stops at that boundary.
   * - NAK outside the window
     - Ignored, IGNORED + 1. This covers a sequence not yet started, already retired, or never used.
   * - Stale or duplicate ack
     - Ignored, IGNORED + 1, and nothing retires.
   * - Ack ahead of a replay, or retiring a rewind target
     - Retired flits are skipped and a pending rewind moves to the oldest flit left in the window, or is dropped if none is left (rule 9).
   * - Timer expiry during a replay
     - A new rewind to the oldest window flit, taken at the next flit boundary (rules 8 and 10).
   * - Timer expiry with an ack or NAK in the same cycle
     - The ack and NAK are applied first. If either retires a flit, the timer clears and does not expire.
   * - Full window with acks withheld
     - The 25 window flits are sent again in order, oldest first, for as long as no ack arrives (rule 11). A late ack moves the replay on by rule 9, and new flits follow.
   * - Ack or NAK while stopped
     - Ignored, IGNORED + 1 each.
   * - Two NAK requests from our receiver before a flit carries one
     - The newer replaces the older, and one flit carries it.
   * - ``rl_rx_seq_valid`` event near a flit's build
     - Which value the flit carries is free, and values never go backwards from flit to flit.
   * - Register write during a counter read
     - Cannot meet on the port, since one transfer is in flight at a time. A plain access right after a counter read is not delayed by the handshake returning to idle, and a counter read may wait for it.
   * - Counter event during a counter read
     - The value returned is the count at one edge between the first sampling of the request and the completing edge.
   * - Link disable during traffic
     - The link drains (rules 14 and 15). Every transaction flit that a link flit took before the drain began is sent and acknowledged. Those still in the ingress buffers, at most two a port, wait for the next enable. The lanes stop on a codeword and lane word boundary after a multiple of 12\ *W* flits.
   * - Enable raised again during the drain
     - The drain completes, and the link restarts with sequence 0 once ``link_idle`` is set.
   * - Enable raised and lowered before the first flit starts
     - The link stops at once with nothing sent if no built flit carries a transaction flit, since 0 is a multiple of 12\ *W*. Otherwise it sends them and drains as for a disable.
   * - Width write while enabled
     - The enable bit takes the written value and the width keeps its old value.
   * - Width write during the drain
     - The enable bit is already 0, so the field loads, and the core keeps the old width until the next enable rise.
   * - Enable with a width never written
     - Not allowed. The lane outputs are undefined.
   * - Core reset alone
     - ``tlN_ready`` is 0 after E3, stays 0 until E3 after the release and follows its buffer from then on. A transfer at E1 to E3 completes and its flit is lost with the contents of the buffers. ``phyK_valid`` is 0 after E4, whatever ``phyK_ready`` does, so a word can still be taken at E4 and the words not taken are lost. Acks and NAKs are not seen during the reset. Those sampled from E4 after the release are. The registers keep their values, and if enable is 1 the link restarts with sequence 0 after the reset.
   * - Cfg reset alone
     - ``cfg_ack`` is 0 after C3 until the internal reset has ended, three edges after the release. An access acknowledged at C1 to C3 completes. A write that is not acknowledged may or may not have changed the width or timeout. CTRL enable is 0 after C3, so the link drains and stops. A counter read in flight is dropped.
   * - Both resets together
     - Each domain behaves as above and the counters clear. If the cfg pin falls no later than the core pin, the link stays stopped until enable is written. If it falls later, the core may restart the link before the enable clears, and the link then drains and stops as for a cfg reset alone. The resets may be released in either order, and an enable written while the core is still in reset starts the link after the core reset ends.
   * - Counter read and core reset
     - The read completes during or after the reset, with either the value before the reset or a count from zero after it.
   * - Counter read and cfg reset
     - The read is dropped without an acknowledge. The next counter read waits for the core's acknowledge to fall.
   * - Access in the first cycle after a reset
     - A transaction flit offered from the first cycle after the core release transfers at E4 after the release at the earliest. A register request presented from the first cycle after the cfg release is first sampled at C4 after the release, so a plain access completes at C6.
