Release 1.2
===========

Release 1.2 is commit e41ab93: version 2 of the block (``SAT_COUNT`` at 0x020, ``ID`` 0x5349_0402),
built as a functional ECO on release 1.1's routed layout (runs record *Functional ECO*).

What was run
------------

A clean clone of commit e41ab93, with no ``build/``, an empty home folder and the locked limits beside
it, ran ``make signoff`` once: ``make start`` (release 1.1 rebuilt from commit 41e16fe by its own
``make gds``, its final DEF checked against the released checksum), synthesis of the new RTL, the
patch, the repair round, the final stage, GDS and the hand-off views, the sign-off command, and the
project's own scripts (scan shift, skew, SLVT share, network group, ``scan_en`` tree, layout check,
four-state check, the views read back, the trial parent routed against the abstract, the final
netlist's equivalence with the RTL, what ``m_sym_tready`` reaches, and the saturation count's wrap
assertion). It ended with exit 0 after 1,987 s (33 min 7 s) at 8 layout threads, while a CI run of
the same commit shared the machine. An earlier clean-clone run of commit 36bdf63, which lacked the
last two scripts, had also passed (30 min 32 s), with the same final files.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  clocks       16 of 16 items passed, 459 s
   PASS  rtl          7 of 7 items passed, 902 s
   PASS  faults       8 of 8 items passed, 252 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_symbol_cycles=17472 synth_cells=33666 die_area_um2=29300 cell_area_um2=6325.2
   wire_length_um=2.8841e+05 power_mw=69.581 period_ns=0.889 setup_slack_ns=0.036001 hold_slack_ns=0.009207
   SIGNOFF PASS cranberry_sic: 32 passed; not applicable: antenna, levels
   25 passed, 0 failed        (scan shift, every chain flushed; chains 2 and 3: 1217 and 1227 flops)
   PASS clock skew slow: 64.4 ps over 8467 register and 12 macro clock pins ... limit 80 ps
   PASS slvt share: 3.9% (1444 SLVT of 36643 cells, 5939 LVT, 29260 RVT), limit 35%
   PASS network setup slow: worst slack 30.9 ps over 657 endpoints
   PASS network hold fast: worst slack 11.4 ps over 657 endpoints
   PASS scan_en slack slow: setup 4548.6 ps ..., hold 107.6 ps ..., with 4.5 ns input budget
   OPEN floorplan/utilization: 43.84% ... target 46.0% +- 1.0 (pending: ...)
   13 passed, 1 open, 0 failed        (layout check, on release 1.1's placement)
   XCHECK PASS: 441 checks of the control outputs
   clk            longest tree       364.6     364.7      -0.2     (func model against netlist, SS)
   check_parent: PASS
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ...   (make eq-final)
   tready_fanout: PASS
   SATWRAP PASS: 6 steps, the saturation count wrap flagged 3 times and only where expected

The ``record`` check matched every figure of ``runs/signoff.csv``, as recorded from the working build
in commit 69d7710, and ``rebuilt`` found the seven text views in ``views/`` equal to the ones just
built; the abstract LEF among them is release 1.1's file. The layout check reads the placement that
the final layout keeps, release 1.1's, so its figures and its one open item (utilization, listed in
``tb/pending``) are release 1.1's. All the sign-off checks ran, 32 passed and two had nothing to
judge (the kit has no antenna rules; no macro is a hardened block).

The same layout three times
---------------------------

The final files of the working build from which the figures were recorded, of both clean clones
(commits 36bdf63 and e41ab93), and of a second build of the working tree from synthesis on
(``build/pnr`` and ``build/synth`` moved aside, ``make gds``, 2 min 11 s) are byte for byte the same:

.. code-block:: text

   950e43993acc266c7f123fb3e1a1bc1aef085b797c5796cbdd154b28836b7e2e  build/pnr/6_final.def
   eea190e3d53de449f131266fcff292058843ceb3b68df4d88dbac630db0e445c  build/pnr/6_final.gds
   af89697387e2b91f770be154c0a5b4f12c38445f6733c5ad65e826af8eec361e  build/pnr/6_final.v
   054b47c0d9d98083f926e47526f8504eaf93251325cdf719a8d340e152c4f1e3  build/pnr/6_final_slow.spef
   12857cd6faef6e48a9a72d4aaf6568c05204346ca8ae2cee0222656b40ed5345  build/views/cranberry_sic.lef

The fast SPEF is the same file as the slow one, since one set of RC rules serves both corners. The
start rebuilt in the clean clone gave release 1.1's GDS (``1ca608f1...``), as in the runs record
*Release 1.1*.

CI
--

``.ci/run`` on a clean clone of commit e41ab93 with an empty home folder passed its ten steps (model,
cases, function, flow, tready, equivalence, early, layout, xcheck, sat-wrap) in 18 min 30 s; the
layout step took 9 min 9 s, most of it rebuilding release 1.1's layout for the placement that it
reads.

What went unchecked
-------------------

Only one whole run was made from the clean clone. ``make power-report`` is not part of ``make
signoff``; its figures (logic 16.12 mW at TT, SS leakage 0.253 mW, 807 hold cells) come from the
working build, whose layout is the same file. Sign-off's ``rtl`` check left 891 registers' next
states to its random runs; ``make eq-final`` proved them. The SRAM figures are estimates from
typical-only views.
