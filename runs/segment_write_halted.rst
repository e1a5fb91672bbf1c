SEGMENT write while halted
==========================

The saturation count's bound check stopped a simulation on a write of ``SEGMENT`` that the interface
allows: one made while the block is halted with ``STATUS.busy`` = 1 (*Cranberry-SIC interface*, section
Coefficient slots). The PRBs still processed after the halt were checked against the old value, and their
indexes and ``m_sym_tlast`` are free, but the block must drain them and work after the next restart. The
mend changes a simulation check alone, so no netlist or layout changes, and every layout was signed off
again from a clean clone.

Cause and mend
--------------

Release 1.6 disarmed the check, until the next restart or core reset, on a write of ``SEGMENT``
performed while not halted (runs record *Shift reset level, saturation bound and write-data waiver*). A
write while halted lengthens the segment in the same way: the sequencer compares its PRB counter for
equality with the new value, so a counter already past it runs on, and the waiting PRBs count in the old
segment. The top level now forms the strobe from every performed write of ``SEGMENT``. We left out the
``STATUS.busy`` term on purpose: a write while halted with nothing in process is followed by a restart
before any symbol, and the restart arms the check again.

The synthesized netlists of both builds are byte for byte the ones before (c0b31753... and a8fffacd... by
MD5), so the released layouts stand and no ECO was made.

Test
----

The testbench's new test seg_halt_rewrite (in the apb_reset run of both builds, since sign-off allows 12
runs) sends PRBs 0 to 127 and the first PRBs of the next segment, one for each slot, all saturated, holds
``m_sym_tready`` at 0 after 6,000 symbols, halts the block by an early ``s_smp_tlast`` in the next PRB,
expects ``STATUS`` = 0x3, writes ``SEGMENT`` = 50 and releases the stream. Every PRB complete on both
streams must leave, ``STATUS.busy`` must fall and a restart must give an exact fullscale segment.
Sign-off's bench check (``--only design,bench``) on both builds:

.. code-block:: text

   RTL of commit 37b3c7a, four-slot build
   seg halt rewrite: m_sym_tready at 0 after 6000 symbols, coefficients of 129 PRBs taken, 6336 of 6336 sample beats
   seg halt rewrite: STATUS 0x00000003 after the early tlast
   seg halt rewrite: SEGMENT set to 50 while halted and busy
   [114394000] %Error: sym_egress.sv:253: Assertion failed in cranberry_sic_tb.dut.u_sym_egress: saturation count over its bound
   FAIL  bench        15 of 16 items passed

   mended RTL, eight-PRB derivative
   seg halt rewrite: m_sym_tready at 0 after 6000 symbols, coefficients of 133 PRBs taken, 6528 of 6528 sample beats
   seg halt rewrite: 384 symbols after the halt, 0 segment ends, 6384 symbols in all
   seg halt rewrite: IRQ_STATUS 0x00000001
   seg halt rewrite: case fullscale segment 0 exact after the restart
   PASS  bench        16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - Bench, apb_reset run
     - Four-slot build
     - Eight-PRB derivative
   * - RTL of commit 37b3c7a
     - FAIL, assertion at 114.39 us
     - FAIL, assertion at 114.39 us
   * - Mended RTL
     - PASS (192 symbols after the halt)
     - PASS (384 symbols after the halt)

The project's other simulator ran the tests of the apb_reset run alone on both builds. It goes on after an
``$error``: on the old RTL it printed the assertion 40 times in the four-slot build and 232 times in the
derivative, from 114,393.853 ns, drained the PRBs as the mended RTL does, and exited 1; on the mended RTL
it printed ``BENCH PASS`` and exited 0 on both builds.

A copy of the tree whose sequencer reads ``STATUS.busy`` as 0 while halted failed the apb_reset run
alone of the 12, on the test's check at the halt (``BENCH FAIL: STATUS reads 0x00000001 at the halt, not
halted and busy``).

The drained PRBs end without ``m_sym_tlast``, because the counter does not meet 50 again before the
samples end, and the restart clears their running count. The test accepts a segment end or none, as the
interface does, and checks that ``IRQ_STATUS.seg_done`` agrees with the segment ends it saw.

What the test leaves open
-------------------------

The test accepts any symbols, indexes and ``m_sym_tlast`` for the drained PRBs, as the interface does,
and does not read ``SAT_COUNT`` after the drain, so a wrong or repeated PRB index would pass. It expects
exactly the PRBs complete on both streams before the halt to leave (section Halted state and restart),
which rests on the coefficient source having stalled 2,000 cycles before the halt. The early
``s_smp_tlast`` is tried on beat 7 alone, the stop in PRB 125 rests on the output FIFO's depth and
credits, and a hang is caught by the bench's limit of 20,000 core cycles without a symbol.

Sign-off
--------

A clean clone of commit 371ec96 under the project's parent folder, with no ``build/`` and an empty home
folder, ran ``make -j 2 signoff SIGNOFF_JOBS=4 SIGNOFF_OPTIONS=--record`` once, in 234 minutes, as
release 1.6's run did: one stream rebuilt release 1.4's base of each 4:1 grade and made the metal-only
change, the other laid out the 2:1 and eight-PRB derivatives from the RTL, and each layout got its GDS,
views, the sign-off command and the own scripts. It ended with exit 0, and ``--record`` left
``runs/signoff.csv`` as it was. A first start from commit 33b6e0b was stopped after 24 minutes, still in
its layout stages when last read 8 minutes earlier, when the testbench's recovery steps were made one task
(commit 7210e48). Its log was overwritten by the second run, so what it reached is not known. A clean
clone of 371ec96 with an empty home folder passed CI, 17 of 17 steps, in 880 s.

.. code-block:: text

   1.125 GHz grade (release 1.4.1)
   PASS  rebuilt 7 of 7, frozen 5 of 5, bench 16 of 16, faults 23 of 23
   SIGNOFF PASS cranberry_sic_metal: 31 passed; not applicable: antenna, levels, record
   own scripts: scan shift 42 passed; XCHECK PASS; SATWRAP PASS (10 steps); eq-final EQUIVALENT;
   check_parent, tready_fanout, power_report PASS; layout check 13 passed, 1 open (utilization 44.10%)

   1.25 GHz grade (release 1.4.1)
   PASS  rebuilt 7 of 7, frozen 5 of 5, bench 16 of 16, faults 23 of 23
   SIGNOFF PASS cranberry_sic_metal-1g25: 31 passed; not applicable: antenna, levels, record
   own scripts as the 1.125 GHz grade's, all passing; layout check 13 passed, 1 open (utilization)

   2:1 derivative (release 1.5)
   PASS  rebuilt 7 of 7, bench 16 of 16, faults 23 of 23
   SIGNOFF PASS cranberry_sic_2x1: 30 passed; not applicable: frozen, antenna, levels, record
   own scripts all passing; layout check 14 passed (45.77%)

   Eight-PRB derivative (release 1.6)
   PASS  rebuilt 7 of 7, frozen 4 of 4, bench 16 of 16, faults 32 of 32
   SIGNOFF PASS cranberry_sic_8prb: 31 passed; not applicable: antenna, levels, record
   own scripts all passing, coef-paths included; layout check 13 passed, 1 open (utilization 44.74%)

Each layout's final DEF and GDS are the released ones (SHA-256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - Layout
     - 6_final.def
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

No ECO, metal change or patch was made for this mend, so none is kept. As in release 1.6: no ATPG, no TT
views, the GDS view is not read back, and the trial parent routes on M2 to M7 only.
