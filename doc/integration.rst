==============================
Shaoxing-FLM integration notes
==============================

``flm`` sits between the transaction layer along its north edge and the PHY
gearbox along its south edge, with the receive link layer on the west and the
management register master on the east. These notes give what the neighbours
and the chip must provide beyond the port behaviour in the Shaoxing-FLM
interface specification.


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
* A core reset alone in mid-traffic. The lanes stop inside a codeword, the words
  held in the block are lost, and the link restarts at sequence 0 if enable is
  still 1.

A width change is made by writing CTRL with enable 0, waiting until STATUS shows
running 0 and idle 1, restarting the PHY and the far end, and then writing CTRL
with enable 1 and the new width. A link whose transaction flits are never
acknowledged keeps draining and never reaches running 0, and only a core reset
then stops it.

Every restart begins again at sequence 0, so the receive link layer must restart
its own sequence with the link, and no ack or NAK of the previous run may reach
the ``rl_*`` inputs once the enable rises again. A stale ack could otherwise
retire a flit of the new run that was never delivered.


Ack round trip
==============

The replay window holds 25 flits, which is 160 cycles at the required x4 rate
of 6.4 cycles a flit. A flit's slot is free again only when its ack has come
back, so the whole round trip from the start of a flit to the ack that retires
it must fit in that time. The design review counts about 80 of those cycles for
framing and queueing at both ends, which covers building and queueing the flit,
sending it, the far end taking in the whole codeword, and the ack waiting for
and riding in the far end's next flit. The rest of the round trip must stay
below about 80 clk_core cycles (80 ns) at x4. This covers both PHYs, the channel
and our receive link layer up to ``rl_ack_valid``. At x2 and x1 the window
lasts 320 and 640 cycles, so the limit is looser. A longer round trip does not
break the link. The packer then waits for room and the rate falls, and with
acks delayed long enough the full window is sent again.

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
them needs a disable first. STATUS lags the core by a few clk_cfg cycles, so the
master polls it rather than reading it once.


Resets
======

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and are synchronised inside
the block on both edges. Each must be held low for at least its minimum length,
which is derived in the Shaoxing-FLM specification, section Resets. They may be
asserted and released in any order. A cfg reset alone disables the link and
keeps the width and timeout, so the master must write enable again afterwards.
A core reset alone keeps the register values and restarts the link by itself if
enable is 1, and the PHY and far end then need the restart above.


Clocks and pins
===============

``clk_core`` enters at the center of the north edge with ``scan_clk`` beside
it, and ``clk_cfg`` enters on the east edge with the register port. The
insertion delay from the clk_core pin to every flop and SRAM clock pin is at
most 350 ps (planned about 280 ps), which the chip clock tree balances against
its other loads. The transaction layer's pins are on the north edge above the
column that takes their bits (bits 64\ *n* to 64\ *n* + 63 of both ports over
column *n*, west to east). The lanes are on the south edge, lanes 0 and 1 west
of the center and lanes 2 and 3 east. The receive link layer and the scan ports
are on the west edge and the register port on the east edge.


Scan
====

There are sixteen scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted by ``scan_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` at 1.
``test_mode`` switches the clock mux at the root of each domain to scan_clk,
and ``scan_en`` opens every clock gate through its test enable. Chain 0 holds
the clk_cfg flops only, and chains 1 to 15 share the clk_core flops, so no
chain crosses a clock domain. Synchroniser and reset synchroniser flops are not
in any chain. The scan flops have an inverting output, so data inverts between
successive flops of a chain. In functional use ``test_mode`` and ``scan_en``
must be held at 0. Until the chains are stitched, ``scan_out`` is tied to 0.


Power
=====

The supply pins are on M9, and signals use M1 to M7 only. The block holds its
own static IR drop to 2% per rail from its pins, with 2.5 mW assumed per SRAM.
The drop of the chip grid above it adds to that figure.
