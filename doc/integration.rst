=================================
Cranberry-SIC integration notes
=================================

Cranberry-SIC is a hard block for the baseband stripe of the radio unit SoC. The
SoC carries six instances, one for each 91-PRB third of its two 100 MHz
carriers. Each instance sits between the front end to the north, which sends
samples, the channel estimator, also to the north, which sends coefficients, and
the demapper to the south, which takes the combined symbols. Software reaches
each instance over its own APB3 port. The ports, formats and registers are
specified in *Cranberry-SIC interface*.

Views
=====

``make views`` builds these views from the routed database into
``build/views/``, as ``cranberry_sic.gds``, ``.lef`` and ``.v``, the Liberty
models ``cranberry_sic_func_slow.lib``, ``_func_fast.lib``, ``_shift_slow.lib``
and ``_shift_fast.lib``, ``cranberry_sic_slow.spef`` and ``_fast.spef``, and
``cranberry_sic_func.sdc`` and ``_shift.sdc``. The text views that integration
takes into its own database (LEF, Liberty and SDC) are also kept in ``views/``,
and sign-off checks that they equal the ones just built. GDS, netlist and SPEF
stay build products, and the release record gives their checksums.
``make read-views`` reads the views back with nothing but the kit, as an
integrator would, and compares each Liberty model with the netlist, and
``make parent-route`` routes a trial parent against the abstract (runs record
*Hand-off views read back alone*).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the block. The eight SRAM macros are placed as references
       only, because their models have no layout. The SoC merges the real
       memories in their place.
   * - LEF
     - Outline, pins, supply pins on M9, and obstructions that close M1 to M8
       except where the SoC's router reaches the signal pins
   * - Netlist
     - Verilog netlist of the routed block, with scan chains
   * - Liberty
     - Interface timing at the slow (SS) and fast (FF) corners, one model for
       the functional mode and one for scan shift, each with the clock tree's
       shortest and longest path
   * - SPEF
     - Parasitics of the routed block, one file for each corner. The kit has
       one set of wire values, so both hold the same extraction
   * - SDC
     - Constraints for the functional and scan-shift modes, arranged as in
       ``constraints/``

The delivered SDC is generated from the final layout. Each port budget counts
from a named register whose clock arrives within 0.3 ps of the registers' mean
at both corners, so the files read in any STA with the netlist and SPEF and need
nothing from the sign-off installation.

Each corner has two Liberty models of the same cell, ``cranberry_sic``. The
functional model has ``clk`` at 889 ps (800 ps in the 1.25 GHz grade) with ``scan_en`` and ``scan_mode`` held
at 0, so ``scan_in``, ``scan_out`` and ``scan_en`` have no arcs. The shift model
has both clocks at 10 ns, ``scan_mode`` at 1, ``rst_n`` at 0 and ``presetn``
at 1 as the test controller holds them while the chains shift, every clock
gate's enable at 1 (``scan_en`` holds the gates open, which the kit's gate model
does not see), and ``scan_en`` free. It carries setup and hold of
``scan_in[0]`` to ``[6]`` against ``clk`` and of ``scan_in[7]`` against
``pclk``, clock-to-output of
``scan_out[0]`` to ``[6]`` from ``clk`` and of ``scan_out[7]`` from ``pclk``, and
setup and hold of ``scan_en`` against both clocks. Both models leave out the
clock-crossing exceptions. Their clock tree paths carry no on-chip-variation
derate, so the SoC applies its own.

The SoC times one mode at a time, each with its own model and SDC. Functional
timing uses the functional model. Stitching the chains to the neighbours and
timing the ``scan_en`` network use the shift model. Because both models define
the same cell, they are never loaded in one analysis, and each session or scene
loads one corner. The shift model's arcs at the functional ports are timed with
the shift clocks and ``scan_en`` free, and must not be used for functional
timing.

With the same arrival at each pin, the models agree with the netlist and SPEF
to 0.1 ps at the inputs. ``scan_en`` hold is up to 3.5 ps more optimistic in the
shift model, because the model lumps the wire load at the pin. At the outputs
both models are up to 33.7 ps more pessimistic, since in the netlist the
launching register shares part of its clock path with the reference register.
Each port budget in the delivered SDC counts from that reference register's own
arrival with OCV, 312.1 ps early and 366.0 ps late for ``clk`` at SS (183.6 and
213.8 ps at FF), and 123.6 and 142.3 ps for ``pclk`` (69.2 and 79.2 ps at FF).
Counting from the mean latency scaled by the 5% derates instead starts a budget
up to 9.4 ps off (release 1.0.1).

