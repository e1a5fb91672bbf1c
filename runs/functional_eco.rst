Functional ECO
==============

Release 1.2 adds one read-only register, ``SAT_COUNT`` at 0x020, and raises the ``ID`` version to 2
(specification change: *Cranberry-SIC interface*, section Saturation count). Release 1.1 (commit
41e16fe) is the block that the SoC already routes against, so the change went in as an ECO on its
routed layout, with the abstract left as it was, rather than by running the flow again.

The change
----------

The slicer registers a flag beside each symbol's I and Q parts when either was saturated, taken
from the rounding registers; the flag rides one more bit of each output FIFO entry and of the
output register; the symbol egress counts flagged symbols as they leave, behind a clock gate of its
own, and ``SAT_COUNT`` takes the count when the last symbol of a segment leaves, behind a second
gate. The read multiplexer gains the register, 0x020 stops answering ``pslverr``, and ``ID`` reads
0x5349_0402 (RTL commits 0309476 and e263a40). Synthesis of the new RTL gives 33,666 cells, of
which 35 flops, 2 clock gates and 105 gates are the new logic and 13 gates the register's share of
the read multiplexer; the rest of the netlist is restructured by synthesis (32,479 cells before).

The ECO steps
-------------

``make gds`` runs them after ``make start`` (see below); each is a script of its own.

1. Start. ``make start`` extracts commit 41e16fe with ``git archive`` into ``build/start/``, runs that
   commit's own ``make gds`` there (5 min 54 s at 8 threads in this build) and checks the final DEF's SHA-256
   against the released one (``a74b7b08...``). Nothing is copied in by hand.
2. Patch (``scripts/eco_patch.py``, 50 s). The new synthesis and the start's final netlist are
   simulated side by side with the same 8,194-bit random words on ports, register outputs and
   macro outputs, which pair by name (half of the draws at 1 with probability 1/2, the rest biased
   to 1/16 and 15/16, then all zeros and all ones). A register or clock gate that the start lacks is
   new; one whose data pin has another word, or reads other registers and ports, is changed. Each
   new or changed pin gets the new synthesis' fan-in cone, copied gate by gate until a start net
   of the same word and the same support (or its complement, through an inverter) can be reused.
   Among several such nets a narrow one (at most 32 loads) driven nearest the patched register is
   taken, so that no wide net is routed again, and nets with wires in the abstract's 2 um edge band
   are never touched. Result: 14 changed pins (``read_hold[12:0]`` and ``error_hold`` of the APB
   bridge) and 37 new registers and gates; 192 gates copied, 6 inverters added, 51 data pins patched.
3. Layout patch (``flow/patch.tcl``). The cells go into the routed database; each new cell starts at
   the mean place of the cells it connects to, and a gate that drives a start register's data pin
   starts at that register. New flops take the clock net of the nearest start flop on the same gate,
   new gates the clock and scan-enable nets of the nearest start gate, and each new flop joins a scan
   chain just ahead of the nearest flop on the same root clock (``scripts/eco_chains.py`` writes the
   chain file). Gates that then drive nothing are removed, back through their cones (61); the 66
   that drove nothing in release 1.1 already stay. Every start cell is locked while the new ones are
   legalized; 24 of them went up to 7.7 um from their first place for want of room. Each new clock gate
   drives its registers through a leaf buffer of the tree's cell, as the start's gates do. Only the
   touched nets are routed again (404), with no router violation after four passes. After the patch,
   setup was -71.5 ps and hold -14.4 ps, with 18 slew misses.
4. Repair round (``flow/eco.tcl``, ``ECO_REPAIR_DESIGN=1``, setup margin 30 ps, hold 10 ps): slew and
   load limits first, then setup and hold, with start cells locked except those resized. It made 78
   cells new or resized and routed 247 nets again, with no router violation; the flow's figures after
   it were setup +29.8 ps and hold +10.3 ps.
5. Final stage, GDS and views as for every release.

Synthesis and the whole path after the start, to GDS and views, took about 3 minutes (working build
of commit d3cff4a).

The patch over the final layout (``make doc/images/patch.png``, working build of commit d3cff4a):
the layout's cells in grey, the SRAM macros outlined, the patch's cells in red and the places of
the cells that it removed in blue.

