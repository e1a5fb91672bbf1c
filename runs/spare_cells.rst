Spare cells
===========

Both grades of version 2 laid out again from the RTL by one flow, with clusters of spare cells placed by
the plan of the specification's section Spare cells and metal changes, in release 1.2's slot. Layout
stages ran at 8 threads, both grades side by side. The flow is that of release 1.3's 1.25 GHz grade
with these changes:

- The spare stage: ``scripts/spare_sites.py`` sites the clusters on the global placement and
  ``flow/spares.tcl`` places them fixed at the start of the placement stage, before detailed
  placement.
- The tree stage aims the SRAM clock lead by the derate-free early and late edges, as the skew is
  signed off, and keeps the spread within 68 ps.
- Both grades take the die and pins of release 1.2's abstract (``views/release_1_2/``), the core M7
  straps at 5.4 um and the SRAM lead of 25 ps. Only the period and the bounds differ.

Attempt 1: the first covering
-----------------------------

The first planner covered the room within 6 um of every placed cell with ``clk`` clusters and the room
within 10 um of the ``pclk`` registers with ``pclk`` clusters, at a radius of 26 um. It gave 32
clusters of 20 cells in the 1.125 GHz grade and 36 in the 1.25 GHz grade. Both grades routed without
a violation (setup +29.1 / +25.7 ps at SS, hold +10.3 / +10.4 ps at FF by the flow's own timer), but:

- The skew was 112.3 ps at SS in the 1.125 GHz grade. The timer counts the SRAMs' clock pins among
  its registers, so the new lead aim took them into the registers' edges while they still hung at the
  root. The registers' spread then read 122 ps, every candidate feed missed the 68 ps aim, the first
  was kept for all twelve pins, and the SRAMs led by 63 to 87 ps::

      registers at SS without derates: mean early edge 315.2 ps, earliest 228.8 ps, latest late edge 350.8 ps
      g_lane[3].u_lane.u_stream_buffer.u_ram/clk   depth 0, clock_root_out, lead 50.7 ps, spread 122.0 ps

- The spare check (``make spare-check``) failed on the 1.125 GHz grade with seven cells out of reach:
  the ``pclk`` chain's scan gates and port buffers in the south-west corner (49.71 um), two repeaters
  on the write data at x = 136 to 140 (39.04 um), all of the ``pclk`` domain by the check's rules,
  and the SRAM clock buffer that the tree puts beside lane 0's stream buffer in the top row (30.40 um).

Attempt 2: domains by the check's rules
---------------------------------------

The SRAM clock pins were left out of the registers' edges, and the planner took each domain's cells by
the check's own rules, with the free room nearest to each port's pin and the room in front of every
SRAM pin. Scan-enable pins were left out of the domain rule, since the ``scan_en`` tree serves both
domains' chains: counted as data pins, they made ``pclk`` cells of the scan-enable buffers along the
whole strip. The 1.125 GHz grade then passed the spare check (largest distance 29.16 um) with the skew
at 59.3 ps by the flow's report. The 1.25 GHz grade failed it on two ``pclk`` cells, the port buffer of
``scan_in[7]`` and the chain's first gate, 36.77 um from a cluster: the pin stands in the south-west
corner, at (0.04, 0.78) um, and its buffer goes to the first free site east of lane 0's stream
buffer, while the planner had taken the pin's own place as the target. A first sign-off of the
1.125 GHz layout stopped in the netlist reader of every logic check, because a tie net bore the name of
its tie cell::

    ERROR: Cannot add cell `\spare_clk_01_tie' because a signal with the same name was already created

Attempt 3: the release layouts
------------------------------

The planner now takes the free point nearest to each port's pin, the tie nets are named
``spare_*_tie_net``, and the review of the plan (design review rows 48 to 59) added a clock gate to
each cluster, which now holds 21 cells in 10.15 um of row (2.741 um2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow and ``make spare-check``)
     - 1.125 GHz
     - 1.25 GHz
   * - Clusters ``clk`` / ``pclk``
     - 30 / 6
     - 34 / 6
   * - Spare cells, area, share of the function's area
     - 756, 98.7 um2, 1.55%
     - 840, 109.6 um2, 1.74%
   * - Cells that serve the function, area
     - 6,352.5 um2
     - 6,293.7 um2
   * - Largest distance to a cluster: ``clk`` / ``pclk`` / either
     - 28.92 / 21.65 / 23.71 um
     - 24.14 / 21.68 / 22.95 um
   * - Nearest ungated leaf, farthest cluster
     - 35.4 um (3 clusters over 30 um)
     - 36.2 um (4 clusters over 30 um)
   * - SRAM leads at the tree stage, spread kept
     - 0.2 to 28.0 ps, at most 63.1 ps
     - 2.2 to 22.1 ps, at most 60.6 ps
   * - Setup at SS, hold at FF (flow)
     - +29.9 ps, +10.6 ps
     - +21.0 ps, +10.4 ps
   * - Skew along the strip, SS / FF (``make skew``)
     - 61.6 / 38.4 ps
     - 69.3 / 41.3 ps

Utilization of the final layouts, from the spare check: the rows less the macros hold 32.45% of
cells without the spares and 32.95% with them in the 1.125 GHz grade, 32.16% and 32.71% in the 1.25 GHz
grade; counted as the floorplan check counts it (cells and macros over the die within its margin),
45.83% and 46.18%, and 45.62% and 46.01%. The starting utilization that the layout check holds
against 46% +- 1 is taken at the floorplan, before the spares and the tree, and stays open (44.1% and
43.85%, ``tb/pending``).

The clusters cover the data flow as planned (``make spare-check``'s table gives each cluster's
region by the cells that it is nearest to). In the 1.125 GHz grade lane 0 has four ``clk`` clusters,
lane 1 five, the slicer, sequencer and ingresses in the middle eight, lane 2 six, lane 3 four to six
at the east end, and the bridge's ``pclk`` registers six ``pclk`` clusters from the west edge to
x = 145 um. The picture ``doc/images/spares.png`` shows them with their reach.

Sign-off
--------

Each grade's whole sign-off ran with ``--record`` on these layouts, one after the other, with the
views just built and copied into ``views/`` and ``views/1g25/``: **SIGNOFF PASS**, 31 passed in each
(antenna, levels and record not applicable, record writing 19 figures each). It ran 19 min 45 s for
the 1.125 GHz grade and 17 min 37 s for the 1.25 GHz grade. Sign-off needed no entry for the spare
cells: ``structure``, ``equiv``, ``rtl``, ``crossings``, ``constrained`` and ``gatesim`` passed with
them in the netlist, their flops and clock gates unclocked. Every one of the project's own scripts
passed on both, with the starting utilization open as listed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.125 GHz, release 1.2
     - 1.125 GHz, 1.4
     - 1.25 GHz, release 1.3
     - 1.25 GHz, 1.4
   * - Setup at SS, hold at FF
     - +36.0, +9.2 ps
     - +33.6, +7.0 ps
     - +31.8, +7.8 ps
     - +27.2, +7.9 ps
   * - Network group SS / FF, longest net
     - +30.9 / +11.4 ps, 175.2 um
     - +31.9 / +10.6 ps, 156.2 um
     - +32.0 / +11.7 ps, 148.8 um
     - +29.5 / +12.3 ps, 150.0 um
   * - Skew SS / FF
     - 79.95 / 48.7 ps
     - 61.6 / 38.4 ps
     - 73.0 / 43.1 ps
     - 69.3 / 41.3 ps
   * - Port registers from the mean
     - 30.8 ps
     - 12.7 ps
     - 15.2 ps
     - 12.4 ps
   * - Logic power at TT on the workload
     - 16.1 mW
     - 16.0 mW
     - 17.5 mW
     - 17.2 mW
   * - SS leakage of the function's cells
     - 0.253 mW
     - 0.235 mW
     - 0.339 mW
     - 0.314 mW
   * - Cell area of the function, hold cells
     - 6,325 um2, 807
     - 6,352.5 um2, 913
     - 6,299.1 um2, 1,013
     - 6,293.8 um2, 1,044
   * - SLVT share
     - 3.9%
     - 3.1%
     - 8.7%
     - 7.1%
   * - Drop VDD / VSS
     - 1.80 / 1.27%
     - 1.36 / 0.85%
     - 1.48 / 0.93%
     - 1.48 / 0.93%

The spares leak 2.0 uW (1.125 GHz) and 2.3 uW (1.25 GHz) at SS, 0.87% and 0.73% of the function's
leakage, 60% of it in the two LVT cells of each cluster. With their inputs tied they draw no dynamic
power (0.2 and 0.3 uW at TT on the workload, all leakage), and the spare flops and clock gates load no
clock net. The drop rose by nothing that the spares explain: the 1.125 GHz grade's drop fell from
1.80% to 1.36% with the core M7 straps at 5.4 um, which it now shares with the 1.25 GHz grade.

Global routing of the 1.125 GHz grade used 8.7% of M2, 17.3% of M3 and 23.2% of M4 with no overflow,
and its tightest gcell (at 112.9, 8.0 um) held 101% of what detailed routing fills; the 1.25 GHz
grade's used 8.5% and 17.0% of M2 and M3, its tightest gcell 105%. The congestion pictures show
the clusters' surroundings at the logic's usual density.

Room for a fix
--------------

``make fix-room`` gives the setup slack of the registers that each class of fix touches, on the final
layouts with extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers, worst setup slack at SS
     - 1.125 GHz
     - 1.25 GHz
   * - Lane 0 / lane 3 write-back word
     - +32.0 / +29.9 ps
     - +30.2 / +32.1 ps
   * - Lane 3 regeneration word
     - +609.9 ps
     - +514.0 ps
   * - Register read (``read_hold``)
     - +30.4 ps
     - +30.1 ps
   * - ``prdata`` (``pclk``)
     - +683.2 ps
     - +601.0 ps
   * - ``irq_status``, ``core_irq``
     - +148.6, +446.0 ps
     - +158.0, +281.2 ps
   * - ``COMBINE.shift``
     - +287.0 ps
     - +278.1 ps
   * - Segment counter, saturation running count
     - +656.5, +201.6 ps
     - +599.1, +181.4 ps

The write-back words and the register read are near the repair's margin in both grades, so a fix
there must also move or size cells of its path. The script fails when a group matches no register or
has no timed path; with ``core_irq`` misspelt it printed
``FAIL fix room slow: not timed: interrupt to pclk (core_irq) (no register)``.

Not run
-------

No metal-only change was made: the joining of a spare flop to a leaf, its skew and hold, and the
routing room over a cluster are estimates of the specification, not results of an ECO trial.
