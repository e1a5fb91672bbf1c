Own checks seen to fail on bad inputs
=====================================

Each of the project's own checks was run once on a damaged input, to see that it can fail. The damaged
copies lived in the build folder and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - Bad input
     - Outcome
   * - ``scripts/check_layout.py``
     - the placed DEF with lane 0's stream buffer turned to E (90 degrees)
     - ``FAIL macros/orientation: g_lane\[0\].u_lane.u_stream_buffer.u_ram E``, 8 passed, 1 failed
   * - ``scripts/check_layout.py``
     - the floorplan before the utilization fix (core held at 85.86 um)
     - ``FAIL floorplan/utilization: 41.4%``
   * - ``tools/check_flow.sh`` (CI gate)
     - a constraint naming a missing port; output delays removed; a macro grid without its M5 to
       M6 vias
     - fails on each (STA-0366; 47 unconstrained endpoints; PSM-0069)
   * - ``make eq``
     - one gate changed in the placed netlist
     - exit 2 (no answer) after ten minutes, which the target fails
   * - ``make scan-shift``
     - one flop's SE tied to 0; a clock gate's SE tied to 0; two entries swapped in the chain file;
       the expected polarity inverted; the simulator or netlist missing
     - the chain concerned fails in each case
   * - ``make skew``
     - the placed database (no tree); a coefficient buffer's ``wclk`` disconnected
     - 10.7 ns spread, FAIL; FAIL
   * - ``make skew``, arrivals without the derates
     - the functional constraints with the latest register's clock pin 40 ps later (an assigned net
       delay); the same constraints with a second late derate of 1.08 on the nets
     - ``FAIL clock skew slow: 118.9 ps``, 86.7 ps at FF; the session stops at both corners with
       ``the clock trees have late derates of 1.050000, 1.080000, which no one factor removes``
   * - ``flow/handoff_sdc.tcl`` (``make views``)
     - functional constraints that read a setup margin from ``::env``; constraints that use
       ``$::clk_period``
     - the generator stops and writes no SDC, ``hand-off SDC still reads the environment`` and
       ``hand-off SDC uses $::clk_period, which it does not set``
   * - ``make network``
     - constraints without the path group; an empty group; the clock-tree database (hold -16.8 ps)
     - FAIL in each case
   * - ``make slvt``
     - a netlist with every cell SLVT
     - FAIL at 100%
   * - ``make xcheck``
     - the APB bridge with the reset of ``req`` left off
     - exit 1
   * - ``model/make_cases.py --check``
     - one changed line, one missing and one stray case file
     - exit 1 with the first difference
   * - ``model/test_model.py``
     - the round-half-up rule broken
     - the rounding test fails
   * - Bench, sat_update run (restart while the last symbols wait)
     - ``sym_egress`` with the running saturation count cleared by a restart only when the output FIFO's
       ring is empty (a fault that the restart trials around the update do not see)
     - ``BENCH FAIL: SAT_COUNT reads 25 after a segment end, expected 8``, in the trial with the last
       eight symbols held (sign-off's bench check on a copy of the working tree, run
       ``+test=saturation,sat_update``)
   * - Bench, seg_halt_rewrite test (``SEGMENT`` written while halted and busy)
     - the RTL of commit 37b3c7a, whose bound check stayed armed after a ``SEGMENT`` write made while
       halted
     - ``sym_egress.sv:253: Assertion failed ... saturation count over its bound`` at 114.39 us, in
       both builds under both simulators (sign-off's bench check and a run of the apb_reset run's
       tests alone)
   * - Bench, seg_halt_rewrite test
     - the sequencer's ``STATUS.busy`` read as 0 while halted (copy of the working tree)
     - ``BENCH FAIL: STATUS reads 0x00000001 at the halt, not halted and busy``, the apb_reset run
       alone of the 12 (sign-off's bench check, four-slot build)
   * - ``make sat-wrap``
     - copies of the symbol egress unit with the count's assertion removed, its compare moved to
       0x1FFE, its restart exemption removed or inverted, and ``SAT_COUNT`` taken without the last
       symbol's flag; a missing RTL file (the earlier wrap check)
     - ``SATWRAP FAIL`` in each case, for example ``SATWRAP FAIL: step wrap fired 0 times, expected 1``
   * - ``make sat-wrap`` (bound of 6,152)
     - copies of the symbol egress unit with the ``SEGMENT`` write's disarm removed, and with the
       compare back at the 13-bit wrap
     - ``SATWRAP FAIL: step rewrite fired 3 times, expected 0``; ``SATWRAP FAIL: step over_bound fired
       0 times, expected 1`` and four more steps
   * - ``make scan-shift`` (``rst_n`` at 0 and 1)
     - the 2:1 derivative's final netlist with ``segment_count[3]``'s SE on the net of ``rst_n``'s
       port buffer
     - chain 2 fails at ``rst_n`` = 0 (605 of 1,209 bits wrong) and passes at 1; 40 passed, 2 failed
   * - Sign-off fault ``pwdata_bit_unread`` (structure with the ``pwdata[31:7]`` waiver)
     - the final DEF with ``pwdata[6]``'s load moved to ``pwdata[7]``
     - ``fail unread_input: ... pwdata[6]``; the old ``pwdata[*]`` waiver passed the same DEF
   * - ``make tready-fanout``
     - copies of the specification without the credits row and with the ``SAT_COUNT`` count at 12;
       the final netlist with an extra flop on the ``m_sym_tready`` net, and with the port renamed;
       release 1.1's synthesized netlist
     - ``tready_fanout: FAIL`` in each case, for example ``tready_fanout: FAIL u_sym_egress.credits
       (register data, 4) reached but not in the table``
