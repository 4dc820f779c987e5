==========================
Shaoxing-FLM design review
==========================

The architecture was reviewed before design work against the requirements
alone. Each finding was shown by a failing case worked through by hand or by a
small cycle count, and the architecture was changed for each. Findings R1 to
R11 come from the first review and S1 to S5 from the second review of the
revised architecture. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``phyK_ready``, arriving 500 ps into the cycle, had to decide the four-lane accept, the window shift and the hold of the read pipeline across 150 um, about 470 to 500 ps against 470 ps on thousands of endpoints.
     - high
     - ``phyK_ready`` loads only its lane's output register. Each lane has a skid buffer, and the distributor accepts on a registered free-entry flag.
     - Port-path timing of ``phy*_ready`` at placement and sign-off, ``+test=lanes``, the lane and distributor cycle count at depths 1 to 3
   * - R2
     - A separate 20-bit pad write made six window writes a flit, 6.19 cycles a flit at x4, and a rotation of 1,088 bits that overran the window by 64.
     - medium
     - Beat 4 and its pad are written as one 1,044-bit write, with a shift of 0 to 1,024 bits.
     - ``+test=workload`` (``x4_cycles_per_flit`` near 5.35)
   * - R3
     - At x1 about 2,850 bits stood ahead of a replayed beat, so a NAK at the best phase reached the lanes after 17 cycles (10 at x2).
     - high
     - Read-ahead is capped by width and the rewind is taken at the next flit boundary. The channel read register is counted, and the word queue replaces a separate lane buffer stage, giving 8 cycles planned and measured. The wait for a flit in progress is taken as the contention that the target excludes. The review questioned that reading as a relaxation, so both figures are reported.
     - ``+test=nak`` (``nak_replay_cycles``, ``nak_replay_worst_cycles``)
   * - R4
     - Lane 2 held word A with ready low in cycle *n* − 1 and high in *n*. The enable registered at edge *n* blocked edge *n* + 1, so the PHY took A at *n* + 1 and again at *n* + 2.
     - high
     - A lane's gate is off only when the lane is unused, or empty with no push pending, decided from registered state.
     - ``+test=lanes`` (a stall released in every cycle at each width) on RTL and netlists
   * - R5
     - At x4, three flits then a disable left 90 zero symbols in the last group, and after re-enable every flit failed CRC at the far end.
     - high
     - After a disable, empty flits are sent until the count since the enable is a multiple of 12\ *W*, and the lanes stop with no fill. Width changes and core resets alone need a PHY restart, stated in the integration notes.
     - ``+test=drain`` (every residue at x1, several at x2 and x4)
   * - R6
     - At x4 with lane 3 stalled, a write of enable 0 and width x1 was captured while the last flit was in the shifter, so lanes 1 to 3 were gated with words inside.
     - high
     - The width is captured only at the enable rise, which waits for ``link_idle``.
     - ``+test=drain`` (width writes in each cycle of the drain, one lane stalled)
   * - R7
     - With the width reset below x4, the unused lanes' gates never opened during reset and ``phyK_valid`` stayed unknown. A reset with ``phy2_ready`` low let lane 2's words out after release.
     - high
     - Every regional and local enable is forced on during reset, and the minimum reset length covers the enable flops and ICG latches.
     - Four-state Icarus run, ``+test=reset_core`` (one lane stalled across the reset)
   * - R8
     - ``rst_core_n`` fell with ``tl0_valid`` and ``tl0_ready`` high, the registered reset cleared ready only at the second edge, and two flits were taken after the logic was cleared. ``cfg_ack`` could complete a write 10 ns into ``rst_cfg_n``.
     - medium
     - The readies and ``cfg_ack`` are cleared from the reset synchroniser one edge ahead of the internal reset, in the form revised by S4.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``+test=reset_both`` (a reset in every cycle of a transfer)
   * - R9
     - A linear window layout needs about 2,000 horizontal tracks at its midpoint against about 1,390 over the die height after straps, and the lanes filled the south-band center.
     - high
     - The window is folded with the long shifts on M5 and M7, and the lanes moved under the innermost pairs.
     - Track derivation in the specification, section Floorplan, and the congestion map of the first global route
   * - R10
     - The column CRC trees, about 16,000 XOR2, brought the north band to 57 to 72% against the 52% used to size the die.
     - medium
     - Partials are computed from the channel write data registers below the pairs and combined a cycle later. SRAM 15 writes late.
     - Density map at the first placement, cell count by unit at the first synthesis
   * - R11
     - Far-bank clock pins came to 290 to 360 ps of insertion. The write-side SRAM inputs missed hold at FF by about 10 ps (estimate). The ack round trip had no stated limit.
     - low
     - The bank trunk runs on M6 and M7, the channels leave room for hold buffers, and the round-trip limit is stated in the integration notes.
     - Insertion delay script, hold report at FF in sign-off, integration notes
   * - S1
     - With acks withheld, 25 flits were stored and sent and none could be built, so the last flit's final partial lane word stayed in the window. The far end never received that flit whole, and with REPLAY_TIMEOUT at 0 the link hung.
     - high
     - A full window with every flit sent and no rewind pending makes a rewind to the oldest flit at once (replay rule 11).
     - ``+test=replay`` (acks withheld), the replay message model run by ``make model``
   * - S2
     - A transaction flit of all-zero data could not be told from an empty slot, so the far end dropped it.
     - high
     - A slot-valid mask is carried in flit bits 4,672 to 4,680.
     - ``+test=ingress`` (all-zero transaction flits)
   * - S3
     - The link stopped at the first multiple of 12\ *W* flits after a disable. A transaction flit lost after that could not be replayed, since acks and NAKs are ignored once stopped and the next start reuses sequence 0.
     - high
     - The link stops only when no stored flit carries a transaction flit (replay rule 15).
     - ``+test=drain`` (a late NAK after the disable), the replay message model
   * - S4
     - ``tl0_ready`` was ANDed with a synchroniser output that fell with the pin, so it could fall just before an edge inside the transaction layer's setup window, and one side could count the transfer while the other did not. ``cfg_ack`` had the same fault.
     - medium
     - Both reset edges are synchronised. The readies and ``cfg_ack`` are flops that clear at the first edge after the synchroniser output falls, and the internal reset follows an edge later.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``+test=reset_both`` (at the minimum length, in every cycle of a transfer)
   * - S5
     - A width or timeout write while the link ran changed a field that the core captures across domains at the next enable rise, and a write during that capture could give a mix of old and new bits.
     - medium
     - The fields load only while the stored enable bit is 0, so they are stable from before each enable rise until the next disable.
     - ``+test=regs`` (load rules), ``+test=drain`` (width writes during the drain)