The SRAM macros have only a typical timing view, which sign-off derates by 10%.
Every timing figure on a path into or out of an SRAM, the SRAMs' share of power,
and the static drop are estimates until the real memories' views replace them.
The Liberty model and SPEF rest on those views where the block's internal paths
touch an SRAM, but no port path passes through one.

Outline and placement
=====================

The die is 339.12 x 86.40 um (29,300 um2), with a core of 336.96 x 84.24 um
that leaves a margin of 1.08 um on every side. The outline is fixed since RTL
freeze. The parent keeps its own cells, blockages and wires on M4 and M5 at
least 2 um away from the north, south and west edges along the pin spans, so
its router reaches the pins the way the abstract allows. The east edge has no
pins, and instances may abut there.

Pins and power
==============

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Edge
     - Ports
     - Signal pins
   * - North, middle
     - ``s_smp_*`` (front end), ``s_coef_*`` (channel estimator)
     - 166
   * - South, middle
     - ``m_sym_*`` (demapper)
     - 48
   * - West
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``irq``, ``scan_*``
     - 104

Signals use M1 to M7 inside the block, and the abstract closes those layers.
The block's grid has horizontal M8 straps and vertical M9 straps, both 1.6 um
wide. The supply pins ``VDD`` (15 straps) and ``VSS`` (16 straps) are the M9
straps, which run the full height of the block at 21.6 um pitch for each net,
the two nets 10.8 um apart. The M8 straps and their via arrays carry the
block's current from those pins down to M7, so M8 belongs to the block and the
abstract closes it over the whole outline. M9 belongs to the SoC except on the
supply pins. The SoC's M9 straps must land exactly on the pins, at the same x
and width, and its own M9 wires may cross the block between them at the M9
spacing rules. The abstract shows only the pins on M9, with no obstruction.

In the workload run the block draws 69.6 mW at TT (0.7 V), about 99 mA on each
rail. Of that, 16.1 mW is logic (3.8 mW clock network, 6.2 mW registers, 6.1 mW
combinational logic) and 53.5 mW the SRAM models, whose figure comes from their
typical-only Liberty and is an estimate (whole sign-off recorded in commit
c817d75). With the clocks running and no traffic, the logic draws 5.0 mW and the
SRAM models 53.3 mW, since the models charge their clock in every cycle. At one
segment every 40,178 cycles the logic averages about 11.5 mW, and the block
about 65 mW. One segment's work takes about 310 nJ in the logic and 1,140 nJ
with the SRAM models. Leakage of the standard cells is 0.027 mW at TT and 0.246 mW at SS
(0.63 V, 100 C), where 82% of the cells are RVT. The block keeps its own static
drop within 2% of the supply on each rail, counted from its M9 pins: VDD 1.80%,
VSS 1.27% in the same run, with the SRAMs counted at 3 mW per stream buffer and
1 mW per coefficient buffer as the specification estimates. The SoC grid's drop
up to those pins adds to it and must be kept within the SoC's own share.

Timing budgets
==============

Each port's budget is the part of the period that the SoC may use outside the
block, for inputs and outputs alike.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Budget outside
   * - ``s_smp_*``, ``s_coef_*``
     - ``clk``, 889 ps
     - ``func``
     - 355 ps
   * - ``m_sym_*``
     - ``clk``, 889 ps
     - ``func``
     - 340 ps
   * - APB, ``irq``
     - ``pclk``, 10 ns
     - ``func``
     - 4.5 ns
   * - ``scan_*``
     - ``clk`` and ``pclk``, 10 ns
     - ``shift``
     - 4.5 ns

The budgets assume that each input is driven by a ``BUFx2_ASAP7_75t_L`` and that
each output drives 5 fF. Each budget counts from the block's registers' mean
clock arrival, given below, and the delivered SDC names a register at that
arrival. ``rst_n`` and ``presetn`` are asynchronous and have no budget.

Clocks
======

