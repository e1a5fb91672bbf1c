Release 1.0.1
=============

What was run
------------

A clean clone of commit f78b4d7, with no ``build/`` and the locked limits beside it, ran ``make
signoff`` once: synthesis, every layout stage to GDS, the hand-off views, the sign-off command, and
the project's own scripts (scan shift, skew, SLVT share, network group, ``scan_en`` tree, layout
check, four-state check, the views read back and the trial parent routed against the abstract). It
ended with exit 0 after 700 s (11 min 40 s) at 8 layout threads.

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
   scan_en_clk    hold slack          58.3      48.3     +10.0     (shift model against netlist, SS)
   check_parent: PASS
   make signoff exit 0 after 700 s

The ``rebuilt`` check found each of the seven text views in ``views/`` equal to the one just built:
the LEF and both SDC files line for line, the four Liberty models with no figure that differs. The
``record`` check matched every figure of ``runs/signoff.csv``, which was not rewritten. Against
release 1.0, ``rebuilt`` is no longer N/A, so 30 checks passed instead of 29.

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
     - ``2b159a4bcd726ecff54a4fc0cdbe09aea90ca016f3d65f340201cbf4df1ec6db``

The final DEF is the same file as that of release 1.0, whose clean-clone build gave the same
checksum, and as the working build before the views changed. The kit has one set of wire values, so
the two SPEF files hold the same extraction under each corner's name. The GDS records the time at
which it was written, in its library and in each of its 187 structures, so every build has another
checksum. Compared by hand with the working build's GDS, record by record with those dates left out,
the two were equal.

What was not run
----------------

No TT views were written, and the GDS view was not read back. The trial parent routes on M2 to M7
only. CI (``.ci/run``) was run on the commit that records this run, not on f78b4d7 itself.
