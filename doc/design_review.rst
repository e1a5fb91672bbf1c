===========================
Cranberry-SIC design review
===========================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it and recomputing its budgets. Every fault below
comes with the case that shows it. The plan was fixed as the table says, and the
specification documents hold the result. A later change to the architecture gets
the same review.

Rows 1 to 11 come from the first review. Rows 12 to 15 come from a second review
of the plan, whose fixes brought in the halt-and-restart rule and the upright
stream buffers. Rows from 16 on were found while the specification was written. For
those, the last column names the run that must cover the case.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A stream buffer lying on its side has its M4 supply strips running north
       to south, parallel to the M5 straps, which never cross them. Twelve of
       the 16 mW of macro power would be unconnected, and the grid and drop
       checks fail.
     - Serious
     - The plan's fix (M6 straps with stacked vias over the stream buffers) is
       superseded by row 13. The stream buffers now stand upright, so their
       strips run east to west and take M5 straps like the coefficient buffers.
     - The first floorplan passes the unconnected-supply check in CI and the
       early sign-off. The first full sign-off shows macros, grid and drop clean
       for all eight macros.
   * - 2
     - A 12-bit estimate regenerates a QPSK point only up to
       2,047 x 2 / 2 / 16 = 128 sample steps, so a QPSK layer at 512 steps
       (-12 dBFS) is cancelled by 25%. 16QAM and 64QAM stop at -17 and
       -11 dBFS.
     - Serious
     - A 2-bit regeneration exponent code in the descriptor, with factors 1, 2,
       4 and 8, reaches full scale for every modulation (specification, section
       Exponent codes).
     - The fullscale case cancels a full-scale QPSK layer and a full-scale
       16QAM layer, checked bit for bit.
   * - 3
     - A core reset asserted asynchronously reaches ``s_smp_tready`` about
       100 ps after ``rst_n``, across an edge that the front end samples, so a
       beat can be repeated or skipped. The reset path can't meet a 4.5 ns
       budget against 889 ps either.
     - Serious
     - Both resets are synchronized for assertion too, so the handshake outputs
       change only on an edge. The resets are bounded by ``set_max_delay``
       instead of a port budget. The halt-and-restart rule now covers the
       stream side, since the block discards both streams after a core reset
       until software restarts it.
     - The core_reset and apb_reset runs reset each side alone in mid-traffic
       and access the block in the first cycle after release. Sign-off's
       crossing and constraint checks cover the reset paths.
   * - 4
     - The coefficient stream carries no position. After a core reset
       mid-segment (samples at PRB 41, coefficients at PRB 44) the weights slip
       by three PRBs for good, or the four coefficient slots fill with PRBs
       whose samples never come and the block hangs.
     - Serious
     - A 7-bit PRB index in the descriptor, checked by the coefficient ingress.
       The plan's resynchronization at the next segment start is replaced by
       the halt-and-restart rule of row 12.
     - The core_reset and framing runs reset the core mid-segment and drop a
       coefficient PRB, and check the status bits and the segment after the
       restart.
   * - 5
     - At three lanes the loop takes about 26 cycles and at two about 30,
       against 24. A lane's word needs two stream-buffer macros, and at three
       lanes a beat straddles two lanes. Picking the count nearest 50,000 cells
       could choose one that this pipeline can't deliver.
     - Serious
     - Only four lanes are supported. The RTL refuses any other ``LANES`` at
       elaboration, and a smaller count needs a new pipeline plan and review.
     - The trial synthesis records the cell count at four lanes in the runs
       table, with the lane decision and its reason.
   * - 6
     - A regeneration read on cycle 13 is replaced by the next subcarrier's
       read on cycle 19 while ports 1 to 3 still need it, so they subtract
       another subcarrier's residual.
     - Minor
     - The regeneration read is sampled on edge 17 (slot 1) and held from edge
       18 to 22. Slot 2 takes sample writes and slot 3 the write-back on
       edge 23.
     - Every case compares back-to-back subcarriers with the model bit for bit,
       and the RTL asserts the loop latency.
   * - 7
     - The loop budget had no slack. A registered write-back after port 3 lands
       on the sample-write slot, and the next free slot breaks 24 cycles.
     - Minor
     - The budget ends on edge 23 with one cycle to spare. A stage can be added
       only where another is removed.
     - The RTL asserts in every run that each write-back comes 23 cycles after
       its combine read and that no combine read hits a pending write-back.
   * - 8
     - The four coefficient slots include the PRB in process, so coefficients
       can run three PRBs ahead, not four. A fourth PRB ahead would overwrite
       weights that the current PRB still reads 48 cycles later.
     - Minor
     - Four slots, one in process and three ahead. A slot is freed after its
       PRB's last read.
     - The workload and stalls runs let coefficients run as far ahead as
       ``s_coef_tready`` allows, checked bit for bit.
   * - 9
     - The soft table and the configuration registers are clocked only when
       written, so a synchronous core reset while APB is idle doesn't reach
       them.
     - Minor
     - Every gate's enable includes the reset, except the soft table's. The
       soft table has no reset and keeps its contents, as the interface
       specification states.
     - The registers run resets the core while idle and reads every register
       back at its reset value.
   * - 10
     - A read acknowledged just before a core reset can return 0 with OKAY,
       because the acknowledge and the reset cross through separate
       synchronizers. A core reset shorter than about 37 cycles can let an
       access already answered with ``pslverr`` run after release.
     - Minor
     - The read-data holding register is outside the core reset, and the core
       reset lasts at least 45 cycles (four ``pclk`` periods). The bridge's
       rules in the interface specification now give the allowed outcomes
       (OKAY with the data, or ``pslverr`` with 0).
     - The reset_sweep run starts a core reset and an APB reset in each cycle
       of an APB transfer, at the minimum length, alone and together.
   * - 11
     - In ``func``, ``scan_out`` is driven at 889 ps and ``scan_in`` still
       reaches the scan inputs of the flops, so a 4.5 ns budget can't hold, and
       leaving them without delays leaves paths unconstrained.
     - Minor
     - ``scan_in`` and ``scan_out`` are gated by ``scan_mode``, so both are
       constant in ``func``. Scan budgets apply in ``shift`` only.
     - The early and full sign-off runs show the constraint checks clean in
       both modes.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - After a core reset the samples are paired with another segment's
       coefficients for good. At power-up the plan's sample ingress drops its
       first segment up to the first ``s_smp_tlast``, while the coefficient
       ingress keeps that segment's coefficients. Coefficients then run one
       segment ahead of the samples and no check sees it.
     - Serious
     - The block halts after a reset or a framing error and discards both
       streams. Software stops both sources at a segment boundary and writes
       ``CTRL.restart``, which empties the buffers. Each ingress then takes its
       next beat as the first beat of a segment.
     - The core_reset and framing runs.
   * - 13
     - Stream buffers rotated by 90 degrees can't be made in a FinFET process,
       whose gates all run one way. The macros have no GDS, so no layout check
       would object.
     - Serious
     - Macros are placed unrotated or mirrored only. The stream buffers stand
       upright, so the core must be taller than 84 um.
     - The floorplan check script in CI (macro orientation).
   * - 14
     - A PRB without layers looks like a lost PRB. The next PRB's index is then
       out of sequence, and the rest of the segment is dropped.
     - Serious
     - Every PRB carries one to four layers. A PRB without a scheduled user is
       sent as one layer of zero weights and estimates, and the demapper
       discards its symbols.
     - The layers case, with one-layer PRBs of zero weights.
   * - 15
     - A soft-table write can take effect although the bridge answers it with
       ``pslverr`` after a core reset, since the table has no reset.
     - Minor
     - Specified. After such an error the entry may hold the old or the new
       value, software rewrites it, and the model accepts both.
     - The reset_sweep run rewrites the table after each reset error.

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - With upright stream buffers the core must be taller than 84 um, which at
       4:1 and 46% needs more than 6,429 um2 of cells. If the trial synthesis
       gives 6,000 um2, the core is 82.6 um tall and the buffers don't fit.
     - Serious
     - The trial synthesis gave 5,522 um2 (6,393 um2 with scan flops and
       taps), below the threshold. The core keeps 4:1 and is raised to the
       buffers' height on the row grid (84.24 um), which gives 45.5% instead of
       46%. Upright buffers allow no closer figure, and rotated ones can't be
       made (row 13).
     - The floorplan check in CI (utilization within 1 point of 46%, macro
       orientation), and the runs record of the first whole sign-off.
   * - 17
     - PRB 7's second layer carries index 8 on all 16 beats. The ports of the
       layer agree with each other and the PRB's first beat was right, so the
       rules left open whether this is an error.
     - Minor
     - The index is checked on port 0 of every layer. A mismatch sets
       coef_index and halts the block.
     - The framing run, with one layer that carries a wrong index.
   * - 18
     - An early ``s_smp_tlast`` falls on the last beat of PRB 5 (beat 287).
       All 48 beats of PRB 5 have arrived, so it was open whether PRB 5 is
       processed.
     - Minor
     - The beat that carries a halting error is discarded. Only PRBs whose
       beats all arrived before the error on both streams are processed, so
       PRB 5 is dropped.
     - The framing run, which compares the symbols sent before the halt.
   * - 19
     - Software writes ``CTRL.restart`` at once after a halt while PRB 30,
       complete on both streams, is at its third layer. Its remaining
       subcarrier-layers are dropped and the demapper gets a partial PRB with
       no ``m_sym_tlast``.
     - Minor
     - Specified. A restart drops what is not yet dispatched. ``STATUS.busy``
       covers every PRB complete on both streams, and software waits for it to
       fall when it wants those symbols.
     - The framing run, restarting once after ``STATUS.busy`` falls and once
       without waiting.
   * - 20
     - ``presetn`` is asserted one ``pclk`` cycle after the request of an
       ``IRQ_ENABLE`` write has been raised. The core side performs the write,
       but the master never sees ``pready``. The rule that no access is
       repeated or invented didn't say whether the write took effect.
     - Minor
     - Specified. A write cut by ``presetn`` may or may not have been
       performed, and software treats it as not done.
     - The apb_reset run accepts both outcomes and checks that nothing else
       changed.
   * - 21
     - ``SEGMENT.last_prb`` is changed from 90 to 2 while the sample ingress is
       at PRB 40. Its count has passed the new end, and the rule that a change
       takes effect at once didn't say what the framing does.
     - Minor
     - Specified with bounds. The segment in progress may halt with smp_frame
       or coef_index and its symbols are not specified, the block doesn't
       hang, and after a restart it works with the new value. Software writes
       ``SEGMENT`` only while halted.
     - The registers run writes ``SEGMENT`` while running, restarts and checks
       the next segment.
   * - 22
     - Software clears seg_done in the core cycle in which the next segment's
       last symbol is transferred. If the clear wins, the event is lost and
       ``irq`` stays low.
     - Minor
     - The event wins, and the bit stays 1.
     - The seg_done_clear run. It takes each segment's last symbol on every
       core cycle from twelve before to twelve after a W1C write of seg_done,
       and checks that every event shows in ``IRQ_STATUS`` and on ``irq``.
   * - 23
     - An APB read starts in the first ``pclk`` cycle after ``rst_n`` rises.
       The APB side may still see the core in reset and end it with
       ``pslverr``, which a bench expecting OKAY counts as a failure.
     - Minor
     - Specified. Within four ``pclk`` cycles of ``rst_n`` rising an access
       may end either way. Later accesses are performed.
     - The apb_after_core_reset run, which opens a ``COMBINE`` write and a
       read at each ``pclk`` edge from three before to eight after ``rst_n``
       rises (runs record *APB accesses after a core reset*). The core_reset
       and reset_sweep runs access the block in the first cycle after each
       reset.
   * - 24
     - The demapper holds ``m_sym_tready`` at 0 while the core resets.
       ``m_sym_tvalid`` falls before the symbol is transferred, which a
       demapper that is not in reset sees as a withdrawn beat.
     - Minor
     - Specified for integration. The demapper treats it as the loss of the
       segment, which the block's halt makes certain anyway.
     - The core_reset run, holding ``m_sym_tready`` at 0 across a reset.
   * - 25
     - ``m_sym_tlast`` could be taken as a datapath bit of the FIFO entry and
       left out of the reset. It is then unknown after a core reset in a
       four-state simulation, which must show no unknown control output.
     - Minor
     - ``m_sym_tlast`` is 0 after a core reset until the first symbol.
     - The four-state simulation after reset.
   * - 26
     - An access starts in the first ``pclk`` cycle after ``presetn`` rises,
       while the APB side is still in reset behind its synchronizer. A bridge
       that starts its crossing only at the setup phase misses it and never
       raises ``pready``, so the APB master hangs.
     - Minor
     - The bridge starts an access in its access phase when it has not seen
       the setup phase, so the access waits and is then performed.
     - The apb_reset and reset_sweep runs, which access the block in the first
       cycle after ``presetn`` rises.

