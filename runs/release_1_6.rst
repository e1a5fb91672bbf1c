Release 1.6
===========

Release 1.6 is commit 567771f: the eight-PRB derivative of version 3 in release 1.2's slot (runs record
*Eight-PRB derivative*), beside release 1.4.1's two 4:1 grades and release 1.5's 2:1 derivative, whose
layouts are unchanged. It also carries the shift mode at ``rst_n`` = 0, the saturation count's bound
check and the narrower write-data waiver (runs record *Shift reset level, saturation bound and
write-data waiver*), which change the shift SDC and shift Liberty views of every layout and no netlist
or layout. The commits after it changed only the documents.

What was run
------------

A clean clone of commit 567771f under the project's parent folder, with no ``build/``, an empty home
folder and the locked limits beside it, ran ``make -j 2 signoff SIGNOFF_JOBS=4
SIGNOFF_OPTIONS=--record`` once, in 214 minutes, at 8 layout threads in each of the two streams
and ``-j 4`` for each sign-off command. One stream rebuilt release 1.4's final layout of each 4:1 grade
from commit 215a1f0, checked its DEF and GDS checksums and made the metal-only change. The other laid
out the 2:1 and the eight-PRB derivatives from the RTL. For each layout the run wrote the GDS and the
views and ran the sign-off command and the own scripts. It ended with exit 0.

A clean clone of the same commit with an empty home folder also passed CI, 17 of 17 steps, in 830 s,
while the release run laid out its first layouts.

A first run from commit ad9717f was stopped after the timing checks of its first two layouts, which
failed in the shift mode (runs record *Shift reset level, saturation bound and write-data waiver*).

.. code-block:: text

   1.125 GHz grade (release 1.4.1)
   PASS  rebuilt 7 of 7, frozen 5 of 5, faults 23 of 23 (2342 s)
   SIGNOFF PASS cranberry_sic_metal: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 42 passed; skew 61.6 ps SS; SLVT 3.1%; network +31.9 ps, longest net
   156.2 um; scan_en 4 passed; layout check 13 passed 1 open (utilization 44.10%); XCHECK PASS; check_parent PASS; eq-final EQUIVALENT;
   tready_fanout PASS; SATWRAP PASS (10 steps); slot M4 and M5 PASS; power_report PASS; spare check
   14 passed

   1.25 GHz grade (release 1.4.1)
   PASS  rebuilt 7 of 7, frozen 5 of 5, faults 23 of 23 (2463 s)
   SIGNOFF PASS cranberry_sic_metal-1g25: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 42 passed; skew, SLVT, network, scan_en 4 passed, XCHECK, check_parent,
   eq-final, tready_fanout, sat-wrap, slot M4 and M5, power_report and spare check (14 passed) PASS;
   layout check 13 passed 1 open (utilization 43.85%)

   2:1 derivative (release 1.5)
   PASS  rebuilt 7 of 7, faults 23 of 23 (2344 s)
   SIGNOFF PASS cranberry_sic_2x1: 30 passed; not applicable: frozen, antenna, levels, record
   own scripts: scan shift 42 passed; skew 64.0 ps SS; SLVT 5.1%; network +31.9 ps, longest net
   132.8 um; scan_en 4 passed; layout check (45.77%); XCHECK PASS; check_parent PASS; eq-final
   EQUIVALENT; tready_fanout PASS; SATWRAP PASS; power_report PASS; spare check 13 passed

   Eight-PRB derivative (release 1.6)
   PASS  rebuilt 7 of 7, frozen 4 of 4, faults 32 of 32 (3516 s)
   SIGNOFF PASS cranberry_sic_8prb: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 42 passed; skew, SLVT, network, scan_en, layout check (13 passed, 1 open:
   utilization 44.74%), XCHECK, check_parent, eq-final EQUIVALENT, tready_fanout, sat-wrap, slot M4 and M5 PASS;
   coef-paths 36 passed; power_report PASS (870 hold cells, SS leakage 0.2525 mW); spare check
   13 passed

The faults check now holds 23 faults for the 4:1 grades and the 2:1 derivative and 32 for the eight-PRB
derivative, with the new ``pwdata_bit_unread``; all were caught. The three layouts in release 1.2's slot
keep their layout check's one open item, the starting utilization, which ``tb/pending`` lists. The scan shift simulation shifts every
chain with ``rst_n`` at 0 and at 1 (42 items).

``--record`` changed ``runs/signoff.csv`` only in the shift mode's counts of each layout: one more
exception (the clock gates' enables), fewer timed endpoints (36,015 to 35,688 in the 1.125 GHz grade)
and fewer excepted ones (6,574 to 6,482), which the file now holds, because ``rst_n`` at 0 holds the functional data inputs
constant. Slack, power, area and drop are the recorded ones.

Final files
-----------

Each layout's final DEF and GDS equal the released ones (the eight-PRB derivative's, with its netlist,
those of the working build), and the text views equal the committed ones
(sign-off's ``rebuilt`` check):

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
   * - 2:1 derivative (release 1.5)
     - 891f4440f5b882d8
     - f1fef22917b0bf31
   * - Eight-PRB derivative
     - 226865daefecc272
     - 5ccdb96f0a0e6819

Not run
-------

No ATPG, no TT views, and the GDS view is not read back, as in earlier releases. The trial parent routes
on M2 to M7 only.
