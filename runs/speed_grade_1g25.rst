Speed grade 1.25 GHz
====================

Version 2 of the block (``ID`` 0x5349_0402) implemented again from its RTL for an 800 ps clock, in
release 1.2's slot, by ``make GRADE=1g25`` in ``build/1g25`` (specification, section Speed grade
1.25 GHz). The flow, its scripts and its settings are those of release 1.1's whole flow; what the grade
sets on top stands in ``flow/grade_1g25.mk``. Layout stages ran at 8 threads.

Trial at placement
------------------

The first run took the flow unchanged but for the period (commit 9ba828d: the die and every signal
pin from release 1.2's abstract). Synthesis at 800 ps reported a worst slack of -215.7 ps by ideal
clocks and fan-out wires with its 10% late derate, against -175.0 ps at 889 ps, on the same paths:
the lanes' multiplier partial products (``combine_sample`` into ``ii_high``, ``qi_low``). It mapped
32,476 cells, 7.6% of them SLVT.

At placement (ideal clocks, parasitics estimated from placement, SS with OCV), by
``scripts/path_classes.tcl`` (``make path-classes``), the worst path of each class:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - Class
     - Setup SS (ps)
     - Failing ends
     - Hold FF (ps)
     - Worst setup path
   * - Network group
     - +11.3
     - 0 of 661
     - +15.7
     - lane 2 ``partial_q[0]`` to ``u_reduce_tree.pair_q[62]``, a 33-bit adder
   * - Lane datapath
     - -18.6
     - 10 of 7,706
     - +12.8
     - lane 3 ``product_iq[0]`` to ``cancel_q[18]``, the cancellation adder
   * - SRAM reads
     - +494.3
     - 0 of 1,792
     - +186.1
     - a coefficient buffer's ``rdata_out`` into ``estimate``
   * - SRAM inputs
     - +183.9
     - 0 of 800
     - -15.4
     - ``ram_sample`` into a stream buffer's ``wd_in`` (hold: the models' 50 ps, met by the SRAM lead that the tree builds)
   * - Clock-gate enables
     - +265.7
     - 0 of 76
     - +35.4
     - the core reset into a lane's gate
   * - Ports
     - +116.5
     - 0 of 255
     - -2.0
     - ``m_sym_tready`` into ``u_sym_egress.credits``; hold: ``s_smp_tdata`` with its 0 ps minimum input delay, before the tree
   * - Rest of the core
     - +34.2
     - 0 of 6,614
     - +13.3
     - ``u_sequencer.combine_shift`` into ``u_slicer.rounded_q``

Setup WNS -18.6 ps and TNS -69.9 ps over ten ends, all in the lanes' cancellation and regeneration
adders, and hold +6.4 ps. At 889 ps the same stage of release 1.1 read +2.9 ps, and its network group
+53.5 ps. The placed design had 34,832 cells, 5,990.2 um2, 10.0% SLVT, and a utilization of 44.7% by
the placer (43.85% by the layout check). The estimated congestion (``doc/images/1g25/congestion.png``,
RUDY) is highest in the middle of the strip and in the lanes' multiplier regions next to the stream
buffers' pins, with no hot spot outside the macros. Global route later ended with 30 tracks of overflow
on 30 edges, none short of tracks, which detailed routing cleared.

The classes that the plan feared are not the binding ones: the SRAM reads and inputs, the ports, the
clock gates and the network group all met 800 ps at placement, and the misses were in the lane adders,
which the layout's repair after the tree can reach by sizing and LVT or SLVT. The trial was therefore
taken through the whole flow unchanged.

Attempt 1: the whole flow at 800 ps
-----------------------------------

