Release 1.4.1
=============

Release 1.4.1 is commit c769091: version 3 of the design made in metal alone on release 1.4's base
layers of both grades (runs record *Metal-only change*). Its scripts and design files are those of
commit 0de3a6f; the commits after it changed only the documents and recorded the 1.25 GHz grade's
sign-off figures.

What was run
------------

A clean clone of commit c769091, with no ``build/``, an empty home folder and the locked limits beside
it, ran ``make signoff SIGNOFF_OPTIONS=--record`` once, in 96 minutes, at 8 layout threads and ``-j 8``
for the sign-off command. The 1.25 GHz grade's base was built beside the first grade's in the same
clone (``make base GRADE=1g25``, 19 minutes). For each grade the run rebuilt release 1.4's final
layout from commit 215a1f0 and checked its DEF and GDS checksums, mapped the patch, made the change on
the base's database, wrote the GDS and the views, ran the sign-off command as the grade's metal
variant and then the project's own scripts (scan shift, skew, SLVT, network group, ``scan_en`` tree,
layout check, four-state reset check, view read-back, trial parent, ``eq-final``, ``m_sym_tready``
fan-out, saturation-count wrap, slot check, power report and spare check with the used-spare record).
It ended with exit 0.

.. code-block:: text

   1.125 GHz grade
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 125 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  equiv        6 of 6 items passed, 540 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  rtl          7 of 7 items passed, 1305 s
   PASS  faults       19 of 19 items passed, 1017 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.031445 hold_slack_ns=0.007306 cell_area_um2=6451.2 synth_cells=32385
   SIGNOFF PASS cranberry_sic_metal: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 25 passed; skew 61.6 ps SS, 38.4 ps FF; SLVT 3.1%; network +31.9 ps SS,
   +10.6 ps FF, longest net 156.2 um; scan_en 4 passed; layout check 13 passed 1 open (utilization
   44.10%); XCHECK PASS; views read back; check_parent PASS; eq-final EQUIVALENT; tready_fanout PASS;
   sat-wrap PASS; slot M4 and M5 PASS; hold cells 913 (at most 1200); SS leakage 0.2347 mW (at most
   0.26); function cell area 6355.73 um2 (at most 6440); power_report PASS; spare check 14 passed
   (27 used spares recorded, largest distance 28.92 um, 1.502%)

.. code-block:: text

   1.25 GHz grade
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 115 s
   PASS  slack        36 of 36 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 664 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  rtl          7 of 7 items passed, 924 s
   PASS  faults       19 of 19 items passed, 861 s
   figures: setup_slack_ns=0.019963 hold_slack_ns=0.007372 cell_area_um2=6403.4 synth_cells=32492
   SIGNOFF PASS cranberry_sic_metal-1g25: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 25 passed; skew 69.3 ps SS, 41.3 ps FF; SLVT 7.1%; network +29.5 ps SS,
   +12.3 ps FF, longest net 150.0 um; scan_en 4 passed; layout check 13 passed 1 open (utilization
   43.85%); XCHECK PASS; views read back; check_parent PASS; eq-final EQUIVALENT; tready_fanout PASS;
   sat-wrap PASS; slot M4 and M5 PASS; hold cells 1044 (at most 1500); SS leakage 0.3138 mW (at most
   0.77); function cell area 6297.23 um2 (at most 6960); power_report PASS; spare check 14 passed
   (29 used spares recorded, largest distance 24.14 um, 1.686%)

The figures that ``--record`` wrote left ``runs/signoff.csv`` unchanged: the clean clone's sign-off
gave the same figures as the working builds' recorded runs (commits 7f3cf56 and f191741). The layout
check's open item is the starting utilization, listed in ``tb/pending``.

Final files
-----------

Both bases matched release 1.4's checksums in the clean clone, as in the working build:

.. list-table::
   :header-rows: 1

   * - Grade
     - 6_final.def (SHA-256, first 16)
     - 6_final.gds
   * - 1.125 GHz
     - 6b2dd4cd773d5c80
     - 22f9baeb81b32af0
   * - 1.25 GHz
     - 13f2165c60c506a2
     - cef9ad89b9fba44a

Release 1.4.1's final DEF, GDS, netlist and SPEF of both grades are byte for byte those of the working
builds whose sign-offs were recorded. The GDS checksums were compared twice, once for each grade,
between those builds and the clean clone:

.. list-table::
   :header-rows: 1

   * - Grade
     - 6_final.def
     - 6_final.gds
     - 6_final.v
     - 6_final_slow.spef
   * - 1.125 GHz
     - 407da6f2197301f7
     - ad5182241c190501
     - 5223287004af80b3
     - 8635ab21bef34b5f
   * - 1.25 GHz
     - ef423e416ce29edd
     - 77b55538d0096be9
     - 9becd15aabba215e
     - d63a40e3bebc4c60

The hand-off views that the clean clone wrote (abstract, SDC and the four Liberty views of each grade)
equal the committed copies in ``views/`` and ``views/1g25/``, and each grade's abstract is release
1.4's byte for byte.

An earlier attempt
------------------

A first clean clone, of commit 0feafb2, was made under ``/var/cache/cranberry-sic/``. Beside it lay a
read-only copy of the locked files from before version 3, when the testbench was still locked, and
its 1.125 GHz sign-off failed on that alone::

      FAIL  lock         1 of 2 items passed
              fail files: 1 of 59 locked files are missing or changed: tb/cranberry_sic_tb.sv
      SIGNOFF FAIL cranberry_sic_metal (not signed off): 30 passed; failed: lock

Every other check of that run passed and its final files equalled the working build's, but ``make
signoff`` stopped there. The release run above was made under ``/work``, beside the current lock, where
``lock`` passes (1 of 1).

What was not run
----------------

- ``make mask-compare`` is not part of ``make signoff``. It was run on the working builds (runs record
  *Metal-only change*), whose GDS files the clean clone reproduced byte for byte.
- The clean clone ran the command and the scripts once. CI is recorded in the README.
