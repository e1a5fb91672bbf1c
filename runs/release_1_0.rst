Release 1.0
===========

What was run
------------

A clean clone of commit 866f8ff, with an empty ``build/`` and the locked limits beside it, ran
``make signoff`` once: synthesis, every layout stage to GDS, the hand-off views, the sign-off command,
and the project's own scripts (scan shift, skew, SLVT share, network group, ``scan_en`` tree, layout
check, four-state check, and the views read back). It ended with exit 0 after 906 s (15 min 6 s) at
8 layout threads. The final DEF is byte for byte the one whose figures ``runs/signoff.csv`` records
(commit 0b58f78's layout, runs record *Hold repair at its cause*), since nothing in the flow changed
after that.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=17472 synth_cells=37036 die_area_um2=29300 cell_area_um2=6777.4
   wire_length_um=2.8181e+05 power_mw=76.371 period_ns=0.889 setup_slack_ns=0.03831 hold_slack_ns=0.009156
   SIGNOFF PASS cranberry_sic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   25 passed, 0 failed        (scan shift, every chain flushed)
   PASS clock skew slow: 65.7 ps over 8432 register and 12 macro clock pins ... limit 80 ps
   PASS slvt share: 9.2% (3825 SLVT of 41616 cells, 37791 LVT, 0 RVT), limit 35%
   PASS network setup slow: worst slack 38.4 ps over 678 endpoints
   PASS network longest net: 148.5 um, _33749_ from _62278_/Y, of 1214 nets in the group
   PASS scan_en slack slow: setup 4710.5 ps ..., hold 54.3 ps ..., with 4.5 ns input budget
   14 passed, 0 failed        (layout check)
   XCHECK PASS: 356 checks of the control outputs
   make signoff exit 0 after 906 s

The figures are those of the README's targets table. Not applicable: ``antenna`` (the kit has no
antenna rules), ``frozen``, ``rebuilt``, ``levels`` and ``faults`` (no ECO, rebuilt view, hardened
macro or planted fault in this configuration).

CI (``.ci/run``) passed on the same commit from another clean clone with an empty ``HOME`` in 314 s.

What was not run
----------------

No router was run against the abstract LEF, no TT views were written, and the SRAMs' figures rest on
their typical-only models.
