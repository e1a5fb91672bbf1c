Eight-PRB derivative
====================

Version 3 with coefficient buffers of 128 words (``ID`` 0x5349_0413), laid out from its RTL at 889 ps in
release 1.2's slot by ``make GRADE=8prb`` in ``build/8prb`` (specification, section Eight-PRB
derivative). Synthesis of the derivative gave 32,675 cells and 8,697 registers, 167 more than the
four-slot build, as the specification counts. The four-slot build's netlist is byte for byte the one
before the change, and ``make eq-version-3`` proves it equal to version 3's RTL of commit c769091. The
flow, its settings and the 1.125 GHz grade's arrangement are shared; what the derivative sets on top
stands in ``flow/grade_8prb.mk``. Layout stages ran at 8 threads.

After every change to the shared scripts the 4:1 grades' and the 2:1 derivative's DEFs from the floorplan
through placement were built again and compared with those of commit c85655e's scripts (33 files), and the
2:1 derivative was laid out again to its views: all were byte for byte the same, and its final DEF and GDS
kept release 1.5's checksums (891f4440..., f1fef229...).

Attempt 1: the grade's floorplan with the taller files
------------------------------------------------------

Commit 34cfc05. The files took the 64-word files' places, y 1.104 um. Placement gave +5.4 ps of setup
at SS with ideal clocks (lane multipliers), the network group +56.9 ps, and global route ended with no
overflow, its tightest spot at 105% on lane 3's pin edge, with +19.7 ps after the tree. Detailed routing
did not close:

::

    [WARNING DRT-9910] 621 violations are left after 5 rounds; this layout does not close.
    Short net:net2036 net:net2040 51.4560 18.0370 51.4800 18.1210 M5
    Short net:_08702_ net:VDD 51.5060 2.3040 51.5290 2.3280 M4

All 621 lay at the pin edges of lanes 0 and 2's files (x 50 to 60 and 220 to 230 um). The 128-word file
puts its M4 supply strips 0.048 um from its pin edge (0.096 um in the 64-word file) and its pins 0.144 um
apart. In lanes 0 and 2 an M5 track ran over the pin column (2 and 5 nm off centre), in lanes 1 and 3 half
a track beside it, and the router entered the pins of lanes 0 and 2 from M5, where neighbouring pins'
vias shorted.

Attempt 2: files moved by under half a track
--------------------------------------------

Commit e6d424d moved each file by +0.022, +0.005, +0.019 and +0.002 um, so that its pin column lay between
two M5 tracks. Detailed routing then ended with no violation, and the final layout kept +30.0 ps of setup
at SS and +10.3 ps of hold at FF. A sign-off run of every check but the function group passed all 23 (drop
1.06%, 69.2 mW). But the slot check failed:

::

    FAIL slot M5: 31 shapes, 0.4534 um2, in the released abstract's room, first at (52.372, 1.104) to (52.588, 1.152)

The grid's M5 straps over each file follow the file, and they had moved with it into the room that release
1.2's abstract leaves the SoC's router.

Attempt 3: M5 closed over the pin columns
-----------------------------------------

The files went back to the grade's x, and the grid stage closed M5 over each file's pin column with a
routing obstruction, which the final stage removes (``PIN_COLUMN_LAYER``). Routing ended with no
violation, but the slot check still failed, first with the files at y 1.104 um and then one M4 track
higher, at 1.152 um:

::

    FAIL slot M5: 31 shapes, 0.4319 um2, in the released abstract's room, first at (52.350, 1.104) to (52.566, 1.152)
    FAIL slot M5: 2 shapes, 0.1220 um2, in the released abstract's room, first at (120.107, 1.536) to (120.323, 1.717)

A macro grid's straps begin at the file's lowest supply strip of each net. The 128-word file's lowest VSS
strip lies at its bottom edge and its lowest VDD strip 0.384 um above it, 0.048 and 0.432 um lower than
the 64-word file's, while release 1.2's straps began at 1.152 um (VSS) and 1.920 um (VDD) and the room
reaches up to them in places.