``clk`` is the 1.125 GHz core clock and ``pclk`` the 100 MHz APB clock. They are
asynchronous to each other, and the block synchronizes everything that passes
between them. Both enter on the west edge. In scan shift both run at 10 ns.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers' mean latency from the pin, SS / TT / FF (ps)
     - Skew inside the block, SS (ps)
   * - ``clk``
     - 336.8 / 250.4 / 201.7
     - 39.6 over the registers, 64.2 with the SRAM clock pins
   * - ``pclk``
     - 133.1 / 96.3 / 74.9
     - under 2 at the port registers

The figures are from the whole sign-off recorded in commit c817d75 and the
project's skew script on the same layout. Most registers sit behind one of the
77 clock gates, which adds about 40 ps to the latency of release 1.0.1. The
SRAMs are clocked 4 to 49 ps ahead of the registers at SS on purpose, to meet
their 50 ps input hold with few delay cells, and the port registers lie within
19 ps of the mean. The specification allows 80 ps of skew along the strip.

The parent builds one ``clk`` tree to the six instances and balances it so that
each instance's ``clk`` pin, plus the latency above, lines up with the registers
of that instance's front end, channel estimator and demapper. The instances
exchange no signals, so their ``clk`` pins need not be balanced against each
other beyond what the SoC's own paths ask. The parent should budget about 5 ps
more hold at each interface than the block's figures show, for the difference
between the views and flat timing of the SoC.

Resets
======

Both resets are active low and asynchronous, and the block synchronizes them on
their own clocks, so the SoC can drive them from any source. They can be
asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Reset
     - Minimum length
     - What it resets
   * - ``rst_n``
     - Four ``pclk`` periods (40 ns), which is 45 ``clk`` cycles at 889 ps
       and 50 at 800 ps
     - The whole core. The block then waits, halted, for a restart from
       software.
   * - ``presetn``
     - Four ``pclk`` cycles
     - The APB side only. Streams and registers are not affected.

Both clocks must run while either reset is asserted. A core reset withdraws a
symbol that the demapper has not yet taken (``m_sym_tvalid`` falls without a
transfer), and beats that the sources send in the last two or three cycles
before the inputs stop are lost. The demapper should treat the segment in
progress as lost when the core is reset.

Neighbours
==========

The front end and the channel estimator must be able to stop at a segment
boundary when software asks them to, because the block starts each segment from
the first beat that it takes after a restart. The channel estimator sends every
PRB of a segment, and a PRB without a scheduled user as one layer with zero
weights and estimates. The demapper discards the 12 zero symbols of such a PRB.
The samples can run about 20 PRBs ahead of the processing and the coefficients
three, so neither source has to wait for the other.

Software
========

Start after power-up:

1. Hold ``rst_n`` and ``presetn`` for their minimum lengths with both clocks
   running, then release them.
2. Wait four ``pclk`` cycles, then read ``ID`` and check that bits 31:8 are
   0x534904 and bits 3:0 are 3 (0x5349_0403, or 0x5349_0413 in the eight-PRB
   derivative).
3. Write the soft-table entries of every bank that a soft layer will use.
4. Write ``COMBINE``, ``SEGMENT`` and ``IRQ_ENABLE``.
5. With both sources stopped at a segment boundary, write 1 to
   ``CTRL.restart``.
6. Read ``STATUS`` until ``halted`` is 0, then start both sources at the first
   beat of a segment.

In normal operation ``seg_done`` is set and ``SEG_COUNT`` counts up at the end
of every segment. By the time software sees ``seg_done``, ``SAT_COUNT`` holds
the number of symbols of that segment (or of a later one) whose I or Q part was
saturated, which shows whether ``COMBINE.shift`` suits the signal level. A
restart written before that segment's last symbol has left cuts its count short,
so software waits for ``STATUS.busy`` = 0 before a restart when it needs the
count. The register keeps only the last segment's count, so software that wants every
segment's count reads it on each ``seg_done``. *Cranberry-SIC interface*,
section Saturation count, gives how a restart or a reset meets the update.

Restart after a framing error (``smp_frame``, ``coef_frame`` or
``coef_index``):

1. Read ``IRQ_STATUS`` and stop both sources at a segment boundary.
2. If the symbols of the PRBs that were complete are wanted, wait for
   ``STATUS.busy`` to be 0.
