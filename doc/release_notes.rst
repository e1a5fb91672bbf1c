===============================
Cranberry-SIC release notes
===============================

Release 1.0.1
=============

Release 1.0.1 is commit 2baf9b6, and changes the hand-off views only. The
layout is that of release 1.0, and the final DEF is the same file. ``make
signoff`` from a clean clone of the release commit gave SIGNOFF PASS, with the
committed views equal to the ones it built. The views changed so that SoC
integration can use them as they stand:

- Liberty models of the scan shift mode at SS and FF sit beside the functional
  ones. They carry ``scan_in`` setup and hold, ``scan_out`` clock-to-output and
  ``scan_en`` setup and hold against both clocks, so the SoC can time its scan
  stitching and the ``scan_en`` network from the models. The four models are
  named by mode and corner, such as ``cranberry_sic_shift_slow.lib``.
- The abstract LEF closes M8 over the whole block, since the block's M8 straps
  carry its current, and shows only the supply pins on M9, where the SoC's
  straps land and between which its M9 wires may pass. The integration notes
  now say the same. The edge band is cut back around each signal pin, because
  a router found no access to ``clk`` through it before.
- A trial parent, built from the abstract alone, is routed by ``make
  parent-route`` with no violation and no open net, and with each supply in one
  piece through the block's pins. ``make signoff`` runs it.
- The LEF, the four Liberty models and the two SDC files are kept in
  ``views/``, and sign-off checks that they equal the views it has just built.

Known limitations, beyond those of release 1.0 that still stand (SRAM
estimates, 9.2 ps of hold margin at FF, three surviving mutants, 45.5%
utilization):

- The shift model's ``scan_en`` hold is up to 2.4 ps more optimistic than the
  netlist. The scan groups were not compared with sign-off.
- The trial parent routes on M2 to M7. SoC wires on M9 over the block were
  tried only outside ``make``.
- There are no TT views, and the GDS view was not read back.

Release 1.0
===========

Release 1.0 is the signed-off Cranberry-SIC block at four lanes, on ASAP7 at
889 ps. ``make signoff`` rebuilds it from the release commit to GDS and gives
SIGNOFF PASS, and ``make views`` writes what SoC integration takes: GDS, the
abstract LEF, the Verilog netlist with scan chains, SPEF at SS and FF, Liberty
models at SS and FF, and the SDC of the functional and scan-shift modes.

The release contains the RTL and its macro models, the reference model and its
cases, the testbench, the constraints, the layout scripts from synthesis to GDS,
the sign-off configuration with its locked limits, and the specification,
interface, integration notes and design review. The integration notes give the
outline, supply pins, clock latency, port budgets, resets, scan sequencing and
power.

Known limitations:

- The SRAMs are models with typical-only timing and no layout. Timing on SRAM
  paths, SRAM power and static drop are estimates, and the GDS holds the SRAMs
  as references for the SoC to merge.
- The Liberty models cover the functional mode only, with no arcs at
  ``scan_out``. Scan timing at the SoC needs the netlist.
- No router has been run against the abstract LEF.
- Hold at FF has 9.2 ps of margin.
- Three mutants of power-saving enables and redundant resets survive the
  testbench, since none shows at the ports.
- The starting utilization is 45.5% against the 46% of the requirements, set by
  the upright stream buffers' height.
