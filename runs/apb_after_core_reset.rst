APB accesses after a core reset
===============================

A run of an earlier testbench once ended with ``pslverr`` on a ``COMBINE`` write right after a core
reset, and it was never seen again. The apb_after_core_reset run now looks for it on the frozen RTL
(commit 4cce0b3).

What was run
------------

Each trial holds ``rst_n`` low for its minimum of 45 core cycles and opens an access at one ``pclk``
edge, from three before to eight after ``rst_n`` rises. The access is either a ``COMBINE`` write
followed at once by its read-back, or a lone ``COMBINE`` read with a value other than the reset value
written before the reset. A read four ``pclk`` cycles or more after the release gives the value that
the trial left. Twelve sweeps start the reset one core cycle later against ``pclk`` each time, so
the release takes every position in a ``pclk`` period. That gives 288 trials, with setup phases
opening from 30 ns before to 90 ns after ``rst_n`` rises.

Every outcome is checked against the interface specification (sections Resets and Where requests
meet). An access that opens four ``pclk`` cycles or more after ``rst_n`` rises must end OKAY and take
effect. One that ends before the release must end with ``pslverr``. In between either outcome is
allowed, but an access that ended with ``pslverr`` must have had no effect, and a read that ended
OKAY must return the reset value 16. The run lists every miss and fails at its end.

What was found
--------------

No access broke the rules, in the sign-off's bench or in the simulator, and 40 placements of
``pclk`` against ``clk`` (bench seeds 1 to 40) gave the same result.

.. code-block:: text

   after core reset: setup   0 to  10 ns from rst_n rising, writes  0 OKAY of 12, reads  0 OKAY of 12
   after core reset: setup  10 to  20 ns from rst_n rising, writes 10 OKAY of 12, reads 10 OKAY of 12
   after core reset: setup  20 to  30 ns from rst_n rising, writes 12 OKAY of 12, reads 12 OKAY of 12
   after core reset: setup  30 to  40 ns from rst_n rising, writes 12 OKAY of 12, reads 12 OKAY of 12
   after core reset: setup  40 to  50 ns from rst_n rising, writes 12 OKAY of 12, reads 12 OKAY of 12
   after core reset: 288 trials, 0 misses

.. list-table::
   :header-rows: 1

   * - Setup phase opens after ``rst_n`` rises
     - Outcome
   * - Before the release
     - ``pslverr``, no effect, in every trial
   * - 0 to 11.2 ns
     - ``pslverr``, no effect
   * - 12.2 ns and later
     - performed, OKAY
   * - 40 ns and later (the rule)
     - performed, OKAY, in every trial

The boundary is where the bridge expects it. The synchronized core reset rises two core edges after
``rst_n`` (about 1.6 ns), and the APB side sees it two ``pclk`` edges later. An access is refused when
the edge that ends its setup phase comes before that, which is the case for setup phases opening up
to about 11.6 ns after the release. That leaves about 28 ns of the four-cycle window unused. The
earlier ``pslverr`` is therefore most likely an access that the earlier bench opened inside the
window, the case of row 23 in the design review table, and not a fault of the bridge.

The check was seen to fail on a bad input. With the bridge's view of the core reset delayed by four
more ``pclk`` flops, in a copy outside the repository, the run listed 63 misses (for example
``COMBINE write not performed: ... setup at 48.919 ns, ended APB_SLVERR at 68.919 ns``) and failed.

What was not checked
--------------------

- A core reset longer than the minimum, and ``presetn`` together with ``rst_n``. The reset_sweep
  run covers both resets together with a register write cut at each cycle.
- An access already under way when the reset starts. The reset_sweep and core_reset runs cover it.
- Two core resets closer together than four ``pclk`` cycles, for which the specification gives no
  rule.
- The gate-level netlists. Sign-off's gatesim repeats every bench run on them, and it was not run
  for this record.

Random start state
------------------

Started from random register values (``+verilator+rand+reset+2``), the run failed at time 0 for five
of twelve seeds, on the RTL's own assertions in ``lane`` (line 349), which were not held off until the
first reset had acted. The assertions in the lanes, the sequencer and the symbol egress now start
with the first reset. They stand outside synthesis, and the synthesized netlist is byte for byte the
same. The twelve seeds then pass, and the bench runs apb_after_core_reset from the random start of
seed 7, one that failed before.
