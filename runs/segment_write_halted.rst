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
