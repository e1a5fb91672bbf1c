Hold repair at its cause
========================

The signed-off layout of commit 3566ded carried 5,880 hold buffers, 13% of its placed cells, and
still had only +9.2 ps of hold at FF. Before changing anything we sorted the hold paths as the repair
first sees them, at the clock tree stage after setup repair, at FF in both modes.
``flow/hold_report.tcl`` writes every endpoint under the repair's 10 ps margin with its clock paths,
and each inserted buffer with the worst hold path through it, and ``scripts/hold_classes.py`` sorts
them (``make hold-classes`` prints the tables of a build).

What the repair saw
-------------------

The columns split each path's hold requirement, averaged over the class: the skew between launch and
capture clock without derates, the OCV that the 5% derates add on the clock paths after pessimism
removal, the 8 ps uncertainty, the library's hold time, and the data path delay that has to cover
them (with the share that the early derate takes from it).

.. code-block:: text

   before (flow of commit 3566ded), clock tree stage, func mode, FF, endpoints under 10 ps
   class                   under failing   worst   skew    ocv   unc   hold   data data ocv
   scan shift               1345     199   -17.1   10.9    4.9   8.0    5.1   33.2      1.7
   register to register       41       8    -4.3   19.9    8.9   8.0    3.3   43.7      2.3
   SRAM input                577     570   -29.8    9.0    6.4   8.0   50.0   55.3      2.9
   input port                164     162   -21.2   -2.4   19.0   8.0    4.1   12.5      0.7
   scan shift by clock branch: same branch 154, two gates 1027, gated and free 164

   hold buffers: 5145
   class                  buffers
   scan shift                1922
   register to register        45
   SRAM input                2642
   input port                 536

The shift mode gave the same picture (1,170 scan shift endpoints, 800 at SRAM inputs). The
crossings and the reset synchronizers' inputs have no hold relation, so no endpoint fell there, and
the SRAM outputs (a clock-to-output of about 150 ps) never came near the margin.

Three causes stood out.

- SRAM inputs, 2,642 buffers. The SRAM models ask 50 ps of hold at every input, and the register
  that drives a write-data or address pin sits beside the macro with a single gate between. The
  SRAM clock pins were hung on the register tree at the registers' own arrival, so every path had
  to find about 20 ps of delay. The same inputs have 128 ps or more of setup slack at SS.
- Scan shift, 1,922 buffers. Chains were threaded by location alone, so three quarters of the
  shift paths under the margin went from a flop behind one clock gate to a flop behind another.
  Each such hop adds the skew between two branches (11 ps on average) to a path that is only a
  clock-to-output long.
- Input ports, 536 buffers. The budget counts from a register at the mean arrival, and pessimism
  removal has nothing in common to credit between that reference and the capturing register, so
  the whole tree's OCV (19 ps at FF) falls on a path of one wire.

Fixes
-----

All three went in together, each judged at the clock tree stage first.

- The scan stage threads the flops of one clock gate together within each chain's slice, in the
  same serpentine bands. Chains now cross branches 2 to 7 times each, and their lengths are
  unchanged (1,204 or 1,205 flops).
- Each SRAM clock pin keeps its own buffer beside the macro but is fed from the ungated tree at the
  depth whose arrival at SS lies nearest to 20 ps before the registers' mean, through a BUFx12f
  beside that net's driver that carries the long wire. A first try that put the one buffer beside
  the upper driver gave the pin 69 ps of wire at FF, and one that loaded the upper net with the
  long wire slowed the registers behind it by up to 38 ps.
- The kit's delay cells (HB1xp67 to HB4xp67), which the platform's list of barred cells includes,
  are freed for hold repair only, so a path that needs 20 ps gets one delay cell rather than a
  string of buffers.

The lead is chosen on placement estimates, which read the long feed wires slower than the routed
layout does. A lead of 30 ps gave 76.5 ps of skew over registers and SRAM pins after routing, within
3.5 ps of the 80 ps limit, and 40 ps gave more buffers, not fewer, at the clock tree stage (1,303
against 1,233). With 20 ps the routed skew is 65.7 ps. The stream buffers at the two ends of the
strip can't gain a lead at all, since the tree's upper levels are far from them, and their inputs
are mended by delay cells.

