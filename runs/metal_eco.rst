Metal-only change
=================

Version 3 (specification, section Version 3 in metal) made on release 1.4's base layers of both grades
by rewiring spare cells. ``make base`` rebuilt release 1.4's final layout of each grade from commit
215a1f0 in ``build/base_1_4/`` and checked its DEF and GDS against the released checksums (both grades:
OK). ``make METAL=1`` then runs the change's stages in ``build/metal/`` (``build/1g25/metal/``):

1. ``flow/cone_slack.tcl`` times the base (its final database and extraction) and writes the slack
   through each pin of the fan-in cones where the patch joins its terms.
2. ``scripts/eco_patch.py`` simulates the base's final netlist and the netlist synthesized from the
   version 3 RTL side by side, with the same random words on registers and ports. Their compare gives
   the registers that the change touches (two new, ``read_hold[0]``, ``read_hold[5]`` and ``core_irq``
   changed), which must be those that the patch (``eco/version_3.eco``) names. It maps the patch onto
   the base's nets and spares and simulates the patched base again, which must then agree with the
   resynthesized netlist at every register, clock gate, macro and output.
3. ``flow/metal_eco.tcl`` makes the pin edits on the base's final database, removes the wires of every
   net whose pins changed and routes them again, with the slot's obstructions in place. It fails if a
   base cell is added, removed, moved, flipped or resized.
4. The final stage, GDS and views as for every release.

The patch and the layout stage take about 3 minutes a grade at 8 threads, and the router's pass over
the touched nets under 2 seconds.

Attempts
--------

Each attempt ran the stages above on both grades where the patch mapped, and was judged on the flow's
timing of the final database (setup at SS, hold at FF) against release 1.4's (+29.9 and +21.0 ps setup,
+10.6 and +10.4 ps hold in the flow). Base cells changed and router violations were 0 in every
attempt.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Attempt
     - 1.125 GHz setup / hold
     - 1.25 GHz setup / hold
     - Missed by
   * - 1. The plan's read term in place of the read bit's last gate, spares in the patch's order
     - -23.2 / +10.6 ps
     - patch did not map
     - ``read_hold[5]``, and nets missing in the 1.25 GHz base
   * - 2. Terms joined where the cone has the most slack (the ``point`` statement)
     - +28.6 / +10.6 ps (before the final stage)
     - patch did not map
     - ``segment_done``, the status write decode and the interrupt OR have no net of the patch's
       function in the 1.25 GHz base
   * - 3. Fallback gates and stand-in nets for missing functions, the interrupt term as a point
     - -22.0 / +10.6 ps
     - -10.7 / +10.6 ps
     - ``segment_count[15]`` (1.125 GHz); the enable flop's data path across three clusters (1.25 GHz)
   * - 4. The ``segment_done`` tap held to its flop, cells moved and traded between spares to shorten
       wires
     - -39.6 / +10.6 ps
     - -1.4 / +10.5 ps
     - ``read_hold[5]``: its term gates split between clusters 40 um apart
   * - 5. Stand-in cells: an XNOR2 as inverter, AOI21, OAI21, AOI22 and OAI22 as NAND2
     - -30.7 / +10.6 ps
     - +10.2 / +10.4 ps
     - ``read_hold[5]``: the read's NOR2 went 40 um north
   * - 6. Read term as an OAI22 over the inverted outputs, joined by an inverter and a NOR2, without
       the read, which the cone holds; the read's gates weighed four times
     - +16.3 / +10.6 ps
     - -1.2 / +10.5 ps
     - ``segment_count[15]``: the tap's inverter 18 um from its flop
   * - 7. The tap held a hundred times as hard
     - +16.3 / +10.6 ps
     - +10.6 / +10.5 ps
     -
   * - 8. ``segment_done`` taken from its net of true polarity where the base has one (the review's
       finding)
     - +29.0 / +10.6 ps
     - +10.6 / +10.5 ps
     - (released)