Found in the runs
=================

These were found by the flow and sign-off runs after RTL and layout existed.
Each runs record gives the lines from the reports.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 27
     - Synthesis built the reset synchronizer's scan bypass as a glitch-free
       mux whose consensus term keeps ``rst_n`` on every core flop's reset
       logic, even with ``scan_mode`` held at 0. The crossing check found
       11,681 unlisted crossings from ``rst_n``.
     - Serious
     - The bypass is a kit AO22 in the ``reset_sync`` wrapper, which synthesis
       keeps whole, so the held select blocks the raw reset.
     - Sign-off crossings and structure (runs record of the crossing fix).
   * - 28
     - The SRAMs' M4 pins are reached only where an M4 track runs through them.
       With the macros at y = 1.08 um no pin lay on a track, and the detailed
       router stopped with 1,836 pins without access.
     - Serious
     - Each macro moves up to the first y that puts its pins on the track
       grid, and global route checks every SRAM pin for a track.
     - The global-route stage's pin check (runs record of the pin access).
   * - 29
     - SRAM clock pins hung on the nearest tree buffer could land behind a
       lane's clock gate, so the SRAM would stop while its lane is idle, and
       the gated branch got slower.
     - Serious
     - The SRAM clock pins come off the net before the tree is built and get
       their own buffers from ungated leaves.
     - The own skew script over registers and macro clock pins, and sign-off
       clocks (runs record of the clock tree).
   * - 30
     - Static drop reached 2.34% on VDD at the coefficient buffers, with three
       thin M5 straps over each 8.36 um macro.
     - Serious
     - M5 straps over the macros at 1.08 um pitch and 0.216 um width: 1.82%.
     - Sign-off ir (runs record of the first whole sign-off).
   * - 31
     - From a random start state the RTL's own assertions in the lanes, the
       sequencer and the symbol egress fired before the first reset had acted
       (apb_after_core_reset with start seeds 7, 8, 9, 11 and 12 of 12), so a
       random-start run passed only on a lucky seed.
     - Minor
     - The assertions start with the first reset. They are left out of
       synthesis, and the netlist is unchanged.
     - The apb_after_core_reset run from the random start of seed 7.
   * - 32
     - The hold repair spent 5,145 buffers at the clock tree stage, half on
       SRAM inputs (the models ask 50 ps of hold) and a third on scan shift
       paths that hopped between clock-gate branches.
     - Minor
     - Chains threaded by clock gate, SRAMs clocked ahead of the registers,
       and delay cells for hold: 1,295 at the clock tree stage.
     - The runs record of the hold repair, and sign-off slack and clocks.

