Power and area baseline
=======================

We measured where the power and the cell area of release 1.0.1 go, so that the next release can be
compared figure for figure. The layout is the release's own (commit 2baf9b6, final DEF SHA-256
``bf4d1287388629734c4b28ddc2405eb87a489a56d45006378b8acf32696a313e``), with the power table and
workload activity of its whole sign-off run. ``make power-report`` runs both scripts on it, and
``POWER_PNR`` and ``POWER_SIGNOFF`` point them at another build and its sign-off folder.

How it is measured
------------------

``scripts/power_report.py`` joins the sign-off's per-instance power (TT, the workload run, func mode)
with the final netlist and DEF. It traces the clock network from ``clk`` and ``pclk`` through buffers
and clock gates to every register and SRAM clock pin. Every cell on that network is clock tree (the
SRAM clock buffers ``clock_macro_*`` and the gates included), and a register is gated when a clock
gate lies between it and the port. Hold cells are the repair's ``hold*`` cells and the delay cells of
``HOLD_DELAY_CELLS`` (1,754, as many as the global-route stage listed).

Most of the logic has no hierarchy left in its name (28,135 cells named ``_NNNNN_``), and neither
has what the layout added. Each such cell is given to the unit of the cells that it drives, taken in
reverse order from the registers and macros, or to the unit of its drivers where it feeds only ports.
Clock cells and scan stitching cells at the top level form units of their own.

The script fails when the class sums differ by more than 0.5% from ``power_mw`` and its
clock, sequential, combinational and macro split in ``report.json``, or when the cell area differs
by more than 0.1% from ``cell_area_um2``. On this layout every sum agrees to the last digit
reported.

Power
-----

.. list-table:: Power at TT on the workload
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share of logic
   * - Clock tree
     - 621
     - 5.600
     - 24.4%
   * - Registers behind a clock gate
     - 6,073
     - 6.668
     - 29.1%
   * - Free registers
     - 2,420
     - 3.554
     - 15.5%
   * - Combinational logic
     - 30,748
     - 6.885
     - 30.1%
   * - Hold cells
     - 1,754
     - 0.200
     - 0.9%
   * - Logic
     - 41,616
     - 22.905
     -
   * - SRAM models
     - 8
     - 53.466
     -
   * - Total
     - 41,624
     - 76.371
     -

The SRAM figure is 37.466 mW from the models' Liberty and 16.0 mW that the sign-off limits add
(3 mW for each ``fakeram_256x128``, 1 mW for each ``fakeregfile_64x64``).

.. code-block:: text

   logic power by unit (mW)
   g_lane[0..3].u_lane   3.724  3.436  3.518  3.487
   u_coef_ingress        0.623    u_sequencer          0.529    u_symbol_broadcast   0.091
   u_sample_ingress      0.609    u_reduce_tree        0.348    u_apb_bridge         0.083
   u_sym_egress          0.601    u_slicer             0.271    resets               0.003
   top clock tree        5.575    top scan             0.008

Clock gating
------------

Nine clock gates cover 6,073 of the 8,493 registers (71.5%). The enable probability is the static
probability of each gate's ``ENA`` in the workload, and the ``GCLK`` rate is its toggle density
against ``clk``'s 2.250 toggles per ns.

.. code-block:: text

   gate                               registers  enable   GCLK toggles/ns
   g_lane[k].u_lane.u_gate.u_icg (x4)      1130   0.7433   1.672
   u_slicer.g_bank[k].u_gate.u_icg (x4)     384   0.0009   0.002
   u_sequencer.u_config_gate.u_icg           17   0.0007   0.002

   free registers: u_coef_ingress 395, u_sym_egress 383, u_sample_ingress 348, u_sequencer 301,
   u_reduce_tree 194, each lane 131, u_slicer 119, u_apb_bridge 96 (59 on pclk), other 60

The free registers draw 3.55 mW, about 1.5 uW each on ``clk``, and the ingress, egress and
sequencer registers account for 2.1 mW of it.

