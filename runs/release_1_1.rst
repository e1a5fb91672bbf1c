Release 1.1
===========

What was run
------------

A clean clone of commit 41e16fe, with no ``build/``, an empty home folder and the locked limits beside
it, ran ``make signoff`` once: synthesis, every layout stage to GDS, the hand-off views, the sign-off
command, and the project's own scripts (scan shift, skew, SLVT share, network group, ``scan_en``
tree, layout check, four-state check, the views read back and the trial parent routed against the
abstract). It ended with exit 0 after 1,035 s (17 min 15 s) at 8 layout threads.

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=17472 synth_cells=32479 die_area_um2=29300 cell_area_um2=6298.3
   wire_length_um=2.8362e+05 power_mw=69.576 period_ns=0.889 setup_slack_ns=0.033618 hold_slack_ns=0.009335
   SIGNOFF PASS cranberry_sic: 30 passed; not applicable: frozen, antenna, levels, faults
   25 passed, 0 failed        (scan shift, every chain flushed)
   PASS clock skew slow: 64.2 ps over 8432 register and 12 macro clock pins ... limit 80 ps
   PASS slvt share: 3.8% (1389 SLVT of 36462 cells, 5723 LVT, 29350 RVT), limit 35%
   PASS network setup slow: worst slack 30.4 ps over 657 endpoints
   PASS scan_en slack slow: setup 4536.4 ps ..., hold 115.9 ps ..., with 4.5 ns input budget
   OPEN floorplan/utilization: 43.84% (cells 5891 um2, macros 6554 um2, core 28386 um2), target 46.0% +- 1.0
   13 passed, 1 open, 0 failed        (layout check)
   XCHECK PASS: 356 checks of the control outputs
   clk            longest tree       363.9     354.1      +9.9     (func model against netlist, SS)
   scan_en_pclk   hold slack          92.8      89.3      +3.5     (shift model against netlist, FF)
   check_parent: PASS

The ``record`` check matched every figure of ``runs/signoff.csv`` as recorded from the working build,
and ``rebuilt`` found the seven text views in ``views/`` equal to the ones just built. The layout
check's one open item is the utilization of the placed design, which ``tb/pending`` lists.

The same layout twice
---------------------

The GDS is now written without dates. The clean clone's final files are byte for byte those of the
working build from which the figures were recorded:

.. code-block:: text

   a74b7b08764625c3a5406205b82fd94bae89ea0c022a8f470be5ca5fe127ccc9  build/pnr/6_final.def
   1ca608f1d4039c4819f9417e18279dd091700bd841482f8ac69b5bb792944240  build/pnr/6_final.gds
   0a4fd1de4375c2ea11e5763a7d49236e547a0a7c4e6a1c4c8c1318d7f454aa06  build/pnr/6_final.v
   27f941747d253e3d0e67e265a6ecaa8fbdf03419e9565c73b159d113800fd9f0  build/pnr/6_final_slow.spef

What the release contains, against release 1.0.1, is in the runs record *Power and area recovery*
and in the release notes.

What went unchecked
-------------------

Only one whole run was made from the clean clone. The power figures were not run again beyond what
sign-off's own power check computes (``make power-report`` and ``make idle-power`` are not part of
``make signoff``; their figures come from the working build, whose layout is the same file). The SRAM
figures are estimates from typical-only views.
