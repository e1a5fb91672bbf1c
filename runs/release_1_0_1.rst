Release 1.0.1
=============

What was run
------------

A clean clone of commit 2baf9b6, with no ``build/`` and the locked limits beside it, ran ``make
signoff`` once: synthesis, every layout stage to GDS, the hand-off views, the sign-off command, and
the project's own scripts (scan shift, skew, SLVT share, network group, ``scan_en`` tree, layout
check, four-state check, the views read back and the trial parent routed against the abstract). It
ended with exit 0 after 698 s (11 min 38 s) at 8 layout threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=17472 synth_cells=37036 die_area_um2=29300 cell_area_um2=6777.4
   wire_length_um=2.8181e+05 power_mw=76.371 period_ns=0.889 setup_slack_ns=0.03831 hold_slack_ns=0.009156
   SIGNOFF PASS cranberry_sic: 30 passed; not applicable: frozen, antenna, levels, faults
   25 passed, 0 failed        (scan shift, every chain flushed)
   PASS clock skew slow: 65.7 ps over 8432 register and 12 macro clock pins ... limit 80 ps
   PASS slvt share: 9.2% (3825 SLVT of 41616 cells, 37791 LVT, 0 RVT), limit 35%
   PASS network setup slow: worst slack 38.4 ps over 678 endpoints
   PASS scan_en slack slow: setup 4710.5 ps ..., hold 54.3 ps ..., with 4.5 ns input budget
   14 passed, 0 failed        (layout check)
   XCHECK PASS: 356 checks of the control outputs
   scan_en_pclk   hold slack         106.2     103.7      +2.4     (shift model against netlist, FF)
   check_parent: PASS
   make signoff exit 0 after 698 s

The ``rebuilt`` check found each of the seven text views in ``views/`` equal to the one just built:
the LEF and both SDC files line for line, the four Liberty models with no figure that differs. The
``record`` check matched every figure of ``runs/signoff.csv``, which was not rewritten. Against
release 1.0, ``rebuilt`` is no longer N/A, so 30 checks passed instead of 29. The views read back
with the model at most 2.4 ps more optimistic than the netlist (``scan_en`` hold against ``pclk`` at
FF), within the check's 5 ps.

The first candidate
-------------------

A clean clone of commit f78b4d7 had run ``make signoff`` in the same way and ended with exit 0
after 700 s, with the same sign-off verdict and figures, and the same DEF, netlist and SPEF. Its view read-back passed with
the shift model's ``scan_en`` hold against ``clk`` at SS 10.0 ps more optimistic than the netlist,
at the check's 10 ps tolerance. Read to three decimals, the two figures were 58.311 and 48.288 ps,
10.024 ps apart, and the check passed only because it compared them rounded to 0.1 ps. Most of that
difference was the comparison's own: the empty top counted each budget from the registers' mean
latency scaled by the derates, up to 9.4 ps away from the reference register's arrivals that the
netlist's timer uses. Commit 0b11358 starts the top's budgets at those arrivals and compares
unrounded figures with a 5 ps bound (runs record *Hand-off views read back alone*), so f78b4d7 is
not the release.

Build products
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - SHA-256
   * - ``6_final.def``
     - ``bf4d1287388629734c4b28ddc2405eb87a489a56d45006378b8acf32696a313e``
   * - ``cranberry_sic.v``
     - ``058831bb8bb2d3080cd75aee67e4ef095275787329179a4fbeffb2cd5b3e893e``
   * - ``cranberry_sic_slow.spef``, ``_fast.spef``
     - ``c1b476d1d9766c76350eb9c30026a719c86b94102c5d431b6af0d018bb211454``
   * - ``cranberry_sic.gds``
     - ``e7e6c9b231895a0322aff193e2f1a80ca334f3e6b6d0499d350ac89f6d1315d4``

The final DEF is the same file as that of release 1.0, whose clean-clone build gave the same
checksum, and as the working build before the views changed. The kit has one set of wire values, so
the two SPEF files hold the same extraction under each corner's name. The GDS records the time at
which it was written, in its library and in each of its 187 structures, so every build has another
checksum. Compared by hand with the first candidate's GDS and the working build's, record by record
with those dates left out, all three were equal.

What was not run
----------------

No TT views were written, and the GDS view was not read back. The trial parent routes on M2 to M7
only. CI (``.ci/run``) was run on the commit that records this run, not on 2baf9b6 itself.