Review of the clock gates of release 1.1
========================================

Commit 4958d68 put registers that reload their own value behind 68 new clock
gates. It changes neither the pipeline nor the memories and their access
schedule, but it changes the clock plan, so it was reviewed like the plan, by
working cases through the old and the new RTL. The old and new RTL ran side by
side with every port compared in every cycle: the testbench's twelve runs, and
96 random-traffic runs of 25.8 million cycles in all, with PRBs of one to four
layers, core resets while busy and idle, framing halts, restarts, descriptor
errors, stalls of the south port and a full output FIFO. No port differed in
any cycle, and the SRAM writes were the same. Each gate was also seen to pass
every edge with ``scan_en`` at 1. The review found no functional fault. It found
the faults below in the text, all mended.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 33
     - The sequencer's stage gate comment said that the phase is 0 throughout a
       reset. At the first edge of a reset the phase still has its old value,
       so the stage fields without a reset shift once (random traffic, seed 1,
       core cycle 42,080).
     - Minor
     - The comment says that they may shift once and why that does no harm
       (``stage_valid`` clears at the same edge). The netlist is unchanged.
     - The bench's core_reset and reset_sweep runs.
   * - 34
     - The specification said that a scan chain crosses between clock-gate
       branches only a few times. With 77 gates each core chain crosses 12 to
       23 times.
     - Minor
     - The specification gives the figure. Hold repair covers the crossings,
       and sign-off times shift hold at FF.
     - Sign-off slack in the shift mode, and the scan shift script.
   * - 35
     - The specification said that only gates over registers with a reset open
       in reset, but the lane's datapath gate does too; it said eight
       coefficient reads per PRB-layer where the last layer takes four; and it
       said that every stream input goes straight to a flop, while
       ``m_sym_tready`` reaches the output FIFO's pointers and the output gate's
       enable.
     - Minor
     - The specification is corrected in each place, and its RTL freeze section
       names the two changes after the freeze.
     - None needed; the text now matches the RTL.

Review of the saturation count
==============================

Version 2 adds ``SAT_COUNT`` and raises the ``ID`` version to 2. The change was
reviewed against its request by working cases through the interface
specification and the RTL: segments with no clipping and with every symbol
clipped, clipping in I only, sums that land on the rails at shifts 0, 1, 16 and
31, restarts and core resets mid-segment and in the cycle of the update, a read
in that cycle, an APB reset in a read, stalls on the last symbol, the width
bound, the register map and scan. Simulations of the slicer and ``sym_egress``
alone and of the whole block, outside the testbench, stepped the interface's
rules in every core cycle and found no cycle in which the RTL differed from
them. The flag matched a 64-bit reference in 20,287 sums, and 6,144 clipped
symbols after eight clipped ones left over from a cut segment gave 6,152. The
cost in the specification (35 flops, two gates, 105 cells and 13 cells of the
read mux) matches the synthesized netlist. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 36
     - The demapper holds ``m_sym_tready`` at 0 on the last symbol of a
       segment whose subcarrier-layers were all dispatched, and software
       writes ``CTRL.restart`` without waiting for ``STATUS.busy`` = 0, for
       example after a framing error in the next segment. The segment still
       completes and ``SEG_COUNT`` and seg_done advance, but the restart has
       cleared the running count, so ``SAT_COUNT`` counts only the symbols
       transferred after the write. Segment 0 of the saturation case has 25
       saturated symbols, and ``SAT_COUNT`` took 1. The request asks for the
       count of the last completed segment. The interface specification gives
       this case only by implication, and the integration notes say that
       ``SAT_COUNT`` holds that segment's count once seg_done is seen.
     - Minor
     - The interface specification states the case in the table of its
       section Saturation count. A segment whose last symbol is transferred
       after a restart write reports only its symbols transferred after the
       write, and software that needs the whole count waits for
       ``STATUS.busy`` = 0 before the restart. The integration notes qualify
       their sentence in the same way. Meeting the request instead needs a
       bit in the RTL that keeps the running count through a restart while a
       dispatched symbol with ``m_sym_tlast`` has not left.
     - The sat_update run restarts one cycle before the update and expects
       the last symbol's flag alone, which the stated rule makes specified. A
       trial in that run holds ``m_sym_tready`` at 0 on a last symbol for
       several cycles, writes ``CTRL.restart``, releases the stream and
       compares ``SAT_COUNT`` with the rule.
   * - 37
     - The running count is forced to 8,191 ahead of a saturated symbol.
       Without ``m_sym_tlast`` the RTL's assertion fires. With
       ``m_sym_tlast`` the load of ``SAT_COUNT`` wraps to 0 and nothing is
       reported, because the assertion leaves out the cycle of the update. It
       also checks only the 13-bit wrap, while the specification's bound is
       6,152.
     - Minor
     - The assertion checks at every transfer of a saturated symbol, the
       update included and a restart without the last symbol left out, that
       the running count plus the flag stays within 6,152. The specification
       then says that the count stays within the bound rather than that it
       never wraps. A write of ``SEGMENT`` while running, or while halted
       with ``STATUS.busy`` = 1, can make a longer segment, which the
       registers run does, so every ``SEGMENT`` write disarms the check until
       the next restart.
     - The bench's sat_bound check sends a segment of 128 PRBs x 4 layers with
       every symbol saturated after a restart that leaves eight saturated
       symbols, which must read 6,152 with no assertion. A second run forces
       the running count to 6,152 ahead of a saturated last symbol and must
       see the assertion fire.
   * - 38
     - The specification says that ``m_sym_tready`` reaches the output FIFO's
       pointers and the enables of the output gate and the two
       saturation-count gates. In the synthesized version 2 netlist it also
       reaches the D inputs of all 26 flops of the running count and
       ``SAT_COUNT``, through 89 cells against 35 in release 1.1. The RTL
       forms their next values from ``pop`` and ``segment_end``, although
       their gates open only in those cases.
     - Minor
     - The next values are written without ``m_sym_tready``. The running
       count goes to 0 in reset, on a restart or with ``m_sym_tlast`` and up
       by one otherwise, and ``SAT_COUNT`` takes the running count plus the
       flag. Behind the gates this is the same function, and the input then
       ends at the gates as the specification says. If the RTL stays, the
       sections Clocks, resets and crossings and Pins list the two counts.
     - The bench's ``SAT_COUNT`` checks pass unchanged on the changed RTL. A
       constraint check, tready_fanout, lists the registers and gates that
       ``m_sym_tready`` reaches and compares them with the specification.
   * - 39
     - The integration notes give chains 0 to 6 with 1,204 or 1,205 flops,
       the figures of version 1. Version 2 puts 35 more flops on the core
       chains (8,465 in all, about 1,209 a chain), which changes the parity
       of some chains and with it whether a pattern comes out inverted. The
       sentence that the figures were measured on version 1 does not tell the
       test engineer, who builds patterns from these lengths, that they no
       longer hold.
     - Minor
     - The Test section of the integration notes gives the chain lengths of
       the version 2 layout from its scan report, or says plainly that the
       lengths of version 2 come from the scan report delivered with its
       views.
     - The scan-shift check on the version 2 netlist, with the lengths that
       it finds compared against the integration notes.
   * - 40
     - The Verification section of the specification carries a comment that
       its ``SAT_COUNT`` checks are still to be confirmed, and it names only
       the comparison after whole segments, the value after a core reset and
       the address decode. It names neither the sat_update run (a read and
       restarts in and around the cycle of the update) nor the sat_cut run
       (restart, core reset and APB reset mid-segment, ``presetn`` in a read
       of ``SAT_COUNT``). No run covers a core reset that meets the update,
       whose outcome the interface specification fixes.
     - Minor
     - The section names the two runs and what they cover, and the comment is
       removed. A core reset in the cycle of the update joins the sat_update
       run.
     - The sat_update run holds the last symbol until the core sees the reset
       and transfers it in that cycle, then checks that ``SAT_COUNT`` reads 0
       after the reset and the first segment's count after the restart.