.. image:: ../doc/images/patch.png
   :width: 100%

Frozen figures and equivalence
------------------------------

Figures of the whole sign-off recorded in commit 69d7710 (working build of commit d3cff4a), against
release 1.1's routed layout rebuilt by ``make start``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed (ports, pins, pin_order, outline: 0 changes)
         cells_added 242, cells_removed 61, cells_resized 64, cells_moved 3, nets_rerouted 801
   PASS  equiv        6 of 6 items passed
         84 of 84 outputs, 8528 of 8528 registers' next states, clocks and resets,
         1132 of 1132 macro inputs proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed
         7637 of 8528 registers' next states proved equal to the RTL;
         0 differences from the RTL in 64 random runs of 20000 cycles
         note: not a full proof: 891 of 26800 compare points rest on 20000 random cycles
   SIGNOFF PASS cranberry_sic: 31 passed; not applicable: antenna, levels, record

Of release 1.1's 36,462 cells, 61 were removed and 3 moved: 0.18%, against the bound of 2%. The
removed cells are the old read multiplexer's gates and the cones behind them that the patch left
without a load; the moved ones are three scan flops of the read and shift paths
(``u_apb_bridge.reg_addr[8]``, ``reg_addr[9]``, ``u_sequencer.combine_shift[4]``) that the repair round
took from SDFHx1 to SDFHx4, which needed room (a comparison of the two final DEFs). The 801 nets routed again are the patch's 404, the round's 247 and the nets whose pins
those moved. The abstract LEF built from the patched layout is byte for byte release 1.1's
(``views/cranberry_sic.lef`` unchanged), so the trial parent was routed against the same file
(``make parent-route``: PASS).

``equiv`` proves the patched netlist equal to the new synthesis in full. ``rtl`` passes, but 891
registers' next states, the lanes' multiplier and adder products that synthesis restructures, four
bits of ``read_hold`` and two of the slicer's ``decision``, rest on its random runs, which is how
sign-off treats what its proof leaves open in that check. Release 1.1's own layout leaves 893 such
points in the same check (``signoff run --only rtl`` in ``build/start``), so the ECO added none of
that kind. The full proof against the RTL comes from ``make eq-final``, which runs the project's
equivalence tool on the final netlist: EQUIVALENT, with its certificate accepted
(``tools/README.rst``).

Tries that failed
-----------------

Each try was judged on the layout, the abstract and sign-off's equivalence; all are on the working
build, RTL of commit 0309476.

1. Round at the release's ECO margin (5 ps), patch cells at their neighbours' mean place (commit
   8857a81). The patch's read paths, from the APB bridge's ``reg_addr`` (pclk) to ``read_hold``
   (clk) under the one-period ``set_max_delay``, started at -96.0 ps: the new read multiplexer's
   last gate, a NOR2x1, sat among its inputs and drove a 12 fF wire to ``read_hold[3]`` with a
   171 ps edge. After the round setup was +3.3 ps (flow), against the +25 ps bound. Missed: setup.
2. Round at 30 ps, and a gate that drives a start register placed at that register. Setup +29.8 ps
   (flow), +35.7 ps and hold +9.2 ps in sign-off's slack run. But the built LEF differed from
   release 1.1's in one obstruction (an M5 wire of net2336, routed again 0.14 um over in the south
   band), and sign-off's equiv failed on 27 registers (next try). The sweep had also removed 103
   repair buffers that drove nothing in release 1.1, no part of the change. Missed: abstract,
   equivalence.
3. Band nets left untouched, the start's dead buffers kept (commit 7544658). LEF byte for byte
   release 1.1's; setup +29.5 ps (flow). Sign-off's equiv failed on ``sat_running``, ``sat_count``
   and ``read_hold[12]``: the random words had paired the core reset with a start net that is the
   reset NORed with a register decode that no word set, and a run of the project's equivalence tool
   pointed at the gate. Matching then also required the same support; equiv failed on
   ``read_hold[12]`` alone, which the
   words had not marked as changed (its new term sits behind the 10-bit SAT_COUNT decode and
   ``sat_count[12]``). A pin whose cone reads other registers now counts as changed. Missed:
   equivalence.
