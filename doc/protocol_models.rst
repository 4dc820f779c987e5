=======================
Replay protocol models
=======================

The replay rules of the Shaoxing-FLM specification (section Replay controller)
were model-checked in Murphi before ``flm_replay_ctrl`` was written. Two models
cover them. The message model holds the acks, NAKs and replays exchanged by the
transmit side and the far end, one message at a time. The pipeline model holds
``flm_replay_ctrl`` cycle by cycle, with its input register, all of its tables
and only the stalls and bypasses that the specification states, in an
environment of packer, replay buffer, mapper, link and far end. Both run at the
smallest size at which requests collide: three replay slots and sequence
numbers modulo 8.

``make model`` runs both with rumur (``model/murphi/run.sh``). The generated C
is compiled with ``-O2 -mcx16`` and checked on four threads. The script also
replays every counterexample listed below with its rule switched off, and fails
unless each one is reported again. A missing rumur, a verifier that does not
build or a run past five minutes is a failure.


Message model
=============

The transmit side keeps its stored flits as a queue, oldest first, with a count
of started flits (the window), a read position and a pending rewind. The packer
appends a flit while fewer than three are stored and fewer than two are unsent,
with or without a transaction, and only empty flits while draining. The mapper
starts the pending rewind, the next replay or the next new flit. The forward
link holds two flits in order and may corrupt either. The far end accepts only
the flit it expects, answers a gap or a corrupted flit with one NAK until the
expected flit arrives, and acks cumulatively, also for duplicates. The reverse
link holds two messages in order and may lose any. The enable rises and falls
at any time, and the link drains and stops by the rules, with a stop unit of two
flits in place of 12\ *W*.

A message that its receiver cannot expect is an error. For the transmit side
these are an ack of a flit never started and a NAK of a flit beyond the first
unstarted one. An ack or NAK at most three flits behind the window is stale, and
a NAK of the first unstarted flit answers a corrupted duplicate. Both are
ignored. For the far end a flit is an error unless it is the expected one, one
of the two after it or one of the three before it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Meaning
   * - Transaction order
     - Every transaction reaches the far end once and in order (ids modulo 4).
   * - Nothing lost at a stop
     - At every start the far end holds every transaction built before it, and no discarded flit carries one.
   * - Window
     - At most two unsent flits, the read position inside the store, and a pending rewind always names a stored, started flit.
   * - Unexpected messages
     - As above, checked at each receiver.
   * - Way forward
     - From every state the link can leave DRAINING, and every transaction can reach the far end.


Pipeline model
==============

The controller state follows the RTL register by register: the input register
for ``rl_ack_*`` and ``rl_nak_*``, the sequence table, the stored, started and
transaction bits of each slot, the write, retire and read pointers with their
sequence numbers, the sequence number of the next new flit, the pending flag,
the slot last taken and its hold, the unsent and committed counts, the count of
flits started since the enable, the timer, and the output registers
``send_valid``, ``send_replay``, ``build_allowed`` and ``build_empty_only``. One
rule is one clock cycle. It applies the registered ack and NAK with the ack
first, retires, rewinds on a NAK, a timer expiry or a full window, moves the
read pointer on a take and clamps it past retired flits, ends the hold on the
slot last taken at the next take or once the mapper's read of it is over, and
computes every output register from the next state as the RTL does.
``build_allowed`` reads the registered table, so a retired slot frees one cycle
late.

The packer builds whenever ``build_allowed`` is 1, taking one cycle to build and
one more to commit, and writes the flit into the replay buffer model. The mapper
may take a flit at most every second cycle and reads it for two cycles after the
take. The forward link carries one flit, delivered good or corrupted in the
next cycle. The far end is that of the message model. Its acks and NAKs return
on separate single-entry paths, so either can overtake the other, a newer ack
replaces one still on its way, and a NAK can be lost. At each start the far end
and the reverse link restart with the link.

The lanes enter the model only through ``link_idle``. Messages of 514 symbols
fill whole lane words of 24\ *W* symbols only in groups of 12\ *W*, and after
any other count the tail of the last message waits in the shifter window until
the next one completes its word. The model's stop unit of two flits stands for
that group, so ``link_idle`` is 1 when no flit is being read or on the link and
the count of flits started since the start is even.

Every state is stored with the oldest flit at slot 0 and sequence number 0,
since the rules use only differences of slots and of sequence numbers. The
model runs twice, with REPLAY_TIMEOUT at 2 cycles and with the timer off, since
one run with both settings took more than five minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Meaning
   * - Buffer contents
     - Every take finds its slot committed and holding the flit with the expected sequence number. No flit starts in a stored slot or in the slot that the mapper is reading.
   * - Retire only what arrived
     - A flit retires only after the far end accepted it.
   * - Tables and pointers
     - The retire and read pointers name window slots with the sequence numbers that they carry, a pending rewind names a window flit, and the read pointer is at the next new flit whenever no replay is due.
   * - Counts
     - At most two unsent flits and never more committed than unsent.
   * - Nothing lost at a stop
     - No flit discarded at a start carries a transaction.
   * - Way forward
     - From every state the link can leave DRAINING with no transaction flit stored, and can reach RUNNING again, so neither the drain nor the start's wait for ``link_idle`` can hang.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 12 20

   * - Run
     - Setting
     - States
     - Time
     - Result
   * - Message model
     -
     - 22,444,712
     - 138 s
     - No error
   * - Pipeline model
     - REPLAY_TIMEOUT 2
     - 425,781
     - 89 s
     - No error
   * - Pipeline model
     - Timer off
     - 581,976
     - 114 s
     - No error

