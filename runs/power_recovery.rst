Power and area recovery
=======================

Release 1.0.1 met timing with margin to spend, with every cell at LVT or SLVT, 1,754 hold cells and
22.9 mW of logic power at TT on the sign-off workload (runs record *Power and area baseline*). We
took power and area back inside the same outline, each change at its cause and the largest share
first, and judged every idea on a layout run through routing and the sign-off checks that it moves.
The function is unchanged: the symbol stream, the register map and ``symbol_cycles`` (17,472) are
the same, and the whole sign-off of the final layout passed.

Changes
-------

Clock and register power (RTL, commit 4958d68). The baseline put 10.2 mW in registers and 5.6 mW in
the clock tree, and 2,420 free registers drew 3.55 mW. Most lane registers load in one phase of the
four-cycle frame, on a coefficient load or on a sample beat, and ASAP7 has no enable flop, so each
was a flop and a feedback mux clocked in every cycle. 68 new clock gates put 7,637 of the 8,493
registers behind a gate (6,073 before), and the muxes went. The specification lists each gate. The
change was reviewed by working cases through the old and new RTL side by side (design review rows
33 to 35). On a layout of the previous flow it alone gave 17.2 mW of logic and 6,428 um2 of cells.

Leakage (flow, commit 37372d5). RVT cells joined the library set after a trial. Their LEF differs
from LVT's only in the implant layers, all three corners' Liberty is installed, and a copy of the
final layout with a third of its cells swapped to RVT passed sign-off's DRC and LVS, with slack judged
on the RVT Liberty. ``flow/thresholds.tcl`` moves each cell one threshold up (SLVT to LVT, LVT to
RVT) where its setup slack clears a margin, in passes from 200 ps of slack down to 5 ps, and takes the
move back on every path that then misses the margin or net that breaks a slew limit. It runs at the
clock tree stage before hold repair (35 ps margin), so that hold repair sees the slower cells, and
again on the routed database as a stage of its own (30 ps). XOR2 and XNOR2 keep their threshold,
because the kit's RVT library at FF gives them arcs that the timer cannot link to the SS cell. The
tree builder took SLVT buffers behind the 77 clock gates (670 of them, 60% of the standard cells'
leakage at SS), so it now builds the trees with SLVT barred (commit 3a0f5c7).

Hold cells. Three causes, each mended where it arose:

- The shift scenes were added after the wire estimate and timed on pin loads alone, so hold repair
  padded paths that met hold, among them the lanes' partial sums into the reduction tree (commit
  d8b9bd2).
- The layout tool's hold repair also padded ends that met the margin narrowly. A hook in ``tools/``
  gives it the option to pad only ends that miss (commit 16b65a7).
- Delay cells come from RVT, which gives each cell more delay.

SRAM clock lead (commit 4b39821). The end lanes' stream buffers had no usable lead, because the lead
was chosen on estimates in which the feed wires were signal nets with M5 values, while the router
lays clock nets on M6 and M7. The east stream buffer came out 60 ps further ahead than aimed and the
skew reached 90.6 ps against the 80 ps limit. With the feed nets marked as clock and M7 values for
the choice, each routed lead lands within 16 ps of the estimate on which it was chosen (4 to 49 ps
at SS, with 35 ps aimed and one candidate net per tree depth). Sign-off put SRAM
clock pins up to 6 ps later at FF than the flow's extraction, and an SRAM input held 5.5 ps of hold
at sign-off where the flow saw 11.3 ps, so the flow repairs SRAM inputs against 14 ps of
uncertainty in place of 8.

Area. Cell area fell by 479 um2. Datapath logic lost 494 um2 with the feedback muxes, hold cells went
from 131.6 to 62.4 um2 and repair buffers from 158.1 to 145.4 um2, while the clock tree grew from
146.2 to 266.7 um2 with the new gates and their branches. RVT cells have the LVT cells' footprints.

Reduction tree setup. The 16 ps lost on ``g_lane[1].u_lane.partial_q[0]`` to
``u_reduce_tree.pair_q[30]`` since the scan reorder came from a delay cell that the shift scenes
without wires asked for (24.5 ps of SS setup for 10.5 ps of FF hold), partly offset by an earlier
launch clock. The shift scene fix removed it. The worst sign-off setup path of release 1.0.1 was not
that path but one inside a lane multiplier (+38.3 ps), set by where setup repair stops sizing.

Tries that did not go in: ``repair_timing -recover_power 100`` at the clock tree stage changed
nothing measurable (6,717 um2 before and after). The first combined layout (clock gates, threshold
recovery, hold hook) met power, area and hold cells, but its skew was 90.6 ps and an SRAM input had
5.5 ps of hold at sign-off, which led to the lead and guard band changes. That layout still had
SLVT clock trees, and its SS leakage was 0.514 mW, 33% under the baseline against the 40% asked,
which led to the tree change.

.. code-block:: text

   recovery_thresholds.rpt (routed database)
   start  setup 28.5 ps, hold 5.8 ps, margin 30 ps
   step  200 ps  moved     39  taken back      0  kept     39  setup 28.5 ps
   step   70 ps  moved    954  taken back      0  kept    954  setup 27.6 ps
   step    5 ps  moved    654  taken back    546  kept    108  setup 27.6 ps
   end    setup 27.6 ps, hold 5.8 ps, 3875 moves kept; cells by threshold: SL 1389, L 5723, R 29314
   eco_round.rpt:  before setup 27.6 ps, hold 5.8 ps; round 36 cells new or resized; after hold 10.2 ps

