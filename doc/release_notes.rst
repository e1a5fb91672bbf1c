===============================
Cranberry-SIC release notes
===============================

Release 1.6
===========

Release 1.6 adds an eight-PRB derivative of version 3. Each lane's coefficient
buffer is the 128x64 register file (``fakeregfile_128x64``, 8.36 x 33.6 um), so
the channel estimator may send each PRB's weights and estimates up to eight
PRBs ahead of its samples. Everything else is version 3: ports and widths, the
stream buffers, clocks, modes, budgets and targets, in release 1.2's slot with
its outline, pins and pin order, where the 1.125 GHz grade stands. ``ID`` reads
0x5349_0413, whose bits 7:4 give the depth (specification, section Eight-PRB
derivative; interface, Flow control and Coefficient slots). The depth is one
build define, and the four-slot build is version 3 byte for byte. The released
layouts of releases 1.4.1 and 1.5 are unchanged and rebuild as before.

Release 1.6 is commit 567771f. ``make signoff`` from a clean clone of it gave
SIGNOFF PASS for the eight-PRB derivative (31 passed), for release 1.4.1's two
grades (31 passed each) and for release 1.5's 2:1 derivative (30 passed), with
every own script passing, in 214 minutes, and the released final files of
every layout (runs record *Release 1.6*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight-PRB derivative
   * - Setup at SS func / shift, hold at FF
     - +20.6 / +42.0 ps, +10.2 ps
   * - Network group SS / FF, longest routed net
     - +20.2 / +10.7 ps, 204.3 um
   * - Skew at SS, registers and SRAM clock pins
     - 67.4 ps
   * - Logic power at TT on the workload, SS leakage
     - 15.81 mW, 0.2525 mW
   * - Cell area serving the function, hold cells, SLVT
     - 6,319.9 um2, 870, 5.1%
   * - Static drop VDD / VSS
     - 1.06% / 0.66%
   * - Spare clusters, cells
     - 36, 756 (1.56% of the function's area)

What the SoC gets: views in ``views/8prb/`` and ``build/8prb/views/``, release
1.2's abstract rules and pins, the macro list with the 128-word files, and
scan chains of their own lengths and polarities (integration notes, section
Release 1.6: the eight-PRB derivative).

What changed for every layout, with no change to a netlist or a layout:

- The hand-off shift SDC holds ``rst_n`` at 0 and ``presetn`` at 1, as the
  test procedure does while the chains shift, and every clock gate's enable at
  1. The shift Liberty models lose the arcs that ``rst_n`` at 0 holds
  constant. The functional views, the LEF, the netlist and the SPEF are
  unchanged.
- The saturation count's assertion checks the bound of 6,152 and stays quiet
  after a write of ``SEGMENT`` while running, until the next restart or core
  reset, so an SoC simulation that makes such a write no longer stops.
- The integration notes' start-up check of ``ID`` accepts 0x5349_0403 and
  0x5349_0413, and the core reset's length is given for both periods (four
  ``pclk`` periods, 45 ``clk`` cycles at 889 ps and 50 at 800 ps). The
  interface states the framing, restart and refused-access cycles that a
  testbench needs.

Release 1.5
===========

Release 1.5 is commit b290118. ``make signoff`` from a clean clone of it gave
SIGNOFF PASS for the derivative (30 passed) and for release 1.4.1's two grades
(31 passed each), with every own script passing, in 146 minutes, and the same
final files as the working builds (runs record *Release 1.5*).

It adds a derivative of version 3 (``ID`` 0x5349_0403) at 889 ps for
a second slot of the radio unit SoC, twice as wide as tall, between the same
neighbours. It is laid out from the RTL by the 4:1 grades' flow (``make
GRADE=2x1``), with the same eight SRAMs, ports, budgets and bounds, in a core
of 233.28 x 116.64 um (die 27,970 um2). The released 4:1 grades of release
1.4.1 are unchanged, and ``make signoff`` signs off all three (specification,
section 2:1 derivative; runs record *2:1 derivative*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 2:1 derivative
   * - Setup at SS func / shift, hold at FF
     - +30.9 / +35.8 ps, +6.9 ps
   * - Network group SS / FF, longest routed net
     - +31.9 / +10.8 ps, 132.8 um
   * - Skew at SS, registers and SRAM clock pins
     - 64.0 ps
   * - Logic power at TT on the workload, SS leakage
     - 15.8 mW, 0.251 mW
   * - Cell area serving the function, hold cells, SLVT
     - 6,237.5 um2, 881, 5.1%
   * - Static drop VDD / VSS
     - 1.23% / 0.95%
   * - Spare clusters, cells
     - 38, 798 (1.67% of the function's area)

What the SoC gets: views in ``views/2x1/`` and ``build/2x1/views/``, an
abstract with M1 to M8 closed and the supply pins on M9 as in the 4:1 grades,
its own pin map, and scan chains of the 4:1 lengths but other polarities
(integration notes, section Release 1.5: the 2:1 derivative).

Release 1.4.1
=============

Release 1.4.1 is commit c769091. ``make signoff`` from a clean clone of it gave
SIGNOFF PASS for both grades (31 passed each), with every own script passing,
in 96 minutes, and the same final files as the working builds (runs record
*Release 1.4.1*).

It is version 3 of the design (``ID`` 0x5349_0403), made in metal
alone on release 1.4's base layers of both grades. Version 3 adds
``IRQ_STATUS`` bit 5 (``seg_sat``), set with ``seg_done`` at the end of a
segment whose ``SAT_COUNT`` is not 0, ``IRQ_ENABLE`` bit 5, and ``irq`` over
bits 5 to 0 (*Cranberry-SIC interface*). The change rewires 27 spare cells in
the 1.125 GHz grade and 29 in the 1.25 GHz grade, two of them flops, and routes
again the 57 and 60 nets whose pins changed. No base cell is added, moved, sized or
removed, and the masks to remake are M2 to M7 and V1 to V6 (specification,
section Version 3 in metal; runs records *Metal-only change* and *Release
1.4.1*). Sign-off's ``frozen`` check keeps ports, pin shapes, pin order, outline
and base layers against release 1.4's final layout of each grade, which ``make
base`` rebuilds from commit 215a1f0 with its released checksums.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz (1.4 / 1.4.1)
     - 1.25 GHz (1.4 / 1.4.1)
   * - Setup at SS, hold at FF
     - +33.6 / +31.4 ps, +7.0 / +7.3 ps
     - +27.2 / +20.0 ps, +7.9 / +7.4 ps
   * - Logic power at TT on the workload
     - 16.0 / 16.0 mW
     - 17.2 / 17.2 mW
   * - Cell area, all cells (the used spares now serve the function)
     - 6,451.2 um2 in both
     - 6,403.4 um2 in both
   * - Static drop VDD
     - 1.36% in both
     - 1.48% / 1.48%
   * - Spares used, nets whose wires differ (sign-off), layers changed
     - 27, 60, M2 to M7 and V1 to V6
     - 29, 63, M2 to M7 and V1 to V6

What changed for the SoC: the register bit, the test procedure (``rst_n`` held
at 0 while the chains shift, so that the two new flops, which are on no chain,
are known at capture), and every view but the abstract, which is release 1.4's
byte for byte. The integration notes, section Release 1.4.1: version 3 in metal,
give the rest.

Release 1.4
===========

Release 1.4 is commit 215a1f0. ``make signoff`` from a clean clone of it gave
SIGNOFF PASS for both grades (32 passed each, record 21 of 21, views 7 of 7),
with every own script passing, in 49 min, and the same final files as the
working build (runs record *Release 1.4*). It lays both grades of version 2 out again from the RTL, by
one flow that differs between the grades only in the period and the bounds,
with clusters of spare cells in the base layers, so that a later fix can be made
in metal alone (specification, section Spare cells and metal changes; runs
records *Spare cells* and *Release 1.4*). There is no functional change: the
RTL, the locked testbench and its cases are version 2's, and ``ID`` reads
0x5349_0402. Both grades keep release 1.2's slot: die, signal pins, pin order
and supply pins are release 1.2's (sign-off's ``frozen`` check against
release 1.2's boundary), and neither has metal in the room that release 1.2's
abstract leaves the SoC's router (``make slot-check``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz (1.4)
     - 1.25 GHz (1.4)
   * - Setup at SS, hold at FF
     - +33.6 ps, +7.0 ps
     - +27.2 ps, +7.9 ps
   * - Reduction and broadcast group, setup at SS, hold at FF
     - +31.9 ps, +10.6 ps, longest net 156.2 um
     - +29.5 ps, +12.3 ps, longest net 150.0 um
   * - Skew along the strip, SS / FF (without the derates)
     - 61.6 ps / 38.4 ps
     - 69.3 ps / 41.3 ps
   * - Logic power at TT on the workload
     - 16.0 mW at 1.125 GHz
     - 17.2 mW at 1.25 GHz
   * - Leakage at SS, cells serving the function / spare cells
     - 0.235 mW / 0.002 mW
     - 0.314 mW / 0.002 mW
   * - Cell area serving the function, hold cells
     - 6,352.5 um2, 913
     - 6,293.8 um2, 1,044
   * - Spare cells: clusters, cells, area
     - 36, 756, 98.7 um2 (1.55%)
     - 40, 840, 109.6 um2 (1.74%)
   * - Static drop VDD / VSS
     - 1.36% / 0.85%
     - 1.48% / 0.93%

What changed for the SoC: the views of both grades, since both are new
layouts, the spare cells in each netlist (tied, open, unclocked and on no chain),
and each grade's own chains. The integration notes, section Release 1.4: spare
cells, give the rest.

Other changes in release 1.4:

- The view read-back compares the latest and earliest clock-to-output over a
  group's ports, not the arrival at the port of worst slack, whose choice
  depends on clock reconvergence pessimism that a model cannot have. This
  closes release 1.3's open item on the shift model's scan-output arrival,
  which was the read-back's, not the model's.
- The tree stage aims the SRAM lead by the derate-free early and late edges,
  as the skew is signed off, and holds the spread to 68 ps; the skew is held to
  75 ps at SS.
- The floorplan takes release 1.2's die and pins through the project's one LEF
  reader, and the final stage removes only the slot's routing obstructions.
- The functional ECO path of release 1.2 is gone from the tree.

Open in release 1.4: the starting utilization (44.1% and 43.85%, against
46% +- 1); two surviving mutants; the operating-point power; SRAM estimates;
``rtl`` leaves about 890 registers' next states of each grade to random runs,
and ``make eq-final`` proves them; no metal-only change has been tried on the
spare cells yet.

Older releases
--------------

Each release is built from its own commit, with the tools of its time:
``git checkout`` the commit, then ``make signoff``. Release 1.3 is commit
a91810e (both of its grades), release 1.2 commit e41ab93, whose ``make start``
rebuilds release 1.1 (commit 41e16fe) as the start of its functional ECO, and
release 1.1 commit 41e16fe. The boundary view of release 1.2 that this release's
``frozen`` check reads is made from release 1.2's final DEF, as rebuilt by either
of the first two, with ``make boundary RELEASE_1_2_DEF=that DEF``, which checks
its checksum.

Release 1.3
===========

Release 1.3 is commit a91810e. ``make signoff`` from a clean clone of it gave
SIGNOFF PASS for both grades, with every own script passing. It adds a second speed grade of version 2 of the
block, for SoCs of the family that run ``clk`` at 1.25 GHz (800 ps), and keeps
the 1.125 GHz grade, release 1.2's layout, as it is: that grade's final DEF is
byte for byte release 1.2's, rebuilt by the same path, and it signs off again in
the same run. ``make signoff`` signs off both grades, one after the other.

The 1.25 GHz grade is version 2 implemented again from its RTL by the whole
flow for an 800 ps clock, in release 1.2's slot: the same die, signal pins
(shape, layer, place and order), supply pins and abstract room, so that either
grade drops into the baseband stripe. Function, registers, ``ID`` (0x5349_0402),
resets and throughput in cycles (17,472 a segment) are version 2's. The grade's
views stand in ``views/1g25/`` (runs record *Speed grade 1.25 GHz*).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz (1.2)
     - 1.25 GHz (1.3)
   * - Setup at SS, hold at FF
     - +36.0 ps, +9.2 ps
     - +31.8 ps, +7.8 ps
   * - Reduction and broadcast group, setup at SS, hold at FF
     - +30.9 ps, +11.4 ps
     - +32.0 ps, +11.7 ps
   * - Skew along the strip, SS / FF (without the derates)
     - 80.0 ps (79.95) / 48.7 ps
     - 73.0 ps / 43.1 ps
   * - Logic power at TT on the workload
     - 16.1 mW at 1.125 GHz
     - 17.5 mW at 1.25 GHz
   * - Leakage of the standard cells at SS
     - 0.253 mW
     - 0.339 mW
   * - Cell area, hold cells
     - 6,325 um2, 807
     - 6,299 um2, 1,013
   * - Cells LVT / SLVT / RVT
     - 5,939 / 1,444 / 29,260
     - 4,862 / 3,132 / 28,189
   * - Static drop VDD / VSS
     - 1.80% / 1.27%
     - 1.48% / 0.93%

What changed for the SoC with the 1.25 GHz grade: the Liberty models and SDC at
800 ps, the power above, its own scan chains (1,209 or 1,210 flops, chains 0, 1,
2, 4, 5 and 7 inverting), and its own GDS, netlist and SPEF. The integration
notes, section Speed grade 1.25 GHz, give the rest.

Other changes in release 1.3, for both grades:

- The clock-skew, clock-report and hand-off SDC scripts take each clock pin's
  early and late arrival without its own derate. Release 1.2's layout is
  unchanged; its skew now reads 79.95 ps at SS (64.4 ps midway), and its two
  hand-off SDCs change in comments only.
- The constraints take the core period from the grade's settings, and the
  hand-off SDC writes it as a number.
- Sign-off goals bound each grade's cell area, logic power and drop, and the
  power report in ``make signoff`` bounds its hold cells and SS leakage.

Still open in release 1.3: those of release 1.2 (utilization, now 43.85% in
the new grade too; two surviving mutants; the operating-point power; SRAM
estimates; ``rtl`` leaves 892 registers' next states of the new grade to random runs,
and ``make eq-final`` proves them), release 1.2's skew at 79.95 ps against
80 ps, and the new grade's shift model at SS, which gives the ``clk`` scan
outputs a late arrival 19.4 ps after the netlist's (pessimistic; listed in
``tb/pending``).

Release 1.2
===========

Release 1.2 is commit e41ab93. ``make signoff`` from a clean clone of it gave
SIGNOFF PASS, with the recorded figures and the committed views matched, and a
GDS equal byte for byte to the working build's. It is version 2 of the block (``ID`` = 0x5349_0402). It adds one
read-only register, ``SAT_COUNT`` at 0x020: the number of symbols of the last
completed segment whose I or Q part, or both, was saturated to 16 bits when the
combined sum was rounded and scaled. 0x020 now ends with OKAY; the unmapped range
is 0x024 to 0x3FC. The streams, the resets, every other register and the
throughput (17,472 cycles a segment) are those of release 1.1. The interface
specification, section Saturation count, fixes the cycle of the update and what
a read in it, a restart and a core reset meeting it give; the integration notes
give software's view.

The change went in as an ECO on release 1.1's routed layout, not by running the
flow again: ``make start`` rebuilds release 1.1 from its own commit and checks
its final DEF's checksum, and scripted stages put the new and changed logic into
that layout, route only the nets that they touch and repair only what the change
disturbed (runs record *Functional ECO*). Sign-off's ``frozen`` check found the
ports, pin shapes, pin order and outline unchanged, with 242 cells added, 61
removed, 64 resized, 3 moved and 801 nets routed again. The abstract LEF is byte
for byte release 1.1's, so the SoC's floorplan and routes against it stand. The
Liberty models, the SDC, the netlist, the SPEF and the GDS are new.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Setup at SS, hold at FF
     - +33.6 ps, +9.3 ps
     - +36.0 ps, +9.2 ps
   * - Logic power at TT, leakage of the standard cells at SS
     - 16.1 mW, 0.246 mW
     - 16.1 mW, 0.253 mW
   * - Cell area, hold cells
     - 6,298 um2, 803
     - 6,325 um2, 807

What changed for the SoC:

- Software: the new register and the version. Software that serves both
  versions reads ``SAT_COUNT`` only when ``ID`` reads version 2, since version 1
  answers 0x020 with ``pslverr``.
- Test: version 2 has 35 more flops, in chains 2 and 3 (1,217 and 1,227 flops),
  which changes which chains come out inverted (chains 2, 3, 6 and 7). The
  integration notes give the lengths.
- Timing: the new registers sit behind two new clock gates; the clock latency
  and the port budgets are those that the views give. The specification's
  section Timing plan now lists every register and gate that ``m_sym_tready``
  reaches, release 1.1's included, and ``make tready-fanout`` holds the netlist
  to that list.

Still open in release 1.2: those of release 1.1 (utilization, two surviving
mutants, the operating-point power, SRAM estimates), and sign-off's ``rtl``
check leaves 891 registers' next states to random runs, as it left 893 in
release 1.1; the full proof of the final netlist against the RTL comes from the
project's equivalence run (``make eq-final``).

Release 1.1
===========

Release 1.1 is commit 41e16fe. ``make signoff`` from a clean clone of it gave
SIGNOFF PASS, with the recorded figures and the committed views matched, and a
GDS equal byte for byte to the working build's. It takes power and area back
from the layout of release 1.0.1 inside the same outline. Its function is that of release 1.0.1: the symbol stream, the
register map, the throughput (17,472 cycles a segment) and the behaviour at every
port are unchanged. Against release 1.0.1, on the sign-off workload:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
   * - Logic power at TT
     - 22.9 mW
     - 16.1 mW
   * - Leakage of the standard cells at SS (0.63 V, 100 C)
     - 0.769 mW
     - 0.246 mW
   * - Cell area
     - 6,777 um2
     - 6,298 um2
   * - Hold cells
     - 1,754
     - 803
   * - Setup at SS, hold at FF
     - +38.3 ps, +9.2 ps
     - +33.6 ps, +9.3 ps

What changed:

- RTL (commit 4958d68). Registers that reload their own value are clocked
  through 68 new clock gates, 77 in all. The lanes' phase-loaded words,
  coefficient registers and held sample beat, the ingress tag and steering
  registers, the egress FIFO entries and output word, the sequencer's position
  and pipeline stages and the APB read hold are gated, so 7,637 of the 8,493
  registers sit behind a gate and their feedback muxes are gone. The reason was
  the baseline: registers drew 10.2 mW and the clock tree 5.6 mW, mostly on
  registers that held their value. The specification lists every gate. The
  change was reviewed against the old RTL cycle by cycle at the ports (design
  review rows 33 to 35), and the testbench, mutants, reset runs and four-state
  check pass on it. The pipeline, the memories and their access schedule are
  unchanged, and the SRAM accesses per subcarrier-layer were counted against the
  specification.
- Threshold recovery. RVT cells are part of the library set. Cells move to the
  highest threshold that their setup slack allows, once before hold repair and
  once on the routed database, and hold repair draws its delay cells from RVT.
  The clock trees are built without SLVT buffers.
- Hold repair pads only the ends that miss its margin, and the shift mode is
  timed with wires when hold is repaired, which gave back the reduction tree's
  setup.
- The SRAM clock lead is chosen on the routed layers' wire values and aims at
  35 ps, and SRAM inputs are repaired against 6 ps more hold uncertainty, the
  spread between the flow's extraction and sign-off's at FF.
- The GDS carries no write dates, so the same layout gives the same file.
- ``make power-report`` and ``make idle-power`` measure power, clock-gating
  coverage, SS leakage, area by function and the logic power with no traffic.

The hand-off views are rebuilt from the new layout. The pins, the outline, the
abstract's layers and the supply pins are those of release 1.0.1. The clock
latency at SS is 337 ps, against 298 ps in release 1.0.1, because most registers
now sit behind a gate.

Still open in release 1.1: the placed design fills 43.8% of the core against
the specification's starting 46%, since the outline is kept; hold at FF is
0.3 ps over the +9 ps kept for this release; two mutants survive (the
coefficient buffer's read enable, the reset of ``core_irq``); the operating-point
power rests on a halted idle state; the SRAM figures are estimates from
typical-only views.

Release 1.0.1
=============

Release 1.0.1 is commit 2baf9b6, and changes the hand-off views only. The
layout is that of release 1.0, and the final DEF is the same file. ``make
signoff`` from a clean clone of the release commit gave SIGNOFF PASS, with the
committed views equal to the ones it built. The views changed so that SoC
integration can use them as they stand:

- Liberty models of the scan shift mode at SS and FF sit beside the functional
  ones. They carry ``scan_in`` setup and hold, ``scan_out`` clock-to-output and
  ``scan_en`` setup and hold against both clocks, so the SoC can time its scan
  stitching and the ``scan_en`` network from the models. The four models are
  named by mode and corner, such as ``cranberry_sic_shift_slow.lib``.
- The abstract LEF closes M8 over the whole block, since the block's M8 straps
  carry its current, and shows only the supply pins on M9, where the SoC's
  straps land and between which its M9 wires may pass. The integration notes
  now say the same. The edge band is cut back around each signal pin, because
  a router found no access to ``clk`` through it before.
- A trial parent, built from the abstract alone, is routed by ``make
  parent-route`` with no violation and no open net, and with each supply in one
  piece through the block's pins. ``make signoff`` runs it.
- The LEF, the four Liberty models and the two SDC files are kept in
  ``views/``, and sign-off checks that they equal the views it has just built.

Known limitations, beyond those of release 1.0 that still stand (SRAM
estimates, 9.2 ps of hold margin at FF, three surviving mutants, 45.5%
utilization):

- The shift model's ``scan_en`` hold is up to 2.4 ps more optimistic than the
  netlist. The scan groups were not compared with sign-off.
- The trial parent routes on M2 to M7. SoC wires on M9 over the block were
  tried only outside ``make``.
- There are no TT views, and the GDS view was not read back.

Release 1.0
===========

Release 1.0 is the signed-off Cranberry-SIC block at four lanes, on ASAP7 at
889 ps. ``make signoff`` rebuilds it from the release commit to GDS and gives
SIGNOFF PASS, and ``make views`` writes what SoC integration takes: GDS, the
abstract LEF, the Verilog netlist with scan chains, SPEF at SS and FF, Liberty
models at SS and FF, and the SDC of the functional and scan-shift modes.

The release contains the RTL and its macro models, the reference model and its
cases, the testbench, the constraints, the layout scripts from synthesis to GDS,
the sign-off configuration with its locked limits, and the specification,
interface, integration notes and design review. The integration notes give the
outline, supply pins, clock latency, port budgets, resets, scan sequencing and
power.

Known limitations:

- The SRAMs are models with typical-only timing and no layout. Timing on SRAM
  paths, SRAM power and static drop are estimates, and the GDS holds the SRAMs
  as references for the SoC to merge.
- The Liberty models cover the functional mode only, with no arcs at
  ``scan_out``. Scan timing at the SoC needs the netlist.
- No router has been run against the abstract LEF.
- Hold at FF has 9.2 ps of margin.
- Three mutants of power-saving enables and redundant resets survive the
  testbench, since none shows at the ports.
- The starting utilization is 45.5% against the 46% of the requirements, set by
  the upright stream buffers' height.