The eight counterexample replays take at most 107 s each. With the timer off the
pipeline still makes progress after a lost NAK, because the packer keeps
building until the window is full and the full-window rewind then resends the
oldest flit.


Findings
========

Each counterexample below is what a model reports with its rule switched off.
The bench case that covers it is given with it.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Counterexample
     - Rule
     - Bench case
   * - A transaction flit is built, and the enable falls before the mapper takes it. The count of started flits is 0, a multiple of 12\ *W*, and the window is empty, so the link stops and the flit is discarded at the next start.
     - The drain stops only when no stored flit, started or not, carries a transaction (rule 15).
     - Lower the enable in each cycle between the build of a transaction flit and its first take, and check that every accepted transaction arrives before the stop.
   * - A timer rewind to flit 0 is pending and the ack of flit 0 arrives before the next flit boundary. The rewind names a free slot.
     - An ack that retires a rewind target moves it to the oldest flit left, or drops it when the window is empty (rule 9).
     - Issue a NAK of *n* while a flit is on the lanes and an ack of *n* or later before its end. The replay starts at the ack plus one, or no replay follows.
   * - After a stop and a new start a NAK of the previous run arrives. It names a flit that the new run has not started, and an ack could retire one that never arrived.
     - After a stop, no ack or NAK of the previous run may reach the ``rl_*`` ports once the enable rises again, and the far end restarts its sequence with the link (integration notes).
     - Acks and NAKs presented while stopped are ignored and counted in IGNORED.
   * - The enable rises again one cycle after a stop while the packer still builds a flit started in the stop cycle. Its commit arrives after the start and counts as a committed flit of the new window, so slot 0 would be offered before it is written.
     - The enable rise also waits until no flit is between its start and its commit.
     - Lower and raise the enable with the shortest gap so that the start meets a flit in the CRC stage, and check that the first flit after it is sequence 0 with a good CRC.
   * - With the window full the full-window rewind replays the oldest flit, whose slot is also the next write slot. An ack retires it during that replay and the packer starts a new flit in the slot that the mapper is still reading.
     - No flit starts in the slot last taken while its read can still be in progress.
     - Fill the window with acks withheld, then ack the oldest flit in each cycle of its replay, and check that every replayed flit arrives intact.
   * - With that hold lasting until the next take, an ack of the newest flit during the replay of the oldest retires the whole window. Nothing is left to send and the only write slot is held, so the link stops for good.
     - The hold also ends when the mapper has no flit active and no beat in flight (rule 1).
     - As in the next row.
   * - With that hold ending instead when ``link_idle`` is 1, the same ack hangs the link whenever the count of started flits, replays included, is not a multiple of 12\ *W* once the replayed flit has started. Its tail waits in the shifter window for a lane word that no later flit completes, so ``link_idle`` stays 0 and the hold never ends.
     - The hold never waits for the lanes. Only the enable rise waits for ``link_idle`` (rules 1 and 13).
     - Fill the window with acks withheld, then ack only the newest flit in each cycle of the oldest flit's replay, at each width, in the first replay pass and in a later one, and check that new flits follow within a bounded number of cycles.
   * - The drain stops at a count of started flits that is not a multiple of 12\ *W*. The tail of the last flit stays in the shifter window, so ``link_idle`` never rises and the link cannot start again.
     - The drain stops only at a multiple of 12\ *W* started flits, which leaves whole lane words (rule 15).
     - Lower the enable at every residue of the count of started flits at x1 and at four residues at x2 and at x4, and check that the link stops and then starts again for the next case.


Decisions
=========

These choices were made in writing the models, and the RTL follows them.

* The transmit side judges an ack or NAK by sequence number against the window
  only. A stale ack or NAK is ignored without a look at how old it is.
* A flit that an ack or NAK retires while the read side is on its way to it is
  skipped, and a pending rewind moves with it (rule 9).
* The full-window rewind is made only when the read side has started every
  stored flit since the last rewind, so a replay in progress is never
  restarted by it.
* A timer expiry in a cycle in which an ack or NAK retires a flit is dropped,
  and a NAK of the oldest flit, which retires nothing, does not stop it.
* The IGNORED count takes 2 in a cycle in which both an ack and a NAK are
  ignored.
* ``build_allowed`` may stay 0 for one cycle after the retire that frees a
  slot, which lengthens the ack loop for the packer by a cycle and keeps its
  path short.
* The far end answers one error episode with one NAK. A lost NAK is recovered
  by the timer or, with the timer off, by the full-window rewind.


What the models leave out
=========================

The message model has no timing. Its timer may expire at any moment, which
covers every timeout, and its full-window rewind may come late. It carries one
transaction per flit and leaves out the ingress ports, the lanes, the counters
and the reset.

The pipeline model keeps 3 of the 25 slots, sequence numbers modulo 8 in place
of 1,024, and a stop unit of 2 flits in place of 12\ *W*. In both the window
stays below half the sequence space, which is what the compare relies on. The
packer, mapper and link are shortened to one or two cycles each, so their
relative timing is explored but not their real lengths. The mapper's read of a
flit, beats in flight included, is the two cycles after its take, and the hold
on its slot ends once they are over. Of the lanes only the partial lane word described
above is kept. Lane buffers, lane ready and the read-ahead limit are not
modelled, and the far end takes a flit whole in the cycle after its take, even
while its tail would still wait in the shifter window. The way-forward checks
show that progress can always be made, not that it comes within a bound, which
is the bench's to measure. Acks are not lost outright, only replaced by newer
ones. The timer runs with REPLAY_TIMEOUT 2 or off. The counters and event
pulses, the piggybacked ack and NAK request levels, the width capture and the
reset are not modelled. The short Verilator runs of the RTL and the top-level
bench cover them.