What became of rows 36 to 40:

- 36: the interface specification states the case in the table of its section
  Saturation count, and the integration notes tell software to wait for
  ``STATUS.busy`` = 0 before a restart when it needs the count. The RTL keeps
  its behaviour. The sat_update run now holds ``m_sym_tready`` at 0 on the last
  symbol, and then on the last eight, across a restart write and checks
  ``SAT_COUNT`` against the stated rule (1 and 8 of the segment's 25).
- 37: the assertion checks at every transfer of a saturated symbol, the cycle
  of the update and a restart that meets the last symbol included, that the
  running count plus the flag stays within 6,152. Every performed write of
  ``SEGMENT`` disarms it until the next restart or core reset, because a write
  while the block runs, or while it is halted with ``STATUS.busy`` = 1, can
  lengthen the segment. The registers run makes one such segment, the
  seg_rewrite run lengthens a segment to 179 PRBs of saturated symbols by a
  write while running, and the seg_halt_rewrite run by a write while halted
  with PRBs waiting in the slots, and both then restart. The synthesized
  netlists are unchanged. The sat_bound run reaches 6,152 (eight saturated
  symbols left by a restart, then 6,144) with no assertion. The second run is
  the sat-wrap simulation of the symbol egress unit alone: it forces the
  running count to 6,151, 6,152 and 0x1FFF ahead of saturated transfers and
  sees the assertion fire exactly where it must, over the bound with and
  without ``m_sym_tlast``, at the wrap and at a restart that meets the last
  symbol, not after a ``SEGMENT`` write, and again after the next restart or
  core reset.
- 38: the RTL keeps its next values, and the specification lists the 26 count
  flops among what ``m_sym_tready`` reaches. The proposed RTL was tried: its
  synthesis built the read multiplexer differently, the patch's read paths
  started 50 ps further behind, and the repair round after the patch changed
  1,178 cells (6.7% SLVT) against 70, so it was not taken (runs record
  *Functional ECO*). The tready_fanout check (``make tready-fanout``) traces
  the input's cone in a netlist and compares the registers and gates that it
  reaches with a table in the specification's section Timing plan. Writing it
  showed that the specification's list was short: the input also reaches the
  FIFO's count, the credits, the output register's valid and last flops and
  ``segment_done``, as in release 1.1. The table now names all eleven groups,
  and the check passes on the synthesized and the final netlist.
- 39: the integration notes give version 2's chain lengths, as the scan-shift
  check traced them in the patched netlist.
- 40: the Verification section names the sat_update and sat_cut runs and what
  they leave out. A core reset that meets the update is not covered, because
  ``SAT_COUNT`` reads 0 through the reset whichever way the update went, so no
  port shows the difference.

Review of the 1.25 GHz grade
============================

The speed grade in the specification's section Speed grade 1.25 GHz was worked
through against its targets with the figures of release 1.2: its routed timing
reports, its sign-off run (power per instance, the drop map of each rail), the
power report's leakage by threshold and the kit's Liberty. We timed the network
group's five worst routed paths of release 1.2 at 800 ps, followed the SRAM read
from the macros' 218 ps access with the 10% derate and the clock lead into the
pin register, took a north input and the ``m_sym_tready`` cone to the clock-gate
enables (the ICGx8DC gate asks 87 ps of enable setup at SS), and looked at hold
at FF with the SRAM inputs' 50 ps hold. A trial of the grade's flow through the
final stage gave flow figures to compare with: setup +21.9 ps, hold +10.1 ps,
network group +30.8 ps, skew 63.8 ps, port registers within 15.2 ps of the mean,
901 hold cells, 9.6% SLVT and 6,257 um2 of cells. Its band wires were compared
with release 1.2's abstract. Several statements held. A north input keeps
800 - 355 - 27 - 31 - 40 = 347 ps for its wire even at a port register 40 ps
early, and the ``m_sym_tready`` path to a gate enable keeps about 280 ps, below
the 418 ps that the plan gives as its ceiling. Hold cells and skew are far from
their bounds. The SS leakage at the trial's mix is about 0.32 mW (45.6 nW per
SLVT cell, 22.4 per LVT and 1.85 per RVT in release 1.2), and the grade's
floorplan reads 43.85% utilization, like release 1.2 (43.84%), which stays open
under the same pending row. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 41
     - The grade's sign-off run times ``func`` at 800 ps, but the bench takes
       the design description's ``clk`` of 0.889 ns, which sign-off appends to
       every run, and the grade's configuration gives the workload no other
       period. The power check wants the workload's main clock within 1% of the
       signed-off period (0.889 ns is over 1.01 x 0.800 = 0.808 ns), so power
       fails and the drop analysis cannot run. The 20.0 mW bound "on the
       sign-off workload at 1.25 GHz" and the drop at the faster clock then
       have no figure.
     - Serious
     - The grade's configuration names the power run with a period of its own
       (the workload test with ``+period_ns=0.8``). The bench reads the first
       matching plusarg, so this period stands over the appended one, and every
       other run stays at 0.889 ns for release 1.2. The plan says so beside the
       power bound.
     - The grade's sign-off run, with the power check's period item for
       ``clk`` at 0.800 ns and then the drop analysis.
   * - 42
     - The drop analysis counts 53.5 mW of SRAM power, not 16 mW. Each macro's
       model charges 1.345 pJ on each edge of each clock pin (6.19 mW per coefficient
       buffer and 3.18 mW per stream buffer at 1.125 GHz), and the configured 1
       and 3 mW come on top. Release 1.2's worst VDD node is the lane 3
       coefficient buffer at 12.63 mV (1.80%), where 6.19 of the macro's
       7.19 mW is clock power that grows with the clock. On the same grid the
       grade's run reads about 12.63 x 7.87 / 7.19 = 13.8 mV (1.97%) before the
       logic grows from 16.1 mW towards 20.0 mW, and with the scaled 1.11 mW
       the macro alone gives 14.0 mV, the limit itself. The plan's bound of
       1.11 times the run is then 2.19%. The argument needs a run of at most
       1.80%, which the plan neither sets nor designs the straps below M8 for.
     - Serious
     - The plan counts the models' own power (41.6 mW at 1.25 GHz) with the
       configured 16 mW, and sets the grade's run at 1.80% per rail at most
       (2% / 1.11), so that the scaled figures stay within 2%. The M5 straps
       over the coefficient buffers are made denser or wider to reach it (row
       30 went from 2.34% to 1.82% with a 1.08 um pitch and 0.216 um width). A
       check for the grade fails its run above 1.80%, since the locked 2%
       serves both grades and release 1.2 reads 1.80%.
     - The grade's sign-off run (drop on VDD and VSS), with its drop check at
       1.80% seen to fail once on release 1.2's figure.
   * - 43
     - The SoC routes against release 1.2's abstract, which shows the block's
       own wires in the 2 um band along the pin edges and leaves the rest of the
       band to the SoC's router. A layout of the grade's own puts other wires
       there. In the trial's final layout 41 signal wire segments and 7 via
       landings lie in the band where release 1.2's abstract has neither an
       obstruction nor a pin clearance: three segments on M4 at the west edge
       (one leaves the ``scan_en`` pin at y = 35.436 um and runs 2.9 um east)
       and 38 on M5 along the south and north edges. An SoC wire that release
       1.2's abstract allows there shorts with them. The frozen check keeps ports, pin shapes, pin order and
       outline, and the trial parent routes against the grade's own abstract,
       so no check sees it.
     - Serious
     - The grade's router is kept out of the band on M4 and M5 except inside
       release 1.2's band shapes and the pin clearances, by routing blockages
       made from release 1.2's abstract, so that the grade's abstract lies
       inside release 1.2's. A check compares the two abstracts and fails on
       any band shape of the grade outside release 1.2's.
     - The grade's trial at routing, and the abstract check in the grade's
       sign-off, seen to fail on the trial's layout.
   * - 44
     - Four of the grade's targets have no check that can fail: hold cells
       (1,500), cell area (6,960 um2), logic power at TT (20.0 mW) and cell
       leakage at SS (0.77 mW). ``make signoff`` runs the sign-off command and
       the project's scripts (skew, SLVT share, network group, scan shift and
       the rest), which bound none of them. The power report, which counts hold
       cells and SS leakage, is outside ``make signoff`` and only compares its
       figures with the sign-off report. A grade with 1,700 hold cells or
       21 mW of logic power would still sign off.
     - Serious
     - The configuration bounds ``cell_area_um2`` at 6,960 and the logic power
       (``power_mw`` less ``macro_power_mw``, 16.12 mW in release 1.2) at
       20.0 mW as goals, which release 1.2 also meets. A script in
       ``make signoff`` bounds the hold cells of the final netlist at 1,500 and
       the SS leakage of the standard cells at 0.77 mW, and is seen to fail
       once on a lowered bound.
     - The grade's sign-off run (goals), and ``make signoff`` with the new
       script.
   * - 45
     - The plan closes the network group by buffering and sizing its
       strip-long nets, but its worst paths are additions. Timed at 800 ps,
       release 1.2's routed netlist misses by 53.7 to 58.1 ps on the group's
       five worst SS paths, all 31-bit and 33-bit ripple-carry chains of FAx1
       cells. The second, ``u_reduce_tree.pair_q[0]`` to ``sum_q[31]``, has
       799 ps from clock to data and lies wholly in the middle of the strip,
       where no long net is involved. The trial met 800 ps only because
       synthesis built the adders again with MAJ and OA21 carry cells and the
       layout put SLVT on the carry chain. Its worst routed path, lane 0's
       ``partial_i[1]`` to ``pair_i[23]``, is 553 ps of adder behind a 4.7 fF
       net.
     - Minor
     - The plan budgets the group as its two adder levels. Synthesis at 800 ps
       builds carry-lookahead adders and their carry chains take LVT or SLVT.
       The strip-long nets are the smaller part, and the longest net stays a
       recorded figure rather than the group's measure.
     - The grade's network script at placement and when routed, with the worst
       path's cells and thresholds in the runs record.
   * - 46
     - The plan says that the SRAM clock lead adds to the read and leaves
       800 - 27 - 240 - 35 - 30 = 468 ps for the wire to the pin register. The
       lead launches the read 35 ps earlier, so the read keeps
       800 - 27 - 240 + 35 - 31 = 537 ps (218 ps access with the 10% derate,
       30.9 ps setup of SDFHx1 at SS). The lead's cost falls on the SRAM
       inputs alone, which meet the models' 50 ps setup 35 ps early. By the
       plan's account a shorter lead would help the read, while it only takes
       margin from the inputs' 50 ps hold, which the lead is there for.
     - Minor
     - The section gives 537 ps for the read and 800 - 27 - 35 - 50 = 688 ps,
       less the clock-to-output, for logic and wire into the SRAM inputs at SS.
     - The grade's sign-off run, setup at SS on the paths from the SRAM
       outputs and into the SRAM inputs.
   * - 47
     - The integration notes give the scan chains as release 1.2's layout
       stitched them (1,204, 1,204, 1,217, 1,227, 1,204, 1,204 and 1,205 flops,
       with chains 2, 3, 6 and 7 inverting a pattern) and ``clk`` as
       1.125 GHz. The grade stitches its own chains. In the trial they hold
       1,209 or 1,210 flops, so chains 0, 1, 2, 4, 5 and 7 invert. Patterns
       built for the grade from the notes expect the wrong lengths on chains 0
       to 6 and the wrong polarity on chains 0, 1, 3, 4, 5 and 6.
     - Minor
     - The integration notes give the grade's chain lengths, inverting chains
       and clock from its own scan report and sign-off, or say plainly that
       these come with each grade's views.
     - The scan-shift check on the grade's final netlist, with the chain
       lengths that it finds compared with the integration notes.