3. Write the handled bits back to ``IRQ_STATUS`` to clear them.
4. Write 1 to ``CTRL.restart``, wait for ``STATUS.halted`` to be 0 and start the
   sources again.

``coef_desc`` alone doesn't halt the block. The layer ran with its port 0
descriptor, and software only clears and logs the bit.

After a core reset the registers are back at their reset values, and software
repeats the start from step 2. The soft table keeps its contents, but an entry
whose write ended with ``pslverr`` around the reset must be written again. After
an APB reset alone the core has kept running, and only a write that the reset
cut needs to be repeated.

``SEGMENT``, ``COMBINE`` and a soft-table bank in use should be changed only
while the block is halted and ``STATUS.busy`` is 0, followed by a restart.

Version 2
=========

``ID`` bits 7:0 hold the version, and bits 15:8 the lane count (4) in both
versions. Version 2 (``ID`` = 0x5349_0402) adds the read-only ``SAT_COUNT`` at
0x020 and is otherwise the same to software as version 1 (0x5349_0401). On
version 1 an access to 0x020 ends with ``pslverr`` = 1, so software that serves
both versions reads ``SAT_COUNT`` only when the version is 2. The unmapped
ranges, where an access ends with ``pslverr``, are now 0x024 to 0x3FC and 0x800
to 0xFFC.

Version 2 keeps the port list and the abstract (LEF) of version 1, so the
parent's floorplan, pin access and routing stay as they are. The figures in
these notes were measured on layouts of version 1.

Speed grade 1.25 GHz
====================

