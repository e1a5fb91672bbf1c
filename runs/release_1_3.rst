Release 1.3
===========

Release 1.3 is commit a91810e: the 1.125 GHz grade, release 1.2's layout unchanged, and the new
1.25 GHz grade of version 2 in the same slot (runs record *Speed grade 1.25 GHz*).

What was run
------------

A clean clone of commit a91810e, with no ``build/``, an empty home folder and the locked limits beside
it, ran ``make signoff`` once, in 2,820 s (47 min) at 8 layout threads, while a CI run of the same commit shared the
machine for its first 15 minutes. For the 1.125 GHz grade: ``make start`` (release 1.1 rebuilt from
commit 41e16fe and its final DEF checked against the released checksum), synthesis, the patch, the
repair round, the final stage, GDS and views, the sign-off command and the project's own scripts. For
the 1.25 GHz grade: the whole flow from synthesis at 800 ps, GDS and views, the sign-off command as
the grade's variant, and the same scripts, the slot check and the power report among them. It ended
with exit 0.

.. code-block:: text

   1.125 GHz grade
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cranberry_sic: 32 passed; not applicable: antenna, levels
   own scripts: scan shift 25 passed; skew 80.0 ps (79.95) SS, 48.7 ps FF; SLVT 3.9%; network +30.9 ps;
   scan_en; layout check 13 passed 1 open; XCHECK PASS; views read back; check_parent PASS;
   eq-final EQUIVALENT; tready_fanout PASS; sat-wrap; slot M4 and M5 PASS; power_report PASS

.. code-block:: text

   1.25 GHz grade
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 119 s
   PASS  frozen       4 of 4 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 362 s
   PASS  power        4 of 4 items passed, 582 s
   PASS  ir           2 of 2 items passed, 665 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 305 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=32476 cell_area_um2=6299.1 power_mw=74.976 period_ns=0.8 setup_slack_ns=0.031817
   hold_slack_ns=0.007832 cell_area_headroom_um2=660.86
   SIGNOFF PASS cranberry_sic-1g25: 32 passed; not applicable: antenna, levels
   own scripts: scan shift 25 passed; skew 73.0 ps SS, 43.1 ps FF; SLVT 8.7%; network +32.0 ps SS,
   +11.7 ps FF, longest net 148.8 um; scan_en 4215.5 ps setup slack; layout check 13 passed 1 open
   (utilization 43.85%); XCHECK PASS; views read back with one item open (shift model at SS, clk scan
   outputs' late arrival +19.4 ps, tb/pending); check_parent PASS; eq-final EQUIVALENT;
   tready_fanout PASS; slot M4 and M5 PASS; hold cells 1013 (at most 1500); SS leakage 0.3389 mW
   (at most 0.77); power_report PASS

Final files
-----------

The final DEF, GDS, netlist and SPEF of both grades are byte for byte those of the working build whose
figures are recorded:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16)
   * - 1.125 GHz DEF, GDS
     - 950e43993acc266c, eea190e3d53de449 (release 1.2's)
   * - 1.25 GHz DEF, GDS
     - f6488bc7d4a6434a, 7835cca2638be848
   * - 1.25 GHz netlist, SPEF
     - afa2e1bdbd7ae91a, 1d0088c1be314428

CI
--

``.ci/run`` from a clean clone of commit a91810e with an empty home folder passed all twelve steps in
907 s (15 min 7 s): the 1.125 GHz steps as before (the layout check, which rebuilds release 1.1, took
442 s), and beside them the 1.25 GHz grade's flow through placement, its equivalence with the RTL and
its early sign-off, and its floorplan and scan check.