What became of rows 41 to 47 (runs record *Speed grade 1.25 GHz*):

- 41: the configuration's ``power_workload`` runs the grade's workload at
  0.8 ns. Without it the grade's first sign-off failed ``power`` on exactly
  this case; with it ``power`` and ``ir`` passed.
- 42: the grade holds its drop to 1.90% as a sign-off goal. The first layout
  read 1.97%. A grid of the coefficient buffers' own made it 2.29%, since a
  macro grid on M6 cuts the core's M6 straps at each buffer. The core's M7
  straps at half pitch gave 1.48% on VDD and 0.93% on VSS, and the scaled
  estimate is at most 1.56%.
- 43: the grade's flow lays routing obstructions over release 1.2's room and
  ``make slot-check`` fails on metal in it. It failed on the grade's first
  layout (4 shapes on M4, 39 on M5) and passes on the released one.
- 44: goals bound cell area, logic power and drop, and the power report bounds
  hold cells and SS leakage; the report failed on release 1.2 with its bounds
  lowered to 800 cells and 0.25 mW.
- 45 and 46: the specification budgets the network group as its adders and
  gives the SRAM read 537 ps. The grade's network group met +32.0 ps with its
  worst path inside the tree (``pair_i[0]`` to ``sum_i[31]``).
- 47: the integration notes give the grade's chains, as its scan-shift check
  traced them.
- Found in the runs: with the SRAM lead at 35 ps the grade's skew read
  80.0 ps; the grade aims the lead at 25 ps (73.0 ps). The grade's shift model
  at SS is open on one item of the view read-back (``tb/pending``).

Review of the spare-cell plan
=============================

The plan in the specification's section Spare cells and metal changes was read,
by a reviewer who had no part in it, with the specification, the RTL and the
first trial layout of the 1.125 GHz grade with spares (32 clusters of 20 cells),
and worked through five cases: a fix to lane 3's regeneration subtract at the
east end, a new ``IRQ_STATUS`` bit with its enable and read path, a changed
reset value of ``COMBINE``, a fix that joins a flop to the tree, and the drop and
leakage with the spares in. The plan's own check was run on the trial.

