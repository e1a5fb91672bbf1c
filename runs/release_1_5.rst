Release 1.5
===========

Release 1.5 is commit b290118: the 2:1 derivative of version 3 at 889 ps, laid out from the RTL (runs
record *2:1 derivative*), beside release 1.4.1's two 4:1 grades, which are unchanged. The commits after
it changed only the documents.

What was run
------------

A clean clone of commit b290118 under the project's parent folder, with no ``build/``, an empty home
folder and the locked limits beside it, ran ``make signoff SIGNOFF_OPTIONS=--record`` once, in
146 minutes, at 8 layout threads and ``-j 8`` for the sign-off command. While it signed off the
first grade, the same clone built the 1.25 GHz grade's base (``make base GRADE=1g25``, 8.5 minutes,
checksums matched) and then the derivative's layout and views (``make GRADE=2x1 gds views``, 8.2
minutes), so that the run found them built. For each of release 1.4.1's grades the run rebuilt release
1.4's final layout from commit 215a1f0 and checked its DEF and GDS checksums, made the metal-only change,
wrote the GDS and the views, and ran the sign-off command and the own scripts. For the derivative it ran
the flow from the RTL, the command and the own scripts (all but the slot check, which is for release
1.2's slot). It ended with exit 0.

.. code-block:: text

   1.125 GHz grade (release 1.4.1)
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 132 s
   PASS  faults       22 of 22 items passed, 1033 s
   SIGNOFF PASS cranberry_sic_metal: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 25 passed; skew 61.6 ps SS; SLVT 3.1%; network +31.9 ps, longest net
   156.2 um; scan_en 4 passed; layout check 13 passed 1 open (utilization 44.10%); XCHECK PASS;
   check_parent PASS; eq-final EQUIVALENT; tready_fanout PASS; sat-wrap PASS; slot M4 and M5 PASS;
   power_report PASS (913 hold cells, SS leakage 0.2347 mW, 6,355.73 um2); spare check 14 passed

   1.25 GHz grade (release 1.4.1)
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 142 s
   PASS  faults       22 of 22 items passed, 1064 s
   SIGNOFF PASS cranberry_sic_metal-1g25: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 25 passed; skew 69.3 ps SS; SLVT 7.1%; network +29.5 ps, longest net
   150.0 um; scan_en 4 passed; layout check 13 passed 1 open (utilization 43.85%); XCHECK PASS;
   check_parent PASS; eq-final EQUIVALENT; tready_fanout PASS; sat-wrap PASS; slot M4 and M5 PASS;
   power_report PASS (1,044 hold cells, SS leakage 0.3138 mW, 6,297.23 um2); spare check 14 passed

   2:1 derivative
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  faults       22 of 22 items passed, 1146 s
   figures: setup_slack_ns=0.030939 hold_slack_ns=0.006874 cell_area_um2=6341.7 power_mw=69.249
   SIGNOFF PASS cranberry_sic_2x1: 30 passed; not applicable: frozen, antenna, levels, record
   own scripts: scan shift 25 passed; skew 64.0 ps SS; SLVT 5.1%; network +31.9 ps, longest net
   132.8 um; scan_en 4 passed; layout check 14 passed (45.77%, ratio 2.000); XCHECK PASS;
   check_parent PASS; eq-final EQUIVALENT; tready_fanout PASS; sat-wrap PASS; power_report PASS
   (881 hold cells, SS leakage 0.2514 mW, 6,237.53 um2); spare check 13 passed

Release 1.4.1's grades now run 22 fault benches each, against the 19 of their release run; all were
killed. The figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged: the clean clone gave the
same figures as the working builds' recorded runs. The 4:1 grades' layout checks hold their one open
item, the starting utilization, as ``tb/pending`` lists it; the derivative's passes at 45.77%.

Final files
-----------

Both bases matched release 1.4's checksums. Each layout's final DEF, GDS, netlist and SPEF equal those of
the working builds, and the text views equal the committed ones (sign-off's ``rebuilt`` check):

.. list-table::
   :header-rows: 1

   * - Layout
     - 6_final.def (SHA-256, first 16)
     - 6_final.gds
   * - 1.125 GHz (release 1.4.1)
     - 407da6f2197301f7
     - ad5182241c190501
   * - 1.25 GHz (release 1.4.1)
     - ef423e416ce29edd
     - 77b55538d0096be9
   * - 2:1 derivative
     - 891f4440f5b882d8
     - f1fef22917b0bf31

The derivative's netlist (e00cc0c1cde10a0c) and slow SPEF (9afd8fb7e6714e51) were compared too.

Not run
-------

No ATPG, no TT views, and the GDS view is not read back, as in earlier releases. The trial parent routes
on M2 to M7 only.