Release 1.3 adds a second grade of version 2 for SoCs that run ``clk`` at
1.25 GHz (800 ps). It drops into the same slot as the 1.125 GHz grade: the die,
every signal pin's shape, layer and place, the pin order and the ``VDD`` and
``VSS`` pins on M9 are the same (sign-off's ``frozen`` check against release
1.2's final layout), and its metal on M4 and M5 stays out of the room that
release 1.2's abstract leaves the SoC's router along the pin edges
(``make slot-check``), so a parent routed against release 1.2's abstract fits
either grade. Function, registers, ``ID`` (0x5349_0402), resets, scan ports and
throughput in cycles are those of version 2.

What differs for the SoC:

- Views. The grade's own views stand in ``views/1g25/`` and build into
  ``build/1g25/views/`` with ``make GRADE=1g25 views``: LEF, Liberty func and
  shift at SS and FF, SDC, netlist, SPEF and GDS. Its LEF has the same outline,
  pins and supply pins as release 1.2's; its obstructions differ only inside
  release 1.2's own band shapes. The Liberty models and SDC carry ``clk`` at
  800 ps.
- Timing budgets. The outside budgets are the same in picoseconds: 355 ps on
  the north streams and 340 ps on the south stream, so the block keeps 445 and
  460 ps. APB, ``irq`` and scan keep 4.5 ns at 10 ns.
- Clocks. ``clk`` runs at 800 ps. The registers' mean latency from the pin is
  340.9 / 253.6 / 204.2 ps at SS / TT / FF (``pclk`` 140.3 / 101.0 / 78.0 ps),
  the port registers lie within 15.2 ps of the mean by sign-off's measure
  (26.7 ps at the far end of a register's early-to-late range), and the SRAMs'
  clock pins arrive up to 46 ps ahead of the registers' mean at SS (lane 1's
  stream buffer between 12 ps ahead and 6 ps behind). The skew along the strip
  is 73.0 ps at SS and 43.1 ps at FF. The delivered SDC names the grade's own
  reference registers.
- Power. In the workload run at 1.25 GHz the grade draws 75.0 mW at TT:
  17.5 mW of logic (3.9 clock network, 7.0 registers, 6.6 combinational) and
  57.5 mW the SRAM models, an estimate as for the 1.125 GHz grade. Leakage of
  the standard cells is 0.339 mW at SS, with 8.7% SLVT and 77.9% RVT cells.
  Its own static drop is 1.48% on VDD and 0.93% on VSS from its M9 pins (1.56%
  and 0.98% at most with the SRAMs' fixed estimates scaled to 1.25 GHz). Its
  core grid has M7 straps at 5.4 um, half the 1.125 GHz grade's pitch; M8, M9
  and the supply pins are the same.
- Test. The grade stitches its own chains: chains 0 to 6 hold 1,209, 1,209,
  1,209, 1,210, 1,209, 1,209 and 1,210 flops on ``clk``, chain 7 59 on
  ``pclk``. A pattern comes out inverted from chains 0, 1, 2, 4, 5 and 7. The
  ``scan_en`` tree meets its 4.5 ns budget with 4.2 ns to spare at SS.
- Its shift model at FF gives the ``clk`` scan outputs a late arrival 17.5 ps
  after the netlist's, pessimistic for the SoC's scan capture; the early
  arrival agrees (an open item of the release).

Release 1.4: spare cells
========================

Release 1.4 lays both grades out again from version 2's RTL by one flow, with
clusters of spare cells in the base layers, so that a later fix can be made in
metal alone (specification, section Spare cells and metal changes). At the
boundary nothing changes for the SoC: the die, every signal pin's shape, layer
and place, the pin order and the supply pins are those of release 1.2 in both
grades (sign-off's ``frozen`` check against release 1.2's boundary), and no
metal of either grade lies in the room that release 1.2's abstract leaves the
SoC's router (``make slot-check``). Function, registers, ``ID`` (0x5349_0402),
resets and throughput are version 2's.

What differs from releases 1.2 and 1.3:

- Views. Both grades have new views, since both are new layouts: timing,
  power, GDS, netlist and SPEF change, and the 1.125 GHz grade's LEF now has
  the 1.25 GHz grade's kind of grid (M7 straps at 5.4 um). The abstract's
  outline, pins and supply pins stay as they were.
- Netlist. Each netlist holds the spare cells (756 in the 1.125 GHz grade, 840
  in the 1.25 GHz grade), named ``spare_clk_NN_*`` and ``spare_pclk_NN_*``.
  Their inputs are tied low by the cluster's own tie cell and their outputs are
  open. The spare flops and clock gates have their clock pins tied low, so the
  SoC's timing finds them unclocked and its test tools find them on no chain;
  both are as intended, and a lint of the netlist will report the open outputs.
- Test. Each grade stitches its own chains. Chains 0 to 6 hold 1,209 or 1,210
  flops on ``clk`` and chain 7 59 on ``pclk``; the scan report of each grade's
  layout gives which of them invert a pattern. A later metal fix that joins a
  spare flop to a chain changes that chain's length and polarity, and then
  comes with a new chain table.

- Clocks and power. The registers' mean ``clk`` latency from the pin is
  315.1 / 234.5 / 189.2 ps at SS / TT / FF in the 1.125 GHz grade and
  323.0 / 240.4 / 194.0 ps in the 1.25 GHz grade (``pclk`` 135.4 / 97.9 / 76.1
  and 141.4 / 101.9 / 78.8 ps). The port registers lie within 12.7 and 12.4 ps
  of the mean by sign-off's measure, and the skew along the strip is 61.6 and
  69.3 ps at SS. In the workload run the 1.125 GHz grade draws 69.5 mW at TT
  (16.0 mW of logic, 53.5 mW the SRAM models) and the 1.25 GHz grade 74.7 mW
  (17.2 and 57.5 mW). The static drop from the M9 pins is 1.36% and 1.48% on
  ``VDD``, 0.85% and 0.93% on ``VSS``.

Release 1.4.1: version 3 in metal
=================================

Release 1.4.1 is version 3 (``ID`` = 0x5349_0403), made in metal alone on
release 1.4's base layers of both grades. To software it adds ``IRQ_STATUS``
bit 5 (``seg_sat``), set with ``seg_done`` at the end of a segment in which at
least one symbol was saturated, so that ``SAT_COUNT`` is read only when it is
not 0, and ``IRQ_ENABLE`` bit 5, which lets it drive ``irq``
(*Cranberry-SIC interface*, section Status and interrupt bits). Software that
serves versions 2 and 3 sets ``IRQ_ENABLE`` bit 5 only when the version is 3;
on version 2 the bit reads 0 and ignores writes.

For the SoC:

- Masks. Only M2 to M7 and V1 to V6 change in either grade (``make
  mask-compare`` against release 1.4's GDS). Every layer below M1, M1 itself, M8
  and M9 are release 1.4's, so the base masks of release 1.4 serve release 1.4.1.
- Views. The abstract (LEF) is release 1.4's, byte for byte, in both grades.
  The Liberty views, the netlist, the SPEF and the GDS are new. The two new
  flops add sinks to ``clk``, so the hand-off SDC takes another reference
  register for the port budgets (the registers' mean arrival moved by 0.2 ps).
- Netlist. The spares that the change used keep their names
  (``views/used_spares.tsv`` and ``views/1g25/used_spares.tsv`` list each with
  its new function). The other spares stay tied and open.
- Test. The two new flops are on no chain, so the chains and their lengths are
  release 1.4's. They load their functional inputs while the chains shift, so
  the test controller holds ``rst_n`` at 0 during the shift (``scan_mode`` passes
  it straight to the registers) and both then hold 0 at capture. The chains
  shift with ``rst_n`` at 0 as they do at 1 (project's scan shift simulation of
  each layout's final netlist at both levels). Test patterns
  of release 1.4 must be made again, since ``ID`` bit 0 now reads 1 and
  ``core_irq`` and ``read_hold[5]`` see the new flops. Scan does not test the
  new flops and the logic ahead of them (specification, section Version 3 in
  metal). Random capture patterns with the chain test detect about 90% of the
  block's stuck-at faults in our fault simulation, a lower bound for pattern
  generation (runs record *Stuck-at coverage*).

Release 1.5: the 2:1 derivative
===============================

The derivative is version 3 at 889 ps for a slot twice as wide as tall,
between the same neighbours. Its function, ports, registers, clocks, resets,
budgets and test procedure are those of the 1.125 GHz grade, and everything
above holds for it except the outline, the pins and the supply straps given
here. Its views are built in ``build/2x1/views/`` (``make GRADE=2x1 views``),
and the text views are kept in ``views/2x1/``.

The die is 235.44 x 118.80 um (27,970 um2), with a core of 233.28 x 116.64 um
and a margin of 1.08 um on every side. The parent keeps its own cells,
blockages and wires on M4 and M5 at least 2 um away from the north, south and
west edges along the pin spans. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Edge
     - Ports, in order
     - Span (um from the south-west corner)
     - Layer, pitch
   * - North
     - ``s_smp_tdata[0]`` to ``[95]``, ``s_smp_tlast``, ``s_smp_tready``,
       ``s_smp_tvalid``, then ``s_coef_tdata[0]`` to ``[63]``,
       ``s_coef_tlast``, ``s_coef_tready``, ``s_coef_tvalid``, west to east
     - x 89.87 to 145.55
     - M5, 0.336 to 0.384 um
   * - South
     - ``m_sym_tdata[0]`` to ``[31]``, ``m_sym_tlast``, ``m_sym_tready``,
       ``m_sym_tuser[0]`` to ``[12]``, ``m_sym_tvalid``, west to east
     - x 98.12 to 137.29
     - M5, 0.82 to 0.86 um
   * - West
     - ``clk`` at the south end, then the rest in name order (APB, ``irq``,
       ``pclk``, ``presetn``, ``rst_n``, scan) northward
     - y 87.23 to 117.56
     - M4, 0.29 to 0.34 um

The west pins stand above the lane 0 stream buffer, which occupies the west
edge from y 1.1 to 85.1 um. The supply pins are the M9 straps, 1.6 um wide at
21.6 um pitch for each net, running the full height: 11 ``VDD`` straps centred
at x = 17.28 + 21.6k um and 11 ``VSS`` straps centred at x = 6.48 + 21.6k um.
The abstract follows the 4:1 grades' rules: M1 to M8 closed (with the bands
along the pin edges on M4 and M5), and only the supply pins on M9, where the
SoC's straps land.

The scan chains have the 4:1 grades' lengths and clocks: chains 0 to 6 on
``clk`` with 1,209, 1,210, 1,209, 1,210, 1,209, 1,210 and 1,210 flops, and
chain 7 on ``pclk`` with 59. Chains 0, 2, 4 and 7 invert, which differs from
the 4:1 grades, so the derivative needs patterns of its own.

Release 1.6: the eight-PRB derivative
=====================================

The derivative is version 3 with coefficient buffers of 128 words, for a
channel estimator that sends each PRB's weights and estimates up to eight PRBs
ahead of its samples. It drops into release 1.2's slot where the 1.125 GHz
grade stands, with the same outline, pins, pin order, supply pins, abstract
rules, budgets, clocks, resets and test procedure, so everything above holds
for it except what this section gives. Its views are built in
``build/8prb/views/`` (``make GRADE=8prb views``), and the text views are kept
in ``views/8prb/``.

How far ahead the channel estimator may send. The block takes a PRB's
coefficient beats while fewer than eight PRBs are held, counting the one in
process. With the samples not yet started it takes eight whole PRBs of
coefficients, and while a PRB is processed, seven beyond it. The ninth PRB's
beats are held back by ``s_coef_tready`` until a slot frees, which happens as
the block starts the last subcarrier-layer of its oldest PRB. The four-PRB
grades take four and three. Nothing else in the streams changes, and a source
that keeps to the four-PRB lead works unchanged.

How software tells the depth. ``ID`` reads 0x5349_0413 in the derivative and
0x5349_0403 in the four-PRB grades. Bits 7:4 are the depth code (0 for four
PRB slots, 1 for eight), and bits 3:0 are the version (3), so software that
checks the version compares bits 3:0, not the whole low byte. Step 2 of the
start above reads ``ID`` for this.

Memories for the SoC's memory views. The block holds eight macros, which the
SoC's views must bind and whose layouts the SoC merges into the GDS:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Instance
     - Macro
     - Size (um)
   * - ``g_lane[0..3].u_lane.u_stream_buffer.u_ram``
     - ``fakeram_256x128``, single port
     - 16.72 x 84.0
   * - ``g_lane[0..3].u_lane.u_coef_buffer.u_regfile``
     - ``fakeregfile_128x64``, two port
     - 8.36 x 33.6

The register files stand at y = 1.536 um, 0.432 um higher than the 64-word
files of the 1.125 GHz grade, and reach 35.14 um. Their pin edges face the
lanes' datapaths as before. The scan chains have the lengths 1,233, 1,233,
1,234, 1,233, 1,234, 1,233 and 1,234 on ``clk`` (chains 0 to 6) and 59 on
``pclk`` (chain 7). Chains 0, 1, 3, 5 and 7 invert, so the derivative needs
patterns of its own.

Test
====

The block has eight scan chains. In release 1.4 both grades have chains 0 to 6
on ``clk`` with 1,209, 1,209, 1,209, 1,210, 1,209, 1,209 and 1,210 flops, and
chain 7 on ``pclk`` with 59. Every flop inverts, so a pattern comes out of a
chain of odd length inverted, which is chains 0, 1, 2, 4, 5 and 7. The spare
flops are on no chain. The scan report of the layout run that made the views
lists each chain's first and last flop. Release 1.2's chains were 1,204, 1,204,
1,217, 1,227, 1,204, 1,204 and 1,205 flops long, with chains 2, 3, 6 and 7
inverting.

The SoC's test controller holds ``scan_mode`` and ``scan_en`` at 0 in
functional mode, where ``scan_out`` is 0 and ``scan_in`` is ignored. For test it
sets ``scan_mode`` to 1 and leaves it there, which passes ``rst_n`` and
``presetn`` straight to the registers and opens ``scan_in`` and ``scan_out``. It
holds ``presetn`` at 1 and, from release 1.4.1, ``rst_n`` at 0 while the chains
shift, and raises ``rst_n`` for capture. ``scan_en`` is 1 for
shift and 0 for capture. It changes with the shift clocks at 10 ns and must be
stable at the block's pin 4.5 ns after the clock edge that precedes the next
edge at the flops, the same budget as the scan inputs. Inside the block the
``scan_en`` tree reaches its last SE pin 910.9 ps after the pin at SS (520.1 ps
at FF) in the 1.125 GHz grade and 894.1 ps (530.4 ps) in the 1.25 GHz grade,
with a transition of at most 169.3 ps, and meets that budget with 4.3 ns to
spare (project's scan_en check on the layouts of release 1.4). Neither
sign-off mode times the ``scan_en`` tree, since both hold it constant. The shift
model times it: ``scan_en`` has its setup and hold there against each shift
clock, from that clock's mean register arrival, and a path that it launches on
one clock into the other clock's registers is false.