Result
------

Both columns come from the whole sign-off of each layout (release 1.0.1: commit 2baf9b6; this
layout: the run recorded in commit c817d75, whose layout inputs are those of commit 3a0f5c7) and
``make power-report``, ``make checks`` and ``make idle-power`` on the same layout. The flow ran with
8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - Recovered
     - Target
   * - Leakage of the standard cells at SS (0.63 V, 100 C), workload activity
     - 0.769 mW
     - 0.246 mW (-68%)
     - at least 40% lower
   * - Leakage with the SRAM models (typical view at both corners)
     - 1.800 mW
     - 1.277 mW (-29%)
     -
   * - Logic power at TT on the workload (power_mw less the SRAM models)
     - 22.9 mW
     - 16.1 mW
     - at most 20.6 mW
   * - Clock, sequential, combinational (sign-off split)
     - 5.60, 10.22, 7.08 mW
     - 3.84, 6.22, 6.06 mW
     -
   * - Cell area, fill and taps aside
     - 6,777.4 um2
     - 6,298.3 um2
     - at most 6,440 um2
   * - Hold cells in the final netlist
     - 1,754
     - 803
     - at most 1,200
   * - Setup at SS, func / shift
     - +38.3 / +109.8 ps
     - +33.6 / +45.6 ps
     - at least +25 ps in func
   * - Reduction and broadcast group, setup at SS (own script)
     - +38.4 ps
     - +30.4 ps
     - at least +25 ps
   * - Hold at FF, func and shift
     - +9.2 ps
     - +9.3 ps
     - at least +9 ps
   * - Skew with the SRAM clock pins, SS (own script)
     - 65.7 ps
     - 64.2 ps
     - 80 ps
   * - Static drop, VDD / VSS
     - 1.82 / 1.27%
     - 1.80 / 1.27%
     - 2%
   * - SLVT share of cells
     - 9.2%
     - 3.8%
     - 35%
   * - Cells placed, threshold mix (LVT, SLVT, RVT)
     - 41,616 (37,791, 3,825, 0)
     - 36,462 (5,723, 1,389, 29,350)
     -
   * - Registers behind a clock gate
     - 6,073 of 8,493
     - 7,637 of 8,493
     -
   * - Workload energy (62.8 us run, three segments after 15.8 us of set-up)
     - 4,795 nJ
     - 4,368 nJ
     -
   * - Logic power with the clocks running and no traffic, TT
     - not measured
     - 5.0 mW
     -

Slack spent. Setup at SS fell from +95.5 ps (the clock gates on the previous flow) to +33.6 ps, most
of it on threshold recovery, which raised 29,350 cells to RVT and 1,389 of the 3,825 SLVT cells
stayed. Hold at FF is at the repair's margin less the extraction's spread. The shift mode's setup
fell to +45.6 ps because recovery also spends shift slack, which has no target.

Operating point. At one segment every 40,178 cycles the block is busy for 17,472 of them. Taking the
workload's 15.8 us before its streams as idle, the busy logic power is about 19.9 mW, and the average
logic power at that rate is (17,472 x 19.9 + 22,706 x 5.0) / 40,178, about 11.5 mW. A segment's
15.5 us of work then takes about 310 nJ in the logic and 1,140 nJ with the SRAM models, against
4,368 nJ for the whole 62.8 us workload run (``workload_energy_nj``). The SRAM models
charge their clock whether or not they are enabled (37.3 mW idle against 37.5 mW busy, plus the 16 mW
that the limits add), so the block draws about 65 mW on average. The idle figure is for the halted
block after reset, where the frame phase counters still run and the sequencer's stage gate still
opens every fourth cycle; the gap between segments in normal operation was not simulated.

SRAM accesses, counted per lane on the workload run (13,104 subcarrier-layers, 3,276 of them in a
PRB's last layer), match the specification: one combine read per subcarrier-layer, one
regeneration read and one write-back except in the last layer, one sample write per subcarrier, four
weight reads per PRB-layer and four estimate reads per regenerated PRB-layer, four coefficient
writes per PRB-layer. No access is unused by every output, so none was removed. Each estimate read
fetches the word that the weight read fetched 12 cycles before, and the last layer's estimates are
written and never read; splitting the word would change the coefficient buffer's layout and was not
done. These SRAM figures, and all SRAM power, are model estimates.

What went unchecked
-------------------

The SRAM power and leakage come from the typical-only models. The operating point rests on the
halted idle state and on the workload average standing in for the busy power. The Liberty model's
longest ``clk`` tree path at SS is 9.9 ps longer than the netlist's latest register, against the 10 ps
that the view read-back allows (7.0 ps in release 1.0.1). Hold at FF has 0.3 ps over its target. The
placed utilization is 43.8% against the specification's starting 46% +- 1, because the outline stays
and the cells shrank; ``tb/pending`` lists it. Only the three margins and the settings named above were
tried; no sweep was run.