Several statements held. Every one of the 306 cells of lane 3's subtract and
saturation has a cluster within 21.2 um, four clusters reach it, and a
full-adder slice can be rebuilt from one cluster (an XOR2 and an XNOR2 for the
sum, an AOI22 for the carry). ``read_hold[5]`` and ``prdata[5]`` are real flops,
as are all 32 bits of both, so a new read bit needs no ``pclk`` cell, and the
interrupt term enters the OR ahead of ``core_irq``, whose synchronizer stays as
it is. ``COMBINE.shift`` resets to 16 through AND2 terms of ``rst_n`` in its D
logic, so either reset value change is one NAND2 in place of an AND2, 17 to
19 um from a cluster. The spares of the trial leaked 1.77 uW at SS (0.68% of
0.26 mW), 62% of it in the two LVT cells of each cluster, which adds nothing
measurable to the drop. The spares were 1.26% of the function's area, all fixed
where planned, with inputs tied and outputs open, and the kit has no mux cell,
so the AO22 stands in. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 48
     - The trial fails the plan's own reach check. Six ``pclk`` cells lie over
       30 um from every ``pclk`` cluster, the worst at 49.71 um: the port
       buffers and scan gates of the ``pclk`` chain in the south-west corner
       and two repeaters on the write-data wires at x = 136 to 140. The
       covering looked at the ``pclk`` registers alone, while the check gives a
       gate the domains of the registers that it feeds. ``clock_macro_9``, the
       SRAM clock buffer that the tree stage puts in the top row beside lane
       0's stream buffer, lies 30.40 um from the nearest ``clk`` cluster, since
       no cell stood there at global placement.
     - Serious
     - The covering takes each domain's cells by the check's own rules, the free
       room nearest to each port's pin and the room in front of every SRAM
       pin. Scan-enable pins are left out of both, since the ``scan_en`` tree
       serves both domains' chains.
     - ``make spare-check`` on each grade's final layout; on the trial it
       fails with one ``clk`` and six ``pclk`` cells over 30 um.
   * - 49
     - The specification names ``make spare-check``, but the Makefile had no
       such target, so neither ``make signoff`` nor CI ran the check and row 48
       would have gone unseen.
     - Minor
     - The target runs on the final layout in ``make signoff`` and on the
       placed layout of each grade in CI.
     - CI's spares steps and ``make signoff``.
   * - 50
     - A spare flop's clock was to move to the nearest leaf of its domain. For
       20 of the trial's 27 ``clk`` clusters the nearest leaf is behind a clock
       gate. For the new ``IRQ_STATUS`` bit at ``spare_clk_12`` it is a leaf of
       soft-table bank 2's gate, which opens only on a write to that bank, so
       a status flop there would miss its events.
     - Serious
     - The leaf is chosen by its gate: that of the register which the new flop
       extends, or the ungated tree for a new register. The check's report gives
       each cluster's nearest ungated leaf and its driver.
     - The spare check's report on each grade's final layout.
   * - 51
     - The trial's skew was 112.3 ps at SS, against the 75 ps that leaves the
       spare flop its 5 ps. The tree stage's new lead aim took every clock pin
       that the timer counts as a register, the SRAMs' among them, and their
       first feeds at the root put the registers' spread at 122 ps. Every
       candidate missed the 68 ps aim, so the first was kept and the SRAMs led
       by 63 to 87 ps.
     - Serious
     - The SRAM clock pins are left out of the registers' edges in the lead aim.
     - The final clock report and the skew script on both grades, 75 ps or
       less at SS.
   * - 52
     - 5 ps is no bound for every leaf. A 30 um stub (0.45 fF of pin and 4.5 to
       5.7 fF of wire) adds 2 to 3 ps on a BUFx12f leaf but 6 to 8 ps on a
       BUFx4 leaf, and up to about 12 ps at the new flop. Most ungated leaves
       are BUFx4. The leaf's other sinks also move later, which costs hold on
       the paths into them, and the plan treated only the new flop's hold.
     - Minor
     - The specification gives the figure by leaf size and stub, keeps the
       stub within 10 um on a BUFx4 leaf where the skew has no room, and checks
       hold into every sink of the leaf after a fix.
     - The skew of each release against 80 ps, in the runs record.
   * - 53
     - The cells for a new status and enable bit were short. The scan flop has
       only an inverted output, both flops need their reset in the D logic, the
       enable needs its load mux, and the read term must be ORed into the
       existing last gate of ``reg_rdata[5]``. Write data reaches the core only
       on bits 6 to 0, so a bit at 7 or above needs ``pclk`` flops too.
     - Minor
     - The class lists the real cells, which fit one cluster with the OAI22
       standing in, and the limit of the write data.
     - None beyond the specification.
   * - 54
     - "The chains and their test patterns stay as they are" holds only while
       no spare flop is used. A flop joined to a chain lengthens it by one and
       changes whether the chain inverts a pattern, and its SE pin joins the
       ``scan_en`` tree.
     - Minor
     - The specification says so, and that the chain file, the integration
       notes and the patterns are made again with the ``scan_en`` check.
     - None beyond the specification.
   * - 55
     - A datapath fix's timing was not planned. Lane 3's subtract runs on
       full adders, some of them SLVT, and a slice rebuilt from a cluster adds
       some 30 to 80 ps at SS with its detour.
     - Minor
     - ``make fix-room`` reports the setup slack of the registers that each
       class of fix touches on each grade, and the specification points to it.
     - ``make fix-room`` on both grades' final layouts, in the runs record.
   * - 56
     - There was no spare clock gate and no class for a register that loads
       under a condition of its own. The kit has no enable flop, so such a
       register on the free clock needs a hold mux for each bit.
     - Minor
     - Each cluster holds an ICGx1 (0.26 um2), and the class is listed.
     - The spare check's kinds and counts.
   * - 57
     - Each cluster's tie cell drives every input of the cluster, 42 pins and
       about 39 fF at SS. The kit's TIELOx1 has no load limit in its Liberty,
       so no check covers these nets.
     - Minor
     - The specification states the load (45 pins, about 41 fF with the clock
       gate), against the 46 fF that the kit's other x1 outputs allow.
     - None.
   * - 58
     - A cluster was given as 2.45 um2. It is 2.479 um2 (9.18 um of row).
     - Minor
     - Corrected; with the clock gate it is 2.741 um2.
     - The spare check's area.
   * - 59
     - "Sign-off needs no entry for the spares" had not been shown by a run.
     - Minor
     - The sentence is taken out until a whole sign-off has passed.
     - Whole sign-off of both grades.

What became of rows 48 to 59 (runs record *Spare cells*):

- 48: with the covering by the check's own domains, ports and SRAM pins, both
  grades' final layouts pass ``make spare-check`` (largest distances 28.9 and
  24.1 um). The first fix took a port's own place as its target and left two
  ``pclk`` cells of the 1.25 GHz grade at 36.77 um; the planner now takes the
  free point nearest to the pin.
- 49: CI runs the check on both grades' placed layouts, and ``make signoff``
  on both final layouts.
- 50 and 52: the specification chooses the leaf by its gate and gives the cost
  by leaf size. The report lists each cluster's nearest ungated leaf: within
  30 um for all clusters but three and four, the farthest at 36.2 um, mostly
  on BUFx4 leaves.
- 51: with the SRAM pins out of the registers' edges the skew is 61.6 ps and
  69.3 ps at SS.
- 53 and 54: the specification's class table and its section on spare flops
  say so.
- 55: ``make fix-room`` gives the write-back words and the register read about
  30 ps at SS in both grades, the other classes over 140 ps.
- 56: each cluster holds an ICGx1; a cluster is 2.741 um2 and 21 cells.
- 57 and 58: the specification gives the tie load and the area.
- 59: both grades' whole sign-offs passed with the spares and no entry for them.
- Found in the runs: a tie net that bore its tie cell's name stopped the netlist
  reader of every logic check of sign-off; the nets are named ``spare_*_tie_net``.

Review of version 3 in metal
============================

Version 3's text, the metal-only change's plan (the patch in ``eco/version_3.eco``,
its mapping and layout stage) and the first trial's figures of both grades were
read by a reviewer who had no part in them, and worked through six cases: a
write of 1 to ``IRQ_STATUS`` bit 5 in the cycle of a new ``seg_sat`` and the
cycles around it, a core reset alone and an APB reset alone at a segment end,
the register read's setup at SS in the 1.25 GHz grade with the new term, hold
at FF at the other sinks of the leaves that the new flops joined, the scan
choice, and a cluster at the east end whose nearest ungated leaf is over 30 um
away.

