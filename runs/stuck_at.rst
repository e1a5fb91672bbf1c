Stuck-at coverage
=================

The project has no pattern generator, so release 1.4.1 said only in words what scan leaves untested.
``make METAL=1 stuck-at`` now measures it with our own fault simulator (``scripts/stuck_at.py``) on a
grade's final netlist. The figures below come from the working builds of commit 6e7a44a, whose final
netlists are release 1.4.1's (byte for byte those of the clean clone in runs record *Release 1.4.1*).

How it counts
-------------

The test mode is the one the integration notes give (section Test): ``scan_mode`` at 1, ``presetn``
at 1, ``rst_n`` at 0 while the chains shift and 1 for capture. Each chain flop holds a random
shifted-in value, a flop on no chain holds what its D settles to with ``rst_n`` at 0 (all six do:
the two reset synchronizers and the two new flops at 0), SRAM outputs are unknown, and data inputs are
random. One capture pulse of both clocks follows, in which a chain flop takes its D only if every clock
gate above it is open. Values are simulated in three states, 64 patterns a machine word, and each
stuck-at-0 and stuck-at-1 fault on a logic cell's pins is carried through its fan-out until it dies or
reaches a chain flop's D or an output port, where good and faulty values must both be known and differ.
256 shift cycles are simulated as well, and a fault seen at ``scan_out`` or at a flop's SI counts as
found by the chain test. Clock buffers, clock gates, tie cells, unused spares and the SRAMs are left out
of the count.

Results
-------

.. list-table::
   :header-rows: 1

   * - Faults detected / modelled
     - 1.125 GHz
     - 1.25 GHz
   * - Combinational logic
     - 201,728 / 223,532 (90.25%)
     - 198,128 / 218,558 (90.65%)
   * - Chain flops (D, SI, SE, QN)
     - 61,014 / 68,192 (89.47%)
     - 61,014 / 68,192 (89.47%)
   * - Flops on no chain (D, QN)
     - 2 / 24
     - 2 / 24
   * - Whole block
     - 262,744 / 291,748 (90.06%)
     - 259,144 / 286,774 (90.37%)
   * - New logic (used spares)
     - 35 / 172 (20.35%), 27 cells
     - 35 / 192 (18.23%), 29 cells

Coverage levels off with the pattern count (1.125 GHz grade; whole block with the chain test, capture
alone, new logic)::

      patterns  whole block  capture only  new logic
          1024       82.38%        73.02%     12.79%
         16384       88.41%        79.20%     19.19%
         65536       89.82%        80.62%     20.35%
        262144       90.06%        80.87%     20.35%

Each grade takes about 95 s on one core. In the new logic, the gates that join the read and interrupt
terms into ``read_hold[0]``, ``read_hold[5]`` and ``core_irq`` are mostly detected, the OAI22 of the
read term has 3 of 10 pin faults and the interrupt NOR2 1 of 6, and each new flop only its QN
stuck-at-0. Every gate of the ``SAT_COUNT`` test, the event, the status bit's hold and set and the
enable's load mux has none, since it feeds only the two flops on no chain. The report lists each of
these faults with its status.

What the figure leaves out
--------------------------

It is a lower bound on what a pattern generator would reach, with some optimism as well:

- Optimistic: both clocks capture in one zero-delay pulse, so paths between ``clk`` and ``pclk`` count,
  and nothing is at speed. About 9% of the faults are credited to the chain test alone. Equivalent
  faults are not collapsed.
- Pessimistic: random patterns seldom open some clock gates (384 flops sit behind gates open in under
  1% of patterns). The SRAMs are unknown at their outputs and unobserved at their inputs, which leaves
  1,792 chain flops with an unknown D and about 7,200 of their faults undetected. Possible detections
  through unknowns are not credited. The used spares' tied pins are counted, although their stuck-at-0
  is redundant.

Checks seen to fail
-------------------

On scratch inputs the script stopped with an error on a chain file naming a flop that the netlist lacks,
on ``irq`` fed from an SRAM output (``output irq of the good machine is unknown in every pattern``), on
a Liberty set without the RVT inverters and on one with a cell's function deleted, and on a 30 s time
limit. A buffer added to drive a new output port had all four faults detected, and the same buffer
driving nothing had none. The good machine agreed with an open Verilog simulator (Icarus Verilog) running the kit's cell models
on every known bit of 16 capture patterns in both grades, and the event-driven fault result with a full
re-simulation for 190 faults in each mode. The team's simulator and Verilator were not used for that
cross-check.