In attempt 1 the term's last gate, an RVT OAI21 in the nearest free cluster, took the place of an SLVT
inverter, and the AO331 ahead of it drove 31 um of wire to it::

      2    7.3   99.9   71.4  845.0 ^ _61098_/Y (AO331x1_ASAP7_75t_L)
      1    1.5   40.2   41.8  886.8 v spare_clk_08_oai21_0/Y (OAI21x1_ASAP7_75t_R)
                40.2    0.4  887.1 v u_apb_bridge.read_hold[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                             -23.2   slack (VIOLATED)

The AO331's other input, which the status and enable terms can join by an AND, had 185 ps of slack in
the base, against 30 ps at its output. So the patch names where a term joins only by its register and
the script tries each net of the register's fan-in cone whose path to the register is its own, keeps
those where the cone then gives the resynthesized function, and takes the one with the most base slack.

The two grades' netlists differ below the registers. The 1.25 GHz base has ``segment_done`` only
inverted, decodes the status register's write without the access strobe, and has no net for the
interrupt OR of bits 4 to 0. Signals with no net in a base get a fallback: a NAND2 or inverter that
makes them, or another net that the cone accepts.

In attempts 3 and 6 the new inverter on ``segment_done``'s output loaded the flop that starts the
segment counter's carry, the slowest path of its cone: 18 um of tap took 22 ps from it. Holding the
inverter to its flop brought that back. The review of the change (design review rows 60 to 64) then
found that the 1.125 GHz base has ``segment_done`` in true polarity, behind an inverter with one load,
so attempt 8 taps that net where it exists, and the counter keeps release 1.4's slack in that grade.

What the change took
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz
     - 1.25 GHz
   * - Spares used
     - 27 in 4 clusters (13, 11, 8, 9)
     - 29 in 4 clusters (15, 14, 16, 11)
   * - By kind
     - NAND2 7, NOR2 7, INV 3, XNOR2 1, AOI21 2, OAI21 2, AOI22 1, OAI22 1, AO22 1, SDFH 2
     - NAND2 5, NOR2 7, INV 4, XNOR2 1, AOI21 3, OAI21 2, AOI22 2, OAI22 2, AO22 1, SDFH 2
   * - Standing in for another kind (inputs held at 0 on the tie net)
     - 3
     - 6
   * - Nets whose pins changed, rerouted
     - 57
     - 60
   * - Base cells added, removed, moved or resized
     - 0
     - 0
   * - Layers whose shapes differ (``make mask-compare``)
     - M2 to M7, V1 to V6
     - M2 to M7, V1 to V6

The patch's report (``metal/pnr/reports/metal_eco_patch.rpt``) lists each spare with its place, each
input's net and distance, the points tried with their slack and the clock leaves. The record
``views/used_spares.tsv`` lists each used spare with its cluster and new function.

The changed nets over the base (``make METAL=1 doc/images/metal_eco.png``): base cells in grey, unused
spares in pink, used spares in red, and the rerouted nets' wires by layer.

.. image:: ../doc/images/metal_eco.png
   :width: 100%

Masks and checks seen to fail
-----------------------------

``make mask-compare`` of release 1.4's GDS against release 1.4.1's passed in both grades, with these
layers differing (the 1.125 GHz grade; the 1.25 GHz grade differs on the same layers)::

      layer       GDS   class  shapes A  shapes B  XOR um2  XOR shapes
      M2 drawing  20/0  metal    558385    558592   2.3363         893
      M3 drawing  30/0  metal    431722    432029   2.1446         775
      M4 drawing  40/0  metal    195973    196243   8.9170         518
      M5 drawing  50/0  metal    111577    111898   8.6034         479
      M6 drawing  60/0  metal     31880     32035  11.5785         205
      M7 drawing  70/0  metal     10966     11008   4.4595          48
      MASKS PASS: no base layer differs, metal masks to remake: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

The comparison was seen to fail, on scratch copies of release 1.4's 1.125 GHz GDS: one spare cell
(``spare_clk_01_nand2_0``) moved by one site gave ``MASKS FAIL: base layers differ (Active, BOUNDARY,
fin, Gate, GCut, LIG, LISD, Nselect, Pselect, SDT, V0, well), metal masks that differ: M1`` (exit 2), and
one SRAM moved by 1 um ``MASKS FAIL: base layers differ (black boxes)``. A top-level M2 wire added or
moved was listed and passed. A truncated file, a missing top cell and a layer that the map does not name
each failed. It takes 60 to 100 s a comparison.

The spare check with the record of used spares (``make METAL=1 spare-check``) passed on both grades
(14 passed). On scratch copies of release 1.4's netlist it failed on a spare rewired but not recorded
(``FAIL spares/inputs`` and ``spares/outputs``), on a record row for a spare left tied and open
(``FAIL spares/used``), on rows for a spare that does not exist, a tie cell and a wrong master, and on a
layout whose used spares left function cells over 30 um from an unused one (``FAIL reach/clk``, 30
cells listed as beyond reach only because of the used spares).

The project's scan shift simulation passed through all eight chains of the 1.125 GHz grade's final
netlist with the testbench's ``rst_n`` tied to 0, as the test procedure now holds it while the chains
shift (25 passed; a scratch copy of ``scripts/scan_shift_tb.sv``).

``make eco-netlist`` on release 1.4's netlist view took 2 min 34 s: the patch's spares are those of the
release layout's record, and the equivalence tool proved the patched netlist equal to the version 3 RTL
(EQUIVALENT, certificate accepted). With the spare flops under their own names the same proof took
15 minutes, since the tool pairs registers by name, so the job renames them to their registers.

Sign-off
--------

The 1.125 GHz grade's whole sign-off with ``--record`` (commit 7f3cf56, working build of commit
e96e2ce)::

      PASS  frozen       5 of 5 items passed
      PASS  equiv        6 of 6 items passed
      PASS  rtl          7 of 7 items passed
      PASS  slack        36 of 36 items passed
      PASS  faults       19 of 19 items passed
      SIGNOFF PASS cranberry_sic_metal: 31 passed; not applicable: antenna, levels, record

Its figures against release 1.4 (setup at SS, hold at FF, logic power, cell area, drop): +31.4 against
+33.6 ps, +7.3 against +7.0 ps, 16.0 mW in both, 6,451.2 um2 in both, 1.36% in both. The 1.25 GHz
grade's whole sign-off with ``--record`` (the 1.25 GHz grade in commit f191741) gave SIGNOFF PASS (31 passed), with setup +20.0 ps (release 1.4: +27.2),
hold +7.4 ps (+7.9), logic power 17.2 mW (17.2), drop 1.48% (1.48%) and 63 nets whose wires differ. Sign-off counts 60
nets whose wires differ from the base and no cell added, removed, resized or moved. Two sign-off runs
before it were killed for memory in the faults check, which builds a bench for each of its 19 faults at
once on every core; ``make signoff-run`` now passes ``-j 8``.
