Shift reset level, saturation bound and write-data waiver
========================================================

Three faults were found on the tree of release 1.6 (commit 8c56ecd), in the constraints, the RTL's
simulation checks and the sign-off configuration. None of the mends changes a netlist or a layout, and
every layout is signed off again in release 1.6's run (runs record *Release 1.6*).

Shift mode at rst_n = 0
-----------------------

The shift constraints held ``rst_n`` at 1, with a comment that through the reset bypass the reset would
clear every flop. That is false: every flop takes its reset synchronously through its data input, which
``scan_en`` deselects. Since release 1.4.1 the integration notes' test procedure holds ``rst_n`` at 0
while the chains shift, but the sign-off's shift mode, the hand-off shift SDC of every layout and the
scan shift simulation still used the retired procedure. The flush with ``rst_n`` at 0 had run once, on a
scratch copy of the testbench and on the 1.125 GHz grade alone.

We set ``rst_n`` to 0 in ``constraints/shift.sdc`` and ran the 2:1 derivative's layout with it. Its tree
stage then placed one hold buffer fewer, and the final DEF differed from the released one:

.. code-block:: text

   cts_summary.rpt          rst_n at 1 (released)         rst_n at 0
   hold  slow worst slack   30.6 ps                       25.4 ps
   cells                    36492                         36491
   hold buffer on           s_smp_tvalid -> u_sample_ingress.pin_valid/D   (none)
   6_final.def SHA-256      891f4440f5b882d8              09acb8c0708f52d2

The path from ``s_smp_tvalid`` to ``pin_valid`` runs through the flop's synchronous reset term, so
``rst_n`` at 0 makes it constant in shift. With ``rst_n`` at 1 every functional path stays live in the
shift mode, which times all that the procedure's mode times and more. The layout stages therefore read
``constraints/shift_layout.sdc``, which takes ``shift.sdc`` and holds ``rst_n`` at 1 again, and the
released layouts stay as they are. Sign-off and the hand-off SDC take the procedure's mode.

With that, all four layouts were built from the RTL (and release 1.4's base for the two grades) and their
final DEF and GDS are the released ones. Only the shift SDC and the shift Liberty models of the views
change, because arcs that ``rst_n`` at 0 holds constant drop out (578 timing groups in the 2:1
derivative's slow shift model against 582).

The first whole sign-off with these constraints (release 1.6's run from a clean clone of commit
ad9717f, stopped after the first two layouts' timing checks) failed two checks in the 1.125 GHz grade and
the 2:1 derivative:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 18 exceptions match no path in any mode: set_max_delay at
         constraints/shift.sdc:64, set_false_path at constraints/shift.sdc:68
   FAIL  constrained  18 of 19 items passed
         fail input_delay/func: 2 inputs have no set_input_delay: scan_in[0], scan_in[4]

Both came from the clock gates. The kit's gate model takes its output from ENA alone, and with
``rst_n`` at 0 the enables of the four soft-table banks and of the APB read hold are constant 0. The
analysis then stopped those five gated clocks (74 of 79 gates carried a clock), although ``scan_en``
holds every gate open. The chains through the soft table lost their launching clock, and the only paths
from ``pclk`` to ``clk`` left at ``rst_n`` = 0, which end at the soft table's flops (it has no reset),
went with them. The shift constraints now hold every gate's enable at 1, and the layout stages' file
lifts that again, so the layout constraints are the ones the released layouts were made with. After the
change all 79 gates carry a clock in the shift analysis of the 2:1 derivative. A first try that also
took the two ``pclk`` exceptions out of the shift mode left the soft table's write paths timed as
synchronous, and sign-off's hold at FF failed on 1,317 of 17,594 endpoints (``reg_wdata[3]`` to
``u_slicer.g_bank[2].entries[87]``, -61.5 ps), so they stay.

The scan shift simulation (``make scan-shift``) now shifts every chain twice, with ``rst_n`` at 0 and at
1, 42 items against 25. On the 2:1 derivative's final netlist both pass. With ``segment_count[3]``'s SE
pin moved to the net of ``rst_n``'s port buffer, chain 2 fails at 0 and passes at 1:

.. code-block:: text

   FAIL chain 2 0011 rst_n=0: 605 of 1209 bits wrong (inverting expected), first at cycle 1209
   FAIL chain 2 random rst_n=0: 615 of 1209 bits wrong (inverting expected), first at cycle 2418, ...
   PASS chain 2 0011 rst_n=1: 1209 bits out after exactly 1209 cycles, inverting
   40 passed, 2 failed

Saturation count bound
----------------------

``sym_egress``'s assertion checked that the running count never wraps, at every transfer of a saturated
symbol, and it was never disarmed, although design review row 37 says that a write of ``SEGMENT`` while
running disarms it. Such a write can lengthen a segment, whose outcome the interface leaves free. A
segment of 179 PRBs, all saturated, with ``SEGMENT`` written from 127 to 50 after 52 PRBs, stopped the
simulation at the 8,192nd saturated symbol (both builds, both simulators):

.. code-block:: text

   [45169000] %Error: sym_egress.sv:237: Assertion failed in cranberry_sic_tb.dut.u_sym_egress:
   saturation count wrapped

The assertion now checks the bound of 6,152 that the specification derives, the running count plus the
flag, and a write of ``SEGMENT`` performed while the block runs disarms it until the next restart or core
reset. The top level forms that write's strobe from the register access and ``STATUS.halted`` for the
check alone. The synthesized netlists of both builds are byte for byte the ones before (c0b31753... and
a8fffacd... by MD5).

The testbench's seg_rewrite test sends that sequence and then a restart and segment 0 of the fullscale
case, which must come out exact. It runs in the apb_reset run, because sign-off allows 12 runs and both
builds had 12. It failed on the old RTL as above and passes on the new one. It checks that the long
segment ends with ``m_sym_tlast``, which is what the RTL does. The interface would also allow that
segment to halt on a framing error, and an RTL that did so would fail the test.

The sat-wrap simulation of ``sym_egress`` alone now presets the running count to 6,151, 6,152 and 0x1FFF
and expects the assertion exactly over the bound, at the wrap and at a restart that meets the last
symbol, never after a ``SEGMENT`` write, and again after a restart or a core reset (10 steps, 6
firings). A copy with the disarm removed fails (``step rewrite fired 3 times, expected 0``), and so does
one that checks the wrap instead of the bound (``step over_bound fired 0 times, expected 1``).

Write-data waiver
-----------------

The structure check's waiver of unread inputs named ``pwdata[*]``, which sign-off reads as every bit, so
it also covered ``pwdata[6:0]``, which the registers store. It now names ``pwdata[7]`` to ``pwdata[31]``.
A new sign-off fault, ``pwdata_bit_unread``, moves ``pwdata[6]``'s load to ``pwdata[7]`` in the final
DEF. On the 2:1 derivative's layout:

.. code-block:: text

   clean layout, new waiver       PASS structure 7 of 7 items passed (27 listed unread inputs)
   damaged copy, old pwdata[*]    PASS structure 7 of 7 items passed
   damaged copy, new waiver       FAIL structure 5 of 7 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] ...: pwdata[6]

In a copy of the project that held this fault alone, the faults check caught it, and the real DEF kept
its checksum.
