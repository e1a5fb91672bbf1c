Release 1.4
===========

Release 1.4 is commit 215a1f0: both grades of version 2 laid out again from the RTL by one flow, with
spare cells in their base layers, in release 1.2's slot (runs record *Spare cells*).

What was run
------------

A clean clone of commit 215a1f0, with no ``build/``, an empty home folder and the locked limits beside
it, ran ``make signoff`` once, in 2,948 s (49 min 8 s) at 8 layout threads, with nothing else on the
machine. For each grade: synthesis, the whole flow to GDS, the views, the sign-off command as that
grade's variant, and the project's own scripts (scan shift, skew, SLVT, network group, ``scan_en``
tree, layout check, four-state reset check, view read-back, trial parent, ``eq-final``,
``m_sym_tready`` fan-out, saturation-count wrap, slot check, power report and spare check). It ended
with exit 0.

.. code-block:: text

   1.125 GHz grade
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 80 s
   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       16 of 16 items passed, 523 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 171 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cranberry_sic: 32 passed; not applicable: antenna, levels
   own scripts: scan shift 25 passed; skew 61.6 ps SS, 38.4 ps FF; SLVT 3.1%; network +31.9 ps SS,
   +10.6 ps FF, longest net 156.2 um; scan_en 4304.0 ps setup slack; layout check 13 passed 1 open
   (utilization 44.10%); XCHECK PASS; views read back; check_parent PASS; eq-final EQUIVALENT;
   tready_fanout PASS; sat-wrap PASS; slot M4 and M5 PASS; hold cells 913 (at most 1200); SS leakage
   0.2347 mW (at most 0.26); function cell area 6352.54 um2 (at most 6440); power_report PASS;
   spare check 13 passed (756 spares in 36 clusters, largest distance 28.92 um, 1.553%)

.. code-block:: text

   1.25 GHz grade
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=32476 cell_area_um2=6403.4 power_mw=74.733 period_ns=0.8 setup_slack_ns=0.027195
   hold_slack_ns=0.007884
   SIGNOFF PASS cranberry_sic-1g25: 32 passed; not applicable: antenna, levels
   own scripts: scan shift 25 passed; skew 69.3 ps SS, 41.3 ps FF; SLVT 7.1%; network +29.5 ps SS,
   +12.3 ps FF, longest net 150.0 um; scan_en 4434.1 ps setup slack; layout check 13 passed 1 open
   (utilization 43.85%); XCHECK PASS; views read back; check_parent PASS; eq-final EQUIVALENT;
   tready_fanout PASS; slot M4 and M5 PASS; hold cells 1044 (at most 1500); SS leakage 0.3137 mW
   (at most 0.77); function cell area 6293.75 um2 (at most 6960); power_report PASS; spare check 13
   passed (840 spares in 40 clusters, largest distance 24.14 um, 1.742%)

Final files
-----------

The final DEF, GDS, netlist and SPEF of both grades are byte for byte those of the working build whose
figures are recorded (commit f98db7a). The GDS checksums were compared twice, once for each grade,
between that build and the clean clone:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16)
   * - 1.125 GHz DEF, GDS
     - 6b2dd4cd773d5c80, 22f9baeb81b32af0
   * - 1.125 GHz netlist, SPEF
     - 0801e285cdbf1eaf, befc48ae68ad16a1
   * - 1.25 GHz DEF, GDS
     - 13f2165c60c506a2, cef9ad89b9fba44a
   * - 1.25 GHz netlist, SPEF
     - 138848469776e508, b6b158406597e872

The working build took its synthesized netlists from release 1.3's build of the same RTL, scripts and
constraints, and the clean clone synthesized again; the equal final files show that synthesis gave the
same netlists.

The clock-skew script now reads its arrivals through the derate helper, as text at 12 digits. On the
1.125 GHz layout these agreed with the pins' arrival properties, which the script read before, within
9.5e-7 ps over 2,001 clock pins, and the skew figures are unchanged.

Checks seen to fail
-------------------

- ``make boundary`` wrote the committed boundary view again, byte for byte, from release 1.2's final
  DEF as release 1.3's build had made it, and refused the 1.25 GHz grade's DEF for its checksum
  (f6488bc7 against 950e4399). Sign-off's ``frozen`` check, reading a copy of the view with the ``clk`` pin moved by
  one row, failed on ``pins`` (``clk (was M4 0.0 47.928 0.084 47.952, is M4 0.0 46.848 0.084 46.872)``).
- ``make spare-check`` failed on the first and second attempts' layouts (runs record *Spare cells*),
  and on test copies of release 1.3's layouts with a cluster removed, an input untied, an output
  connected, a spare flop clocked and the DEF cut short.
- ``make fix-room`` failed with a group that matched no register.
- ``make scan-enable`` failed on the spare cells' tied SE pins until they were left out by name.

CI
--

``.ci/run`` from a clean clone of commit 215a1f0 with an empty home folder passed all fourteen steps in
468 s (7 min 48 s): the model, cases, sign-off's function groups (308 s), the 1.125 GHz grade's flow
through placement, ``m_sym_tready`` fan-out, equivalence of the placed netlist, early sign-off, layout
check, spare check on the placed layout, four-state reset check and saturation-count wrap, and beside
them the 1.25 GHz grade's flow through placement, its equivalence and early sign-off (162 s), its
layout check and its spare check.
