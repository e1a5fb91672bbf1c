Release 1.4.1
=============

Release 1.4.1 is version 3 of the design made in metal alone on release 1.4's base layers of both
grades (runs record *Metal-only change*), at commit 0de3a6f for its files (commit 0feafb2 with the
four-state check's ``ID`` value mended). It is not closed: the one ``make signoff`` from a clean clone has
not completed.

That run started from a clean clone of commit 0feafb2, with an empty home folder, in
``/var/cache/cranberry-sic/rel141`` (8 threads a layout stage, ``-j 8`` for sign-off), with
``SIGNOFF_OPTIONS=--record`` so that it would also write the 1.25 GHz grade's figures, and with that
grade's release 1.4 base built beside the first grade's (``make base GRADE=1g25`` in the same clone). It
rebuilt both bases with the released checksums and made the 1.125 GHz grade's change, whose final DEF,
GDS, netlist, used-spare record and views are byte for byte those of the working build, and whose
figures equal the working build's recorded ones. Its sign-off then ended in 61 minutes::

      FAIL  lock         1 of 2 items passed
              fail files: 1 of 59 locked files are missing or changed: tb/cranberry_sic_tb.sv
      PASS  frozen       5 of 5 items passed
      PASS  faults       19 of 19 items passed
      SIGNOFF FAIL cranberry_sic_metal (not signed off): 30 passed; failed: lock

The lock check reads the locked files from the folder beside the project's root. Beside the clone lay a
read-only copy of them that an earlier session had left there, from before version 3, when the
testbench was still locked. The working tree's own lock holds only the sign-off limits, and there the
same check passes (1 of 1). Every other check of the run passed. ``make signoff`` stopped with it, so
the 1.125 GHz grade's own scripts and the whole 1.25 GHz grade did not run in the clone, and a full run
takes about two hours on this machine. A clean clone made where the folder beside it holds the
project's current lock (or none) is the remaining step.

In the working builds, the 1.125 GHz grade's whole sign-off (recorded in commit 7f3cf56) and the
1.25 GHz grade's (the 1.25 GHz grade in commit f191741) gave SIGNOFF PASS (31 passed each), and the project's own scripts passed on both grades (``make METAL=1 checks check-layout xcheck read-views parent-route eq-final tready-fanout sat-wrap
slot-check power-report spare-check`` on each grade; the layout check leaves the utilization open, as listed in
``tb/pending``).

Both grades' base, rebuilt from commit 215a1f0, matched release 1.4's checksums:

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

Final files of release 1.4.1, SHA-256 (first 16), working build and clean clone alike for the
1.125 GHz grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - 6_final.def
     - 6_final.gds
     - 6_final.v
   * - 1.125 GHz
     - 407da6f2197301f7
     - ad5182241c190501
     - 5223287004af80b3
   * - 1.25 GHz (working build only)
     - ef423e416ce29edd
     - 77b55538d0096be9
     - 9becd15aabba215e