4. The RTL that design review row 38 proposed (the counts' next values without ``m_sym_tready``).
   Its synthesis built the read multiplexer differently (33,759 cells). The patch put loads on the
   root of the core reset's buffer tree, which was routed again (-100 ps on the reset paths into the
   lane clock gates), and the read paths started at -124.6 ps. With the narrow-net rule the reset
   paths recovered, but the round still changed 1,178 to 1,320 cells and took SLVT to 6.7 to 7.1%,
   against 70 cells and 3.9% for the committed RTL. Not taken: the documents list the count flops
   among what ``m_sym_tready`` reaches instead.
5. Committed RTL with the narrow-net rule: equiv, frozen and slack passed, but sign-off's electrical
   check found 18 pins at 0.365 ns against 0.32 on a start inverter's net that now carried eight
   patch loads. The round now runs ``repair_design`` first (commit 4be53ed).
6. With ``repair_design``: equiv, frozen, slack and electrical passed (setup +36.0 ps, hold +9.3 ps),
   but sign-off's clocks check failed its port-skew item. The two new clock gates drove their 13
   registers each straight from the gate, where every start gate drives its registers through a leaf
   buffer of the tree, so the saturation-count registers arrived 49 ps ahead of the others; an
   earlier layout that hung a new gate on a register leaf net had them 47 ps late. The patch stage
   now puts a leaf buffer of the tree's own cell behind each new gate (commit d3cff4a).

Before and after
----------------

Release 1.1 from its record (commit 41e16fe); release 1.2 from the whole sign-off recorded in commit
69d7710 and the project's own scripts on the same layout (``make checks``, ``make power-report``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bound
     - Release 1.1
     - After the ECO
   * - Setup at SS, func
     - >= +25 ps
     - +33.6 ps
     - +36.0 ps
   * - Network group: setup at SS, hold at FF (own script)
     - >= +25 ps, >= 0
     - +30.4 ps, +11.3 ps
     - +30.9 ps, +11.4 ps
   * - Hold at FF
     - >= +9 ps
     - +9.3 ps
     - +9.2 ps
   * - Clock skew at SS and FF, registers and SRAM pins (own script)
     - <= 80 ps
     - 64.2 ps, 40.4 ps
     - 64.4 ps, 40.5 ps
   * - Port registers from the mean arrival, SS (sign-off)
     - <= 44.45 ps
     - 18.8 ps
     - 30.8 ps (``sat_count[0]``)
   * - Static drop, VDD and VSS
     - <= 2%
     - 1.80%, 1.27%
     - 1.80%, 1.27%
   * - SLVT share of cells
     - <= 35%
     - 3.8%
     - 3.9%
   * - Hold cells
     - <= 1,200
     - 803
     - 807
   * - Cell area, fill and taps aside
     - <= 6,440 um2
     - 6,298.3 um2
     - 6,325.2 um2
   * - Logic power at TT on the workload
     - <= 16.6 mW
     - 16.1 mW
     - 16.1 mW (16.12)
   * - Leakage of the standard cells at SS
     - <= 0.26 mW
     - 0.246 mW
     - 0.253 mW
   * - Die area
     - 29,300 um2
     - 29,300 um2
     - 29,300 um2
   * - Cells, synthesized and final
     -
     - 32,479, 36,462
     - 33,666, 36,643

The port-skew figure grew because sign-off counts the ``SAT_COUNT`` registers among the port
registers, and they sit 30.8 ps ahead of the mean arrival behind their leaf buffer; its bound is
44.45 ps.

What went unchecked
-------------------

- The tries above were each judged on one layout; no try was repeated at another thread count.
- The patch's signatures are random words, so its choice of changed pins and reusable nets is a
  heuristic: ``equiv`` and ``make eq-final`` are the proof that the result is right, not the script.
- Release 1.1 holds 66 cells that drive nothing, repair buffers among them, counted by the patch stage
  over the whole start layout before the patch goes in (try 2's sweep, which did not keep them,
  removed 103 repair buffers). The ECO keeps them, since removing them is no part of the change.
- The figures of release 1.1 in the table come from its record, not from a new sign-off of the rebuilt
  start, whose final DEF was only compared by checksum.
- The clock-skew, clock-report and hand-off SDC scripts still read the tree's arrivals midway between
  early and late, the bias that the view read-back had before commit 2ac83c4; their figures here
  carry it.