Leakage
-------

``scripts/leakage.tcl`` reads the SS Liberty of LVT, SLVT and RVT, the SRAM models, the final
database, the slow SPEF and the func constraints, applies the workload's activity and writes the
leakage of every instance. The same session with the TT Liberty in place of SS gave 1.12766 mW,
equal to the sign-off table's 1.12766 mW (no instance off by more than 1.5e-11 W), so the activity
is applied as the sign-off applies it.

.. list-table:: Leakage with the workload's activity (mW)
   :header-rows: 1

   * - Part
     - Cells
     - TT (sign-off table)
     - SS, 0.63 V, 100 C
   * - LVT
     - 37,791
     - 0.048
     - 0.463
   * - SLVT
     - 3,825
     - 0.048
     - 0.306
   * - Standard cells
     - 41,616
     - 0.096
     - 0.769
   * - SRAM models
     - 8
     - 1.031
     - 1.031
   * - Total
     - 41,624
     - 1.128
     - 1.800

SLVT cells are 9.2% of the cells and half the standard-cell leakage at TT. At SS each lane leaks
about 0.10 mW, ``u_slicer`` 0.10 mW and the top-level clock tree 0.15 mW.

Cell area and Vt mix
--------------------

Areas are the LEF sizes. Fill, decap and taps (13,113 um2) are left out.

.. list-table:: Cell area by function
   :header-rows: 1

   * - Function
     - Cells
     - um2
     - Share
   * - Datapath logic
     - 28,648
     - 3,175.8
     - 46.9%
   * - Datapath registers, as plain flops
     - 8,493
     - 2,489.2
     - 36.7%
   * - Scan
     - 224
     - 676.4
     - 10.0%
   * - Clock tree
     - 621
     - 146.2
     - 2.2%
   * - Hold cells
     - 1,754
     - 131.6
     - 1.9%
   * - Repair buffers
     - 1,876
     - 158.1
     - 2.3%
   * - Total
     - 41,616
     - 6,777.4
     -

Scan is the scan flops' area over a plain flop of the same drive (620.8 um2) and the cells that
stitching adds, 208 ``scan_en`` buffers and 16 gates on ``scan_in`` and ``scan_out`` (55.7 um2).
``SDFHx4`` has no ``DFFHQNx4`` beside it, so ``DFFHQx4`` stands as its plain flop. Repair buffers are
the buffers and inverters that the DEF marks as placed by timing repair, outside the clock tree and
hold cells (1,798 ``rebuffer``, 49 ``port_buffer``, 20 ``load_slew`` and 9 inverters among the
``remap`` cells). The other 187 ``remap`` gates and 318 tie cells at the coefficient buffers' inputs
were placed by the layout too, but they do the RTL's logic, so they count as datapath logic.

The Vt mix is 37,791 LVT cells (6,342.8 um2, 93.6%) and 3,825 SLVT (434.6 um2, 6.4%), with no RVT.
SLVT is 9.2% of the cells.

What is an estimate
-------------------

The SRAM figures are estimates throughout. The models have a typical view only, which both
columns of the leakage table read, and 16 mW of their power is a fixed figure of the limits. The
activity comes from a simulation without cell delays, so glitch power is missing. The units of the
cells without hierarchy follow from the rule above, which puts logic between two units into the
unit that it feeds.

Both scripts were seen to fail on bad input. ``power_report.py`` exited 1 on a power table cut in
the middle of a line (``cannot read 'FILLER_307_3029\tDECAPx10_ASAP7_75t_L'``), on one cut at a line
end (``the power table and the DEF differ``), on a missing sign-off folder, and on a ``report.json``
whose clock power was raised by 1% (``FAIL clock_power_mw: 5.5995 here, 5.6555 in report.json``).
``leakage.tcl`` exited 1 with a missing SPEF, and with an activity file whose lane names no longer
matched the netlist (``only 151388 of the 179169 pins ... were found in the design``).
