===============================
Cranberry-SIC release notes
===============================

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