Flow reports (SS setup with OCV, FF hold; ``reports/<stage>_summary.rpt``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Network SS (ps)
     - Cells, area (um2)
     - SLVT / RVT
   * - Clock tree
     - +25.8
     - +10.1
     - +33.5
     - 36,039, 6,267.7
     - 8.7% / 74.0%
   * - Global route
     - +18.3
     - +10.0
     - +35.9
     - 36,019, 6,256.1
     - 15.2% / 63.5%
   * - Detailed route
     - +21.6
     - +5.5
     - +36.7
     - 36,019, 6,256.1
     - 15.2% / 63.5%
   * - Threshold recovery
     - +21.9
     - +5.5
     - +30.8
     - 36,019, 6,256.1
     - 9.6% / 76.1%
   * - Final (after the hold ECO)
     - +21.9
     - +10.1
     - +30.8
     - 36,031, 6,256.8
     - 9.6% / 76.1%

The whole sign-off of this layout (the grade's variant, before its views existed) gave 28 passed:
setup +26.6 ps at SS, hold +8.5 ps at FF, clocks, electrical, routing, DRC, LVS, equivalence, ``rtl``
(893 points on random cycles, as in release 1.1), gate-level runs, frozen (ports, pins, pin order and
outline equal to release 1.2's) and the faults. It failed four checks:

.. code-block:: text

   FAIL  power        3 of 4 items passed, 1057 s
         fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.8 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed, 1057 s
   ERROR rebuilt      0 of 1 items passed, 0 s
         error run: rebuilt.committed: there is no file views/1g25/cranberry_sic.lef
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for cranberry_sic-1g25: run once with --record, and commit it

The power and drop checks then ran alone (``--only power,ir,goals``) with the workload at 0.8 ns:

.. code-block:: text

   PASS  power        4 of 4 items passed, 380 s
   PASS  ir           2 of 2 items passed, 535 s
   figures: power_mw=74.774 ir_drop_pct=1.967 (VDD 13.77 mV at lane 3's coefficient buffer; VSS 9.66 mV, 1.38%)

Against release 1.2 (``make power-report`` on each):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Attempt 1
     - Bound
   * - Logic power at TT, workload (mW)
     - 16.12 at 1.125 GHz
     - 17.27 at 1.25 GHz
     - 20.0
   * - Leakage of the standard cells at SS (mW)
     - 0.253
     - 0.344
     - 0.77
   * - Cell area, fill and taps aside (um2)
     - 6,325.2
     - 6,256.8
     - 6,960
   * - Hold cells
     - 807
     - 901
     - 1,500
   * - Cells LVT / SLVT / RVT
     - 5,939 / 1,444 / 29,260
     - 5,146 / 3,449 / 27,436
     - SLVT 35%
   * - Static drop VDD / VSS
     - 1.80% / 1.27%
     - 1.97% / 1.38%
     - 2% (1.90% for the grade)
   * - Clock tree cells, clock power (mW)
     - 999, 3.84
     - 875, 3.92
     -

What failed, and its fix:

- The workload ran at 0.889 ns (design review row 41): the configuration's ``power_workload``
  gives the grade's workload ``+period_ns=0.8``.
- The drop passed sign-off's 2% but not the grade's 1.90% (row 42). The SRAM models take 6.86 mW
  (coefficient buffer) and 3.52 mW (stream buffer) at 1.25 GHz, against 6.19 and 3.18 at 1.125 GHz,
  and the worst VDD points are the four coefficient buffers (13.5 to 13.8 mV), while the cells near
  them drop about 8 mV. The core grid reached each coefficient buffer through up to 5.4 um of 0.288 um
  M6, and over lane 3's buffer no VDD M7 strap ran. The coefficient buffers now get a grid of their own
  with M6 and M7 straps at 2.7 um over each (commit c945cf0). Their M5 straps stay as they were, because
  M5 in the south band is release 1.2's slot.
- The grade's final GDS had metal in the room that release 1.2's abstract leaves the SoC's router (row
  43): ``make slot-check`` found 4 shapes (0.13 um2) on M4 at the west edge and 39 (0.42 um2) on M5
  along the north and south edges. The grade's flow now lays routing obstructions over that room after
  the power grid and removes them at the final stage (commits 902a7d0 and 3dcfa1b).
- Views and record: built and recorded for the release.

Attempt 2: the drop, the slot and the workload's period
-------------------------------------------------------

The same flow with the three fixes above (commits 902a7d0, c945cf0 and 3dcfa1b). Placement came out
the same as the trial's (setup -18.6 ps, 34,832 cells), so neither the obstructions nor the grid moved
a cell. Global route ended with 1 track of overflow. Flow reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Network SS (ps)
     - Cells, area (um2)
     - SLVT / RVT
   * - Clock tree
     - +25.8
     - +10.1
     - +33.5
     - 36,039, 6,267.7
     - 8.7% / 74.0%
   * - Global route
     - +20.7
     - +10.0
     - +34.3
     - 36,110, 6,271.2
     - 13.5% / 65.7%
   * - Detailed route
     - +21.7
     - +7.7
     - +37.7
     - 36,110, 6,271.2
     - 13.5% / 65.7%
   * - Final
     - +23.3
     - +10.3
     - +30.4
     - 36,124, 6,272.0
     - 8.4% / 77.3%

The slot check passed (no metal in the room on M4 or M5). The project's scripts passed on it but one:
the scan shift (chains of 1,209 and 1,210 flops), the views read back, the trial parent, the final
netlist's equivalence with the RTL (EQUIVALENT) and what ``m_sym_tready`` reaches (84 cells, the
eleven groups of the table). The skew check failed at SS:

.. code-block:: text

   FAIL clock skew slow: 80.0 ps over 8467 register and 12 macro clock pins (286.5 ps at
        g_lane[3].u_lane.u_coef_buffer.u_regfile/rclk to 366.5 ps at u_sym_egress.sat_running[10]$_SDFFE_PP0P_/CLK,
        macros 286.5 to 341.4 ps), extracted parasitics, limit 80 ps
   PASS clock skew fast: 48.0 ps

The tree builder feeds each SRAM clock pin from the depth whose estimated arrival lies nearest to
``CLOCK_MACRO_LEAD`` (35 ps) ahead of the registers' mean, and tries one net per depth. For lane 3's
coefficient buffer the nearest was depth 3, at 51 ps ahead (``reports/cts_macro_lead.rpt``), which
routed to 53.6 ps ahead at SS; the latest register, behind the running count's clock gate, lies 26.6 ps
behind the mean. Taken from the earliest early arrival to the latest late one without the derates
(runs record *Clock arrivals without the derates*), the two ends lie 80.0 ps apart. The lead exists to
give the SRAM inputs their models' 50 ps of hold without delay cells, and it only has to be roughly met,
so the grade aims it at 25 ps (``flow/grade_1g25.mk``); the stages before the tree do not read it and
were kept.

Attempt 3: the SRAM lead at 25 ps
---------------------------------

The tree stage and everything after it again. Lane 3's coefficient buffer is now fed from depth 4,
14 ps ahead by the estimate, and the leads range from 8 to 39 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Network SS (ps)
     - Cells, area (um2)
     - SLVT / RVT
   * - Clock tree
     - +26.1
     - +10.0
     - +30.6
     -
     -
   * - Final
     - +23.6
     - +10.2
     - +30.3
     - 36,171, 6,284.0
     - 9.1% / 76.9%

.. code-block:: text

   PASS clock skew slow: 71.1 ps over 8467 register and 12 macro clock pins (295.3 ps at
        g_lane[3].u_lane.u_stream_buffer.u_ram/clk to 366.3 ps at u_sym_egress.sat_running[10]$_SDFFE_PP0P_/CLK)
   PASS clock skew fast: 41.3 ps
   PASS slot M4: no metal in the released abstract's room of 158.868 um2
   PASS slot M5: no metal in the released abstract's room of 1122.736 um2

The whole sign-off of attempt 3 (``--record``) passed every check but the drop:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 130 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 415 s
   PASS  power        4 of 4 items passed, 651 s
   FAIL  ir           1 of 2 items passed, 737 s
         fail drop/VDD: 2.29 % (at most 2), 16 mV at g_lane[2].u_lane.u_coef_buffer.u_regfile (222.745, 15.024)
   FAIL  goals        4 of 5 items passed, 0 s
         fail ir_drop_headroom_pct: -0.39 (at least 0)

The coefficient buffers' own grid had made the drop worse, not better: lane 0's buffer improved from
13.5 to 9.2 mV, but lanes 1 to 3 rose to 14.6 to 16.0 mV. A macro grid on M6 cuts the core's M6 straps
at the buffer (in the grid stage's DEF, the strap at y = 9.693 um stops at 216.09 um and starts again at
229.47 um around lane 2's buffer), so each buffer was fed only where an M8 strap crosses its own few M7
straps, and only lane 0's buffer lies under an M9 strap. The run was stopped before its record and
faults, and its figures are not recorded. The view read-back also listed one item open (the shift
model's scan-output arrival at FF, in ``tb/pending``).

Attempt 4: the core's M7 at half pitch
--------------------------------------

The coefficient buffers' own grid is taken out again (commit 1aea993). Instead the grade halves the
core's M7 pitch to 5.4 um, which keeps the core's M6 straps whole over the buffers and puts M7 straps
of both nets within 2.7 um of every point. M7 is closed in release 1.2's abstract, so the slot is
unchanged. The grid stage onwards ran again.

Flow reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Network SS (ps)
     - Cells, area (um2)
     - SLVT / RVT
   * - Clock tree
     - +26.1
     - +10.0
     - +30.6
     -
     -
   * - Global route (18 tracks of overflow, none short)
     - +24.4
     - +10.3
     - +32.9
     -
     -
   * - Detailed route
     - +28.0
     - +5.5
     - +39.3
     -
     -
   * - Final
     - +28.2
     - +10.1
     - +32.0
     - 36,183, 6,299.1
     - 8.7% / 77.9%

The whole sign-off of this layout, recorded (commit 920d8e4):

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       4 of 4 items passed, 102 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 397 s
   PASS  power        4 of 4 items passed, 598 s
   PASS  ir           2 of 2 items passed, 671 s
   PASS  rtl          7 of 7 items passed, 875 s
         note: not a full proof: 892 of 26800 compare points rest on 20000 random cycles
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 299 s
   figures: synth_cells=32476 cell_area_um2=6299.1 power_mw=74.976 period_ns=0.8 setup_slack_ns=0.031817
   hold_slack_ns=0.007832 cell_area_headroom_um2=660.86 logic_power_headroom_mw=2.532 ir_drop_headroom_pct=0.41957
   SIGNOFF PASS cranberry_sic-1g25: 31 passed; not applicable: antenna, levels, record

The drop is 10.36 mV (1.48%) on VDD at lane 1's coefficient buffer and 6.52 mV (0.93%) on VSS, against
13.77 mV and 9.66 mV in the first layout. The project's scripts on the same layout:

.. code-block:: text

   25 passed, 0 failed   (scan shift: chains of 1209, 1209, 1209, 1210, 1209, 1209, 1210 and 59 flops)
   PASS clock skew slow: 73.0 ps ... (296.1 ps at g_lane[3].u_lane.u_stream_buffer.u_ram/clk to 369.1 ps at
        u_sym_egress.sat_running[10]$_SDFFE_PP0P_/CLK) ... limit 80 ps
   PASS clock skew fast: 43.1 ps
   PASS slvt share: 8.7% (3132 SLVT of 36183 cells, 4862 LVT, 28189 RVT), limit 35%
   PASS network setup slow: worst slack 32.0 ps over 661 endpoints (u_reduce_tree.pair_i[0] to sum_i[31])
   PASS network longest net: 148.8 um, _29253_ from _53133_/Y, of 1045 nets in the group
   PASS network hold fast: worst slack 11.7 ps over 661 endpoints
   PASS scan_en slack slow: setup 4215.5 ps ..., hold 51.1 ps ..., with 4.5 ns input budget
   OPEN floorplan/utilization: 43.85% ..., target 46.0% +- 1.0 (pending)
   13 passed, 1 open, 0 failed
   OPEN read_views-1g25/shift_slow/scan_out_clk/late_arrival: differs by +19.359 ps (pending)
   check_parent: PASS   (318 nets, 0 violations, 0 open, each supply one piece)
   Verdict: EQUIVALENT (exit 0)   (the final netlist against the RTL)
   tready_fanout: PASS   (84 cells in the cone, the eleven groups of the table)
   PASS slot M4: no metal in the released abstract's room of 158.868 um2
   PASS slot M5: no metal in the released abstract's room of 1122.736 um2
   hold cells 1013, at most 1500
   SS leakage of the standard cells 0.3389 mW, at most 0.77 mW
   power_report: PASS

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, 889 ps
     - Grade, 800 ps
     - Grade's bound
   * - Setup at SS / hold at FF (sign-off)
     - +36.0 / +9.2 ps
     - +31.8 / +7.8 ps
     - 0 / 0, with the flow's hold margin of 10 ps kept by its own timer (+10.1 ps)
   * - Network group, setup SS / hold FF, longest routed net
     - +30.9 / +11.4 ps, 175.2 um
     - +32.0 / +11.7 ps, 148.8 um
     - 0, no multicycle
   * - Skew along the strip, SS / FF (without the derates)
     - 79.95 / 48.7 ps
     - 73.0 / 43.1 ps
     - 80 ps
   * - Port registers from the mean arrival (sign-off)
     - 30.8 ps
     - 15.2 ps
     - 40 ps
   * - Logic power at TT on the workload
     - 16.12 mW at 1.125 GHz
     - 17.47 mW at 1.25 GHz
     - 20.0 mW
   * - Clock, registers, combinational (sign-off split)
     - 3.84, 6.22, 6.06 mW
     - 3.93, 6.96, 6.58 mW
     -
   * - Leakage of the standard cells at SS
     - 0.253 mW
     - 0.339 mW
     - 0.77 mW
   * - Cells LVT / SLVT / RVT
     - 5,939 / 1,444 / 29,260
     - 4,862 / 3,132 / 28,189
     - SLVT 35%
   * - Cell area, fill and taps aside
     - 6,325.2 um2
     - 6,299.1 um2
     - 6,960 um2
   * - Hold cells
     - 807
     - 1,013
     - 1,500
   * - Static drop VDD / VSS
     - 1.80% / 1.27%
     - 1.48% / 0.93%
     - 2% (1.90% as the grade's own goal)
   * - Utilization (layout check)
     - 43.8%
     - 43.85%
     - 46% +- 1, open
   * - ``symbol_cycles``
     - 17,472
     - 17,472
     - 17,472

The SLVT cells are 8.7% of the cells and 6.1% of the area; recovery after the tree and after routing
moved 77.9% of the cells to RVT with its 35 and 30 ps kept, against 80.5% at 889 ps. Leakage rose by a
third, almost all from the extra SLVT cells. The hold cells rose by 206, mostly on the SRAM inputs,
which the smaller lead leaves with less hold.

Drop with the SRAM estimates at 1.25 GHz
----------------------------------------

The drop analysis counts the SRAM models' own power at 1.25 GHz (6.86 mW for each coefficient buffer
and 3.52 mW for each stream buffer, from the power table) plus the specification's fixed 1 and 3 mW.
Scaled to 1.25 GHz those become 1.11 and 3.33 mW. Drop is linear in the currents, so raising only the
fixed parts by 11.1% raises the drop at any point by at most 11.1% times the largest share of fixed
power in one instance's current: 3 / (3 + 3.52) = 0.46 at a stream buffer (0.13 at a coefficient
buffer). The scaled drop is thus at most 1.051 times the run's: 1.56% on VDD and 0.98% on VSS, against
2%. The bound is loose at the worst point, the coefficient buffer, where the fixed share is 0.13 and
the scaled drop is about 1.50%.

What was not run or not checked
-------------------------------

- The drop with the scaled SRAM figures is a bound from the run's figures, not an analysis of its own.
- The shift model's late arrival on the ``clk`` scan outputs differs from the netlist's by 19.4 ps at SS
  (pessimistic); the cause was not found, and the item is open in ``tb/pending``.
- Useful skew and RTL changes were not needed and not tried. Placement, macro positions and the tree's
  structure are release 1.1's flow's; only the SRAM lead's aim changed.
- Release 1.2's abstract room is checked on M4 and M5, the pin layers; the other layers are closed in
  both abstracts.
