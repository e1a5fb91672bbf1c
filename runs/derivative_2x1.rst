2:1 derivative
==============

Version 3 of the block (``ID`` 0x5349_0403) laid out from its RTL at 889 ps in a 2:1 outline for a slot
of its own, by ``make GRADE=2x1`` in ``build/2x1`` (specification, section 2:1 derivative). Synthesis is
the 1.125 GHz grade's, byte for byte (32,385 cells). The flow and its settings are the 4:1 grades'; what
the derivative sets on top stands in ``flow/grade_2x1.mk``. Layout stages ran at 8 threads.

The arrangement
---------------

The floorplan sized the core from the netlist at 2:1 and 46%: 432 rows of 4,320 sites, 233.28 x
116.64 um, die 235.44 x 118.80 um (27,970 um2), 45.77% by the layout check. The stream buffers stand on
the south edge in the 4:1 order of lanes and orientations, which leaves a band of 30.6 um of rows along
the north edge for the ingresses under their pins, the west pins and the clock trunk (specification,
section Arrangement, with the distances that chose it).

The 4:1 grades' DEFs from the floorplan through placement were made again with the generalized scripts
and compared with those of commit 8971346's scripts: all six stages of both grades are byte for byte the
same.

Attempt 1: the first layout
---------------------------

Commit 5c18b9e's flow with the spare sites covering the room of the placed cells, as in the 4:1 grades.
At placement (ideal clocks, SS with OCV and 27 ps of uncertainty) the worst setup slack was -14.8 ps
(``lane_symbol[10]`` of lane 0 into ``product_*``, a QN loaded with 16.5 fF and a 77 um scan hop, which
the tree stage's repair cleared), the network group had +54.8 ps against +46.3 ps in the 1.125 GHz
grade's placement, and the longest network net was 117.9 um against 177.1 um. Global route ended with no
overflow, its tightest spot at 97% over lane 2's stream buffer. The layout routed with no violation:

::

    setup slow       worst slack    21.6 ps, tns       0.0 ps
    hold  fast       worst slack    10.2 ps, tns       0.0 ps
    network slow slack 30.6 ps, longest net _29617_ from _53387_/Y (135.6 um, routed)

The spare check of the final layout failed:

::

    FAIL reach/clk: 35176 cells, largest 40.88 um (load_slew1872 to spare_clk_23), 1 over 30.0 um
    FAIL reach/unbound: 262 cells, largest 36.91 um (rebuffer1921 to spare_pclk_02), 1 over 30.0 um

``load_slew1872`` is a buffer that the placement stage's repair put at (212.9, 107.7) um on the wire from
chain 6's last flop in lane 3 to its scan-out gate by the west pins. The north band above lanes 2 and 3
held no cell when the sites were chosen, so no cluster covered it. The 27 clusters (24 ``clk``, 3
``pclk``) covered only the cells' room.

Attempt 2: clusters over the whole core
---------------------------------------

``SPARE_COVER_CORE = clk`` makes the ``clk`` clusters cover every free point of the core. The planner
placed 38 clusters (35 ``clk``, 3 ``pclk``, 798 cells, 1.67% of the function's area), and the spare
check passed at placement and on the final layout (largest distance 24.41 um). Everything else was as in
attempt 1:

::

    setup slow       worst slack    23.3 ps, tns       0.0 ps
    hold  fast       worst slack    10.5 ps, tns       0.0 ps
    network slow slack 31.9 ps, longest net _29617_ from _53387_/Y (132.8 um, routed)
    skew          64.0 ps over registers and macro clock pins

The review of the plan and this placement (design review, rows 65 to 69) found lane 3's regeneration
multiply placed west of lane 2's stream buffer, with all 128 ``cancel`` to ``writeback_word`` paths
crossing that buffer at 111.0 ps of slack after the tree, and the combine multipliers of lanes 1 and 2 in
the middle, over their own coefficient buffers.

Attempts 3 and 4: lane regions
------------------------------

Commit ec01b88 held each lane's logic in a column beside its stream buffer during global placement: the
cells named for the lane, and every group of unnamed cells that touches that lane's registers and no other
named cell (about 3,900 cells a lane). Attempt 3 made the column as high as the stream buffer, attempt 4
the whole core height. A first try with the named cells alone showed that the placer keeps every cell that
is not a member out of a region: the unnamed cells in lane 3's column fell from 2,651 to 215.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Attempt 2 (free)
     - Attempt 3 (regions)
     - Attempt 4 (full height)
   * - Setup at placement, network group, longest network net
     - -14.4 ps, +54.8 ps, 117.9 um
     - -18.1 ps, +8.1 ps, 58.9 um
     - -15.2 ps, +63.5 ps, 105.3 um
   * - Half-perimeter of the nets of flops with a scan input, at placement
     - 69,271 um
     - 143,345 um
     - 133,765 um
   * - Global route wire, overflowing edges
     - 340,082 um, 0
     - 468,341 um, 114 (tightest 110% at lane 1's coefficient buffer)
     - 457,731 um, 50
   * - Final setup, hold, network, skew at SS (flow)
     - +23.3, +10.5, +31.9 ps, 64.0 ps
     - +30.0, +10.4, +30.5 ps, 72.4 ps
     - not routed

The lanes stayed in their columns (the layout check's ``lanes/columns`` item passed on attempt 3 and
failed on attempt 2 with 1,502 lane registers outside), and attempt 3 routed with no violation and 6.7 ps
more setup slack. But the lanes' flop outputs doubled in length, since the logic that they share with the
sequencer and the middle stood outside the columns, and global route overflowed, which is where detailed
routing must not start. Attempt 3's whole sign-off (with ``--record``, later replaced by the release's)
gave SIGNOFF PASS with +33.9 ps of setup and +9.7 ps of hold, but 16.31 mW of logic power against the
release's 15.79 mW and the bound of 16.6 mW. Commit d494241 took the regions out again, and the release
keeps attempt 2's free placement.

The release layout
------------------

Attempt 2's flow (commit d494241) built again in ``build/2x1``: its placement and final DEF are byte for
byte attempt 2's. Global route ended with no overflow (340,082 um, tightest 97% over lane 2's stream
buffer). The whole sign-off with ``--record`` took 43 min at ``-j 8``:

::

    SIGNOFF PASS cranberry_sic_2x1: 30 passed; not applicable: frozen, antenna, levels, record
    setup/func/SS   0.030939 ns, g_lane[0].u_lane.combine_sample[25]$_DFF_P_/QN to g_lane[0].u_lane.qq_high[18]
    setup/shift/SS  0.035847 ns, u_apb_bridge.reg_addr[5]$_SDFFE_PP0P_/QN to u_apb_bridge.read_hold[3]$_DFF_P_/D
    hold/func/FF    0.006874 ns, s_coef_tdata[61] to u_coef_ingress.pin_data[61]$_DFF_P_/D
    drop/VDD        1.2289 % (at most 2), 8.6 mV at g_lane[3].u_lane.u_coef_buffer.u_regfile (196.132, 15.024)
    drop/VSS        0.95129 % (at most 2), 6.66 mV at g_lane[0].u_lane.u_coef_buffer.u_regfile (39.308, 15.024)

Every own script passed on it: scan shift (25 passed; chains 0, 2, 4 and 7 invert), skew, SLVT, network,
``scan_en``, layout check (14 passed, 45.77% and 2.000), the four-state reset check, the views read back,
the trial parent (318 nets, 0 violations, 0 open, each supply one piece), ``eq-final`` (EQUIVALENT),
``tready-fanout``, the saturation count's wrap, the spare check (13 passed) and the power report.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 2:1 derivative
     - 1.125 GHz grade (release 1.4.1)
   * - Setup at SS func / shift, hold at FF (sign-off)
     - +30.9 / +35.8 ps, +6.9 ps
     - +31.4 / +44.6 ps, +7.3 ps
   * - Network group SS, hold FF, longest routed net
     - +31.9 ps, +10.8 ps, 132.8 um
     - +31.9 ps, +10.6 ps, 156.2 um
   * - Skew at SS / FF (own script)
     - 64.0 / 41.7 ps
     - 61.6 / 38.4 ps
   * - Logic power at TT, SS leakage of the function's cells
     - 15.79 mW, 0.251 mW
     - 16.0 mW, 0.235 mW
   * - Cell area of the function, hold cells, SLVT
     - 6,237.5 um2, 881, 5.1%
     - 6,355.7 um2 (with the 27 used spares), 913, 3.1%
   * - Drop VDD / VSS
     - 1.23% / 0.95%
     - 1.36% / 0.85%
   * - Spares: clusters, cells, share, largest distance
     - 38, 798, 1.67%, 24.4 um
     - 36, 756, 1.55%, 28.9 um
   * - Signed-off wire length, die area
     - 259,575 um, 27,970 um2
     - 281,202 um, 29,300 um2
   * - Stuck-at faults detected by random capture patterns (``make stuck-at``)
     - 91.22% of 285,602
     - 90.06% of 291,748


Not run
-------

No arrangement other than A was laid out; B and C stand as the specification's estimates.