Several statements held. The patch's gates give the RTL's function in each
case: a write of 1 in the cycle of an event leaves the bit at 1, one a cycle
earlier clears it before the event sets it again, and one a cycle later clears
it. A core reset in the cycle of the last symbol's transfer clears
``SAT_COUNT`` and ``segment_done``, so no event follows, and one in the next
cycle wins over the event. An APB reset alone leaves the core's bits as they
are. Both grades' final netlists were proved equal to the version 3 RTL in full
(``make METAL=1 eq-final``). The register read in the 1.25 GHz grade kept
positive slack at SS by sign-off's timing: ``read_hold[5]`` went from 52.6 to
36.4 ps and ``read_hold[0]`` from 56.3 to 54.6 ps. The leaves' other sinks moved
by 0.4 to 0.8 ps, their worst hold at FF by at most 1.6 ps (25.2 ps at
1.25 GHz), the new flops' hold at FF is 55 ps or more, and the skew stayed at
61.6 and 69.3 ps at SS. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 60
     - The two new flops are on no chain and load their functional inputs on
       every shift edge, with ``rst_n`` held at 1 as the integration notes had
       it, so they are unknown at capture. ``core_irq``'s data pin depends on
       them in 2,500 of 16,386 random states and ``read_hold[5]``'s in 301, and
       the old interrupt OR is observed only through ``core_irq``. Release 1.4's
       patterns also expect ``ID`` bit 0 at 0. The documents said nothing of it.
     - Serious
     - The test controller holds ``rst_n`` at 0 while the chains shift, so both
       flops load 0, and raises it for capture (integration notes, section
       Test). The specification states what scan leaves untested, and the
       notes that the patterns are made again.
     - The project's scan shift simulation of each layout's final netlist,
       with ``rst_n`` held at 0 and at 1. No ATPG run: the project has no ATPG
       tool.
   * - 61
     - The inverter on ``segment_done``'s inverted output loads the flop that
       starts the segment counter's carry, which became each grade's worst
       path: sign-off's setup went from 33.6 to 18.8 ps and from 27.2 to
       20.0 ps. The 1.125 GHz base has ``segment_done`` in true polarity.
     - Minor
     - The patch takes the net of true polarity where the base has one, and the
       inverter only where it has none, next to its flop.
     - Runs record *Metal-only change*, attempt 8, and the whole sign-off of
       both grades.
   * - 62
     - The leaf of a new flop is the nearest of its gate's, with no cap on the
       stub and no turn to the next cluster's flop, which the specification's
       section Spare flops plans. At the east end of the 1.25 GHz grade it
       would take a one-sink BUFx6f leaf 36.2 um away: that sink's clock 8.1 ps
       later at SS, its hold at FF from 89.9 to 81.7 ps, the skew unchanged.
     - Minor
     - None in this release, whose stubs are 3.4 to 6.5 um. The patch's report
       gives each flop's leaf, sinks and distance.
     - The skew check and sign-off's hold at FF after each change.
   * - 63
     - The spare check exempted a used spare from every tie check, so nothing
       held at 0 the inputs that a stand-in (an XNOR2 as inverter, an AOI or
       OAI as NAND2) leaves on the tie net.
     - Minor
     - The record names those inputs, and the check fails if one is off the
       tie net.
     - ``make METAL=1 spare-check`` on both grades.
   * - 64
     - The first whole sign-off of the 1.125 GHz grade stopped in its faults
       check, out of memory beside another function run, and left no report.
     - Minor
     - Run again alone.
     - Whole sign-off of both grades with ``--record``.

What became of rows 60 to 64 (runs record *Metal-only change*):

- 60: the integration notes' test procedure holds ``rst_n`` at 0 during shift,
  and the chains shift through it. The scan shift simulation in ``make
  signoff`` shifts every chain of every layout with ``rst_n`` at 0 and at 1,
  and the shift mode's constraints hold it at 0. After the release, ``make
  stuck-at`` put a figure on what scan leaves: 35 of the new logic's 172 pin
  faults (35 of 192) detected by random capture patterns, and every gate that
  feeds only the two flops undetected (runs record *Stuck-at coverage*).
- 61: the 1.125 GHz grade taps ``segment_done``'s net of true polarity, and its
  sign-off setup is +31.4 ps. The 1.25 GHz grade keeps the inverter beside the
  flop, at +20.0 ps.
- 64: both grades' whole sign-offs passed with ``-j 8`` (31 passed each).
- 62: after the release, the patch script holds a new flop's stub to 10 um
  (specification, section Spare flops) and otherwise takes the spare flop of the
  domain within 10 um of a leaf that costs the least wire, or keeps the longer
  stub and marks it. Release 1.4.1's stubs (3.4 to 6.5 um) are within the cap,
  and both grades' edits, patched netlists and used-spare records come out
  byte-identical. With the cap set to 3 um, the 1.125 GHz grade's ``seg_sat``
  flop moves from spare_clk_13_sdfh_0 (3.4 um) to spare_clk_09_sdfh_1 (1.1 um),
  the enable flop is kept and marked, and the patched netlist still simulates
  equal to the resynthesized one.
- 63: ``views/used_spares.tsv`` has a ``held`` column, which the spare check
  holds to the tie net.

Review of the 2:1 derivative
============================

The specification's section 2:1 derivative and the first layout of the
derivative (its floorplan, placement, clock tree and global route, with the
worst paths of each stage) were read by a reviewer who had no part in the plan,
and worked through six cases: the regenerated symbol from the slicer to the
farthest lane's multiply-subtract at SS and its hold at FF, each lane's stream
buffer read data to its multipliers, ``m_sym_tready`` from its south pin to the
lanes, the drop at the densest SRAM corner of the new grid, the skew between
the farthest registers and the SRAM clock pins, and the north edge's pin
density with the port registers' distance from their pins. The reviewer timed
the paths by class at placement and after the clock tree with the flow's
corners, and measured the M8 and M9 straps over every macro in both boxes.