The release layout
------------------

The files stand at y 1.536 um (``COEF_BUFFER_MIN_Y``), where the VDD straps begin at 1.920 um as release
1.2's did and the VSS straps at 1.536 um, above release 1.2's, with M5 closed over the pin columns as in
attempt 3. A last change (commit cc6f729) made the constraints derate the grade's own coefficient buffer
by name, since CI's flow gate had failed on the 64-word file's derate, which matched nothing in the
derivative. The netlist, placement and final figures stayed those of the run before it:

::

    PASS slot M4: no metal in the released abstract's room of 158.868 um2
    PASS slot M5: no metal in the released abstract's room of 1122.736 um2
    setup slow       worst slack    24.6 ps, tns       0.0 ps
    hold  fast       worst slack    10.6 ps, tns       0.0 ps
    network slow slack 30.7 ps, longest net _29472_ from _53365_/Y (204.3 um, routed)

Placement gave -4.8 ps of setup with ideal clocks (lane 0's ``weight_sample`` into ``qi_low``), which the
tree stage's repair cleared, the network group +46.1 ps, and global route had no overflow. The layout check
passed 13 items with the starting utilization (44.74%) open, as in the 4:1 grades, and the spare check
passed (36 clusters, 756 cells).

The named paths, by ``make GRADE=8prb coef-paths`` on the release layout with its SPEF (36 items passed;
the worst of each kind):

::

    PASS lane 2 read address setup slow: worst slack 543.8 ps over 7 pins, g_lane[2].u_lane.cbuf_addr[0]$_DFF_P_/QN to g_lane[2].u_lane.u_coef_buffer.u_regfile/raddr_in[0]
    PASS lane 2 read enable setup slow: worst slack 538.1 ps over 1 pins, g_lane[2].u_lane.cbuf_read$_SDFF_PP0_/QN to g_lane[2].u_lane.u_coef_buffer.u_regfile/ren_in
    PASS lane 0 read address hold fast: worst slack 22.9 ps over 7 pins, g_lane[0].u_lane.cbuf_addr[3]$_DFF_P_/QN to g_lane[0].u_lane.u_coef_buffer.u_regfile/raddr_in[3]
    PASS s_coef_tready register setup slow: worst slack 157.4 ps over 1 pins, u_sequencer.prb_free$_SDFF_PP0_/QN to u_coef_ingress.s_coef_tready$_SDFF_PP0_/D
    PASS s_coef_tready pin setup slow: worst slack 245.6 ps over 1 pins, u_coef_ingress.s_coef_tready$_SDFF_PP0_/QN to s_coef_tready
    PASS s_coef_tready pin hold fast: worst slack 55.2 ps over 1 pins, u_coef_ingress.s_coef_tready$_SDFF_PP0_/QN to s_coef_tready

The read address and enable keep over 538 ps at SS with the file's 10% derate, and the path from
``s_coef_tready``'s register to its pin meets the north edge's 355 ps budget with 245.6 ps to spare.

Threshold recovery and the whole sign-off
-----------------------------------------

The first whole sign-off of the release layout (``--record``, 58 min at ``-j 8``) gave SIGNOFF PASS with 31
passed, setup +31.3 ps (func) and +52.2 ps (shift) at SS, hold +10.2 ps at FF and 15.83 mW of logic
power. But the power report failed on leakage:

::

    FAIL SS leakage 0.2611 mW, over the bound of 0.26 mW

The 167 registers that the derivative adds (all ``SDFHx1_ASAP7_75t_R``, found by name in the final
netlist) leak 0.66 uW at SS, so even the bound raised by them, 0.2607 mW, was missed. The recovery stage had
kept its margin of 30 ps, while the flow's worst setup slack was 24.6 ps, so no cell on a path of 20 to
35 ps went up from SLVT, and 2,008 SLVT cells (5.4%) stayed. The derivative now keeps 20 ps
(``ROUTE_THRESHOLD_MARGIN`` in ``flow/grade_8prb.mk``), under the sign-off slack that the first run showed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Margin 30 ps (first sign-off)
     - Margin 20 ps (release)
   * - Setup at SS func / shift, hold at FF (sign-off)
     - +31.3 / +52.2 ps, +10.2 ps
     - +20.6 / +42.0 ps, +10.2 ps
   * - SLVT cells, SS leakage of the function's cells
     - 2,008 (5.4%), 0.2611 mW
     - 1,890 (5.1%), 0.2525 mW
   * - Logic power at TT
     - 15.83 mW
     - 15.81 mW

The release layout's whole sign-off with ``--record`` (57 min at ``-j 8``):

::

    SIGNOFF PASS cranberry_sic_8prb: 31 passed; not applicable: antenna, levels, record
    setup/func/SS   0.020625 ns (at least 0), m_sym_tready to u_sym_egress.u_running_gate.u_icg/ENA
    setup/shift/SS  0.042012 ns (at least 0), u_apb_bridge.reg_addr[9]$_SDFFE_PP0P_/QN to u_apb_bridge.read_hold[1]$_DFF_P_/D
    hold/func/FF    0.010165 ns (at least 0), u_sample_ingress.pin_data[49]$_DFF_P_/QN to u_sample_ingress.pin_data[81]$_DFF_P_/SI
    drop/VDD        1.0564 % (at most 2), 7.39 mV at g_lane[1].u_lane.u_coef_buffer.u_regfile (116.375, 18.48)
    drop/VSS        0.65671 % (at most 2), 4.6 mV at clock_macro_4 (229.338, 32.94)

Every own script passed on it: scan shift (chains 0, 1, 3, 5 and 7 invert), skew, SLVT, network,
``scan_en``, layout check (13 passed, the utilization open), the four-state reset check, the views read
back, the trial parent (318 nets, 0 violations, 0 open), ``eq-final`` (EQUIVALENT), ``tready-fanout``,
the saturation count's wrap, the slot check, the spare check, ``coef-paths`` and the power report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Eight-PRB derivative
     - 1.125 GHz grade (release 1.4.1)
   * - Setup at SS func / shift, hold at FF (sign-off)
     - +20.6 / +42.0 ps, +10.2 ps
     - +31.4 / +44.6 ps, +7.3 ps
   * - Network group SS, hold FF, longest routed net
     - +20.2 ps, +10.7 ps, 204.3 um
     - +31.9 ps, +10.6 ps, 156.2 um
   * - Skew at SS / FF (own script)
     - 67.4 / 39.5 ps
     - 61.6 / 38.4 ps
   * - Logic power at TT, SS leakage of the function's cells
     - 15.81 mW, 0.2525 mW
     - 16.0 mW, 0.235 mW
   * - Cell area of the function, hold cells, SLVT
     - 6,319.9 um2, 870, 5.1%
     - 6,355.7 um2 (with the 27 used spares), 913, 3.1%
   * - Drop VDD / VSS
     - 1.06% / 0.66%
     - 1.36% / 0.85%
   * - Spares: clusters, cells, share, largest distance
     - 36, 756, 1.56%, 25.0 um
     - 36, 756, 1.55%, 28.9 um
   * - Signed-off wire length, die area
     - 275,542 um, 29,300 um2
     - 281,202 um, 29,300 um2

The grade's own bounds (logic power 16.6 mW, SS leakage 0.26 mW, cell area 6,440 um2, hold cells 1,200)
are met without raising them: logic power 15.81 mW, SS leakage 0.2525 mW, cell area 6,319.9 um2 and 870 hold cells. The specification counts 167 added registers, which take 60.9 um2 and leak 0.66 uW at SS in the final layout; no bound needed them.

Not run
-------

``make signoff`` from a clean clone of the release commit, which would close release 1.6, was not run in
this record. No stuck-at fault simulation was run on the derivative.