A probe with a 15 ps hold margin at the clock tree and global route stages, in place of 10, took
4,040 hold cells for 14.2 ps at FF. Five more ps of margin are not worth 2,300 cells, so the margin
stays at 10 ps.

After
-----

.. code-block:: text

   after, clock tree stage, func mode, FF, endpoints under 10 ps
   class                   under failing   worst   skew    ocv   unc   hold   data data ocv
   scan shift                117      13   -10.5   11.5   -0.0   8.0    5.2   31.3      1.6
   register to register       21       1    -3.8   15.7    8.0   8.0    4.1   42.1      2.2
   SRAM input                570     474   -44.2    2.8    6.3   8.0   50.0   55.6      2.9
   input port                164     163   -27.9    4.4   18.8   8.0    4.1   12.5      0.7
   scan shift by clock branch: same branch 115, two gates 2, gated and free 0

   hold buffers: 1295
   class                  buffers
   scan shift                 192
   register to register        41
   SRAM input                 784
   input port                 278

At global route the repair added 459 more, and the final netlist holds 1,754 hold cells (691
HB1xp67, 383 HB2xp67, 400 HB3xp67, 273 HB4xp67 and 7 BUFx2). Classed by the worst path through each
in the final database, 901 serve SRAM inputs, 340 input ports, 246 scan shift, 168 register to
register paths and 99 outputs. The SRAM inputs still need the most, because the end lanes' stream
buffers have no lead and the 50 ps of the model stays. The ports need theirs for the reason above,
about 20 ps a port.

The whole sign-off of the new layout (commit 0b58f78 with the recorded figures, SIGNOFF PASS, the
runs table's row hold_repair) against that of commit 3566ded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (3566ded)
     - After
   * - Hold cells at the clock tree stage, SRAM input / scan shift / ports / register
     - 5,145: 2,642 / 1,922 / 536 / 45
     - 1,295: 784 / 192 / 278 / 41
   * - Hold cells in the final netlist
     - 5,880
     - 1,754
   * - Hold at FF, func / shift (ps, sign-off)
     - +9.2 / +9.2
     - +9.2 / +9.2
   * - Setup at SS, func / shift (ps, sign-off)
     - +54.6 / +137.9
     - +38.3 / +109.8
   * - Placed cells, fill and taps aside
     - 46,220
     - 41,616
   * - Cell area (um2)
     - 7,171
     - 6,777
   * - Wire length (mm)
     - 290.2
     - 281.8
   * - Power in the workload run at TT, logic / SRAM models / total (mW)
     - 23.4 / 53.5 / 76.9
     - 22.9 / 53.5 / 76.4
   * - Register clock latency, SS / FF (ps, sign-off mean)
     - 304.5 / 186.5
     - 297.8 / 183.2
   * - Skew over registers, SS (ps, sign-off)
     - 22.1
     - 31.8
   * - Skew over registers and SRAM clock pins, SS / FF (ps, own script)
     - 29.3 / 21.3
     - 65.7 / 42.6
   * - Port registers from the mean, worst (ps, sign-off)
     - 9.6
     - 13.0

Hold at FF ends where the repair's 10 ps margin leaves it, less what routing takes, in both
layouts. The buffers saved are area (394 um2, 5.5%), wire and a little power: the SRAM models'
53.5 mW dominate the total, and the logic saved 0.5 mW. Setup at SS lost 16 ps on the reduction
tree's inputs (``g_lane[1].u_lane.partial_q[0]`` to ``u_reduce_tree.pair_q[30]``), whose placement
moved with the new scan order. It was not traced further, since 38 ps remain. The skew with SRAM
pins is the lead that we asked for, within the 80 ps of the specification.

What went unchecked
-------------------

The classification and the buffer counts are the layout tool's, on placement and global-route
estimates. The SRAM timing views are typical only, so the 50 ps hold, the lead and every figure on
SRAM paths are estimates. In the flow's shift scene the clock gates' test enable is held at 1, and
the timer then passes no edge through them, so the shift scene sees only the ungated registers.
The functional scene times the same scan-in checks with the same clocks, and sign-off times both
modes in full. No other hold margin than 10 and 15 ps was tried.