Several statements held. Every path of the regenerated symbol met setup and
hold after the clock tree (at least +29.0 ps at SS and +10.3 ps at FF on the
lane side). The register at a stream buffer's read pins stands beside them in
every lane, with no macro between. ``m_sym_tready`` reaches exactly the 42
endpoints of the table in section Timing plan, no lane register is in its cone
(the lanes have no stall enable; they are held back by the output FIFO's
credits), and it kept +37.6 ps at SS. The skew was 64.9 ps at SS after the
clock tree, under the 68 ps aim. The north edge's 166 pins stand 0.336 to
0.384 um apart (seven or eight M5 tracks), and the north port registers lie on
average 9.5 um from their pins. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 65
     - Lane 3's regeneration multiply was placed west of lane 2's stream
       buffer: 287 of lane 3's registers (``lane_symbol``, ``estimate_sample``,
       ``product_*``, ``cancel_*``) at x 152 to 172 um while its
       ``writeback_word`` stands at x 210, so all 128 ``cancel`` to
       ``writeback_word`` paths cross that buffer (111.0 ps of slack at SS
       after the clock tree, against 148.6 to 161.0 ps in the other lanes), and
       global route's tightest spot (97%) lies on the crossing. The section's
       reason for the arrangement, multipliers beside their own buffer, did not
       hold for lane 3.
     - Serious
     - Lane regions in global placement, each lane's logic held in a column
       beside its buffer, were tried twice (runs record *2:1 derivative*,
       attempts 3 and 4). They kept the lanes in place but made the lanes' flop
       outputs twice as long and left global route with 114 and 50 overflowing
       edges, so they were taken out again. The specification now says that
       the lanes' logic spreads towards the middle and over the neighbouring
       buffer on M5 to M7, and the crossing paths are timed as any other.
     - Whole sign-off of the derivative (slack at both corners); the runs
       record's attempts 3 and 4 with their global route figures.
   * - 66
     - The combine read path crosses the coefficient buffer in lanes 1 and 2:
       ``combine_sample`` and the combine multiplier stand in the middle (x 95.4
       and 140.4 um), and 24 of 32 and 30 of 32 of the paths from
       ``combine_word`` go over lane 1's and lane 2's coefficient buffers.
       Slack is 529 ps or more.
     - Minor
     - As row 65: the specification no longer says that the path to the
       register at the multipliers crosses no macro; it says that only the
       register at the read pins stands beside them.
     - Whole sign-off of the derivative.
   * - 67
     - The output FIFO was placed mid-core, not above the south pins: the
       symbol output registers stand 45 to 76 um from their pins, and the
       ``m_sym_tready`` cone reaches 105.6 um from its pin. ``m_sym_tready``
       (+37.6 ps) and ``m_sym_tlast`` (+54.1 ps) had the smallest port slacks.
     - Minor
     - The specification gives the placement as it is and the port slacks;
       the budgets hold at 889 ps, and the derivative has no 800 ps grade.
     - Whole sign-off of the derivative (port paths at both corners);
       ``make GRADE=2x1 tready-fanout``.
   * - 68
     - The section compared its 130 um estimate of the slicer-to-lane wire with
       the placement's longest network net, 117.9 um, which is another net: the
       fan-out of one slicer decision bit to the four broadcast copies. The
       copy-to-lane wires are shorter, about 27 um to lane 0's ``lane_symbol``.
     - Minor
     - The specification names the net and gives the hops separately.
     - The project's network check, which names the longest net and its
       driver.
   * - 69
     - The section carried the 4:1 drop over because the straps stay the same,
       but the M9 straps do not stay over the same places: in the 2:1 box lane
       0's coefficient buffer lies 10.4 um from the nearest VSS strap (6.0 um in
       the 4:1 block), so the rail that is short of straps changes from VDD to
       VSS. The section's densities were also wrong: a stream buffer's power
       density is 14% of a coefficient buffer's, not half, and the coefficient
       buffers already have one VDD M8 strap at the 21.6 um pitch.
     - Minor
     - The specification gives the straps over each coefficient buffer, the
       right densities and the drop that sign-off measured on both rails of
       the derivative.
     - Whole sign-off of the derivative (drop on VDD and VSS).

What became of rows 65 to 69 (runs record *2:1 derivative*):

- 65 and 66: lane regions (attempts 3 and 4) kept the lanes in their columns and
  gave 6.7 ps more setup slack, but the lanes' flop outputs went from 69,271 to
  143,345 um of half-perimeter and global route from none to 114 and 50
  overflowing edges. The release keeps the free placement. Its whole sign-off
  passed with +30.9 ps of setup at SS and +6.9 ps of hold at FF, the crossing
  paths included.
- 67: the release's symbol output registers stand 42 to 67 um above their pins;
  sign-off gives ``m_sym_tlast`` +167.9 ps of output setup at SS, and
  ``m_sym_tready`` reaches the table's registers and gates alone (``make
  GRADE=2x1 tready-fanout``).
- 68: the project's network check names the release's longest net, the same
  slicer fan-out, 132.8 um routed.
- 69: sign-off measured 1.23% on VDD (lane 3's coefficient buffer) and 0.95% on
  VSS (lane 0's), against 1.36% and 0.85% in the 1.125 GHz grade.

Review of the eight-PRB derivative
==================================

A reviewer with no part in the derivative's plan read the specification's
section Eight-PRB derivative, the interface's flow control, registers and
coefficient slots, the RTL at eight slots and the first placement's figures
and worst paths, and worked six cases through them: the same-slot write and
read, a core reset alone with eight PRBs held and a coefficient PRB half
written, the 91-PRB segment's end at the slot wrap, ``s_coef_tready`` from the
slot counters to its pin, the 128-word file's read address and data, and the
drop at the coefficient buffers' corner of the grid. No fault of the RTL was
found. The first write into a freed slot comes 43 cycles after the last read of
the PRB that held it, also for a one-layer PRB and with credit stalls, and 4, 8
and 12 cycles later in lanes 1 to 3. A core reset clears every slot count, and
the state that it does not reset is read only after a new PRB is counted, so the
45-cycle minimum stands. Both slot counters wrap at eight by themselves across
a 91-PRB segment, and the index check, ``last_layer`` and ``coef_ready`` hold at
the wrap. The 4-bit sum in the ``s_coef_tready`` compare reaches at most 10 and
``allocated`` at most 9 after a framing error. The register file's pins carry 7
address bits from end to end, and every step reads its 10% derate. Each file has
seven M5 straps a net, and every M4 supply strip of each net gets its vias. The
faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 70
     - No run covered the derivative's slots: the run list of
       ``design_8prb.json`` was that of ``design.json``, so neither the
       reservation with seven PRBs held, nor the wrap at eight slots, nor a
       reset with eight held was checked. Separately, the register file's model
       returns the old word when a read and a write meet on one word in a
       cycle, which is the word that the read wants, so a collapsed gap would
       still give exact symbols.
     - Serious
     - The tests ``slots``, ``slot_wrap`` and ``slot_resets`` (testbench, on
       both builds) and nine fault patches of the slot counters, the
       ``s_coef_tready`` compare, the slot counts and the ``ID`` depth code. The
       lane asserts that its coefficient buffer is never read and written at
       one word in a cycle.
     - The derivative's bench runs; the assertion fired on the fault patch
       ``slot_two_bits``.
   * - 71
     - The interface said that the derivative's coefficient stream runs at most
       seven PRBs ahead, but with no samples sent the block takes eight whole
       PRBs, as the specification says.
     - Minor
     - The interface gives both: seven ahead of the PRB in process, eight
       ahead of the samples (four and three in the four-PRB build).
     - The ``slots`` run, which fills exactly as many slots as the build has.
   * - 72
     - The interface's text said that ``ID`` bits 7:4 give the number of
       coefficient slots, while the derivative reads 1 there and the register
       table gives a code.
     - Minor
     - The text names the field a code, 0 for four slots and 1 for eight.
     - The ``registers`` run, which reads the whole ``ID``.
   * - 73
     - A comment of the derivative's sign-off configuration named the define of
       an earlier RTL (``CRANBERRY_SIC_COEF_SLOTS``), with which a build gets the
       four-slot block without a warning.
     - Minor
     - The comment names ``CRANBERRY_SIC_EIGHT_PRB``.
     - None needed.
   * - 74
     - With the files at the grade's y, the top of a file's halo (36.70 um) lay
       0.016 um below the row boundary at 36.72 um, and the grid stage left
       that row's M2 ``VSS`` rail without a via up over 13 to 16 um beside
       each file.
     - Minor
     - The release layout's files stand at y 1.536 um for the slot's room
       (specification, section Eight-PRB derivative, Floorplan), so the halo
       ends at 37.14 um, and the grid stage reports no such rail.
     - The grid stage's log of the release layout; the drop in the whole
       sign-off.
   * - 75
     - The drop analysis keeps 1 mW for each 128-word file only because the
       two Liberty views are equal. The 1 mW stands for what the models leave
       out, which may grow with twice the words. Release 1.2's worst node lay
       at a coefficient buffer (12.63 mV), and 2 mW a file would give a linear
       bound of 2.06%.
     - Minor
     - None in the design: the specification's limits count 1 mW a file, and
       the specification calls the drop an estimate. Sign-off's figure is
       given with the place of its worst node.
     - Whole sign-off of the derivative (drop on VDD and VSS).