Status after the first layout
=============================

The first full pass (run 7) reached a routed block, and run 8 rebuilt its
clock tree. Findings whose cover needed a layout stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Id
     - Status
   * - R7
     - The four-state reset run passes on the RTL: no ready, lane valid,
       ``cfg_ack`` or regional gate enable is unknown from the third clk_core
       edge (fourth for the lane valids, third clk_cfg edge for ``cfg_ack``)
       after the reset pin falls. Two broken copies of the RTL fail it. The
       inferred local gates exist only after synthesis and are not covered.
   * - R9
     - The two-dimensional fold of the window was not built. It was replaced
       by the placer's own arrangement of the window with the global router's
       reserve on M4 and M6 lowered from 25% to 10% (M2 15%). Run 8 shows that
       this serves: global route with no overflow (M2 51%, M4 47%, M6 42%,
       M7 3% used) and detailed route with no marker after ten passes. The
       fold stays the cure if a later change crowds the center again.
   * - R11
     - The SRAM clock pins hang on one BUFx24 per channel, fed by a repeater
       trunk along the top of the SRAM row from the bank gate's twin;
       non-leaf clock nets route on M6 and M7. The SRAM input hold report at
       FF passes on the routed database of run 8 with its extracted
       parasitics (worst +10.1 ps, typical-only SRAM view). Insertion is
       404 ps at SS against its 350 ps target (774 ps in run 7, the first
       layout); the plan, Trunk plan, gives the tree.

Review of the revised clock plan and supply grid
================================================

The specification's sections Clock trunk and gating, Trunk plan and Power grid
were revised for run 9 and reviewed again against the requirements alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The stage budget sums to 368 ps at SS against 350 ps, and the trial
       tree's latest flop is at 372 ps. The budget adds mean stage delays,
       so a six-level path is nearer 383 ps.
     - high
     - None yet. The miss stands in the pending list with its figure (run 11,
       routed: 389.6 ps at SS). Removing a level above the local gates of the
       full-width regions is the next step.
     - ``make clock-targets-final``, ``make trunk-compare``
   * - T2
     - The plan gave no skew figure, and skew was not defined.
     - medium
     - Skew is defined in the specification as the spread of mid arrival over
       every clk_core flop and SRAM clock pin, and planned from the trial.
     - ``make clock-targets-final``
   * - T3
     - The balancing rule compares each branch only with its own node, so
       shortfalls of up to 30 ps can add up over levels past 80 ps without a
       buffer being added.
     - medium
     - None yet. The built skew is checked at every corner. The tree of run 9
       stays within 80 ps at its tree stage. The routed tree of run 11 stays
       within it at TT and FF (71.0 and 61.3 ps) but not at SS (87.6 ps).
     - ``make clock-targets``, ``make clock-targets-final``
   * - T4
     - A 40 ps balancing step at a region's root can move the region past the
       25 ps region tolerance if the built tree decides the other way at the
       30 ps threshold.
     - medium
     - None yet. The region check at both corners catches it. In run 11
       every region is within 25 ps at SS and FF, the largest difference
       being lane 0's, 23.1 ps early at SS.
     - ``make clock-targets-final``
   * - T5
     - A region's built latency was not defined.
     - medium
     - Defined in the specification as the mean mid arrival of its sinks.
     - ``make clock-targets-final``
   * - T6
     - The SRAM clock pins and their repeater trunk have no row in the stage
       budget, and the inner channels tap the trunk earlier than the outer ones.
     - medium
     - None yet. The SRAM pins count in the insertion and skew checks, and
       their hold at FF has its own check.
     - ``make sram-hold-final``, ``make clock-targets-final``
   * - T7
     - The enable of a regional gate loses about 250 to 290 ps at SS, not 200.
     - low
     - Corrected in the specification.
     - ``make clock-targets-final`` (enable slack of every gate)
   * - T8
     - The flop counts of the gated share estimate add up to 13,676, not 11,700,
       and the lanes' figure is for depth 2.
     - low
     - The estimate is replaced by the built count (13,479 of 13,945 gated).
     - ``make clock-targets-final``
   * - T9
     - The depth of the compact regions (mapper, lanes) comes from balancing to
       the full-width regions, not from their own width.
     - low
     - Corrected in the specification.
     -
   * - T10
     - The hand estimate of the M6 share at 10.8 um M7 pitch gives 1.4 to
       3.5 mV, not 0.9 mV.
     - low
     - Corrected in the specification. The analysed totals are unchanged.
     -
   * - T11
     - The block is held to the whole 14 mV while the drop above its M9 pins
       adds to it.
     - low
     - The specification gives the block a share of 10 mV, which the grid
       meets by its analysis (9.1 mV).
     - sign-off ``ir``
