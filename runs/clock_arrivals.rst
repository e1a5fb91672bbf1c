Clock arrivals without the derates
==================================

Three of our scripts measure the core clock's arrival at its sinks: the skew check (``make skew``),
the clock report that each layout stage writes (``reports/<stage>_clock.rpt``), and the hand-off SDC
generator, whose notes give how close the reference register lies to the mean arrival. All three
took a pin's arrival midway between its early and late rising edge, to leave out the 5% OCV derates.
The view read-back had the same fault and lost it in commit 2ac83c4 (runs record *Hand-off views read
back alone*, The longest clk tree path, release 1.2). This run fixes the other three.

What was run
------------

The layout is release 1.2's, rebuilt in the working build from commit d8a13f1's files (final DEF
SHA-256 ``950e4399...e7e2e``, as in the release record). With the scripts of this change on top,
``make skew``, ``make views`` and ``make read-views`` were run at the 1.125 GHz grade, and the clock
report was written by a session of its own on the final database and its SPEF, as the final stage
calls it. None of this rebuilt a stage. The figures before are those of the same layout with the
scripts before the change. Our scratch session with the old clock report reproduced the final
stage's report byte for byte.

Cause
-----

The kit's clock pins carry capacitance ranges (3.5 to 5.7 fF on the large clock gates), so the late
arrivals also see larger loads and slower slews than the early ones. The midway therefore removes
the derates only in part, and it puts every sink at the centre of its own range. At the latest
register the two ends lie 21.1 ps apart at SS without the derates:

.. code-block:: text

   g_lane[1].u_lane.writeback_word[46]$_DFF_P_/CLK, SS
   with derates       326.5 early   383.0 late   midway 354.7
   without derates    343.6 early   364.7 late

The earliest sink, lane 2's stream buffer ``clk``, reads 284.8 ps early without its derate against a
midway of 290.3 ps, so the midway spread of 64.4 ps hid 15.5 ps at SS.

Fix
---

``flow/clock_derates.tcl`` holds what the three scripts share. It reads the early and late derates
from the timer's own copy of the loaded constraints (``write_sdc``), from the ``set_timing_derate``
lines without ``-data`` or ``-cell_check`` and not on named cells, and stops with an error if the
clock trees would need more than one factor on a side. A second procedure returns a pin's early and
late arrival, each divided by its own derate. On each script:

- The skew check takes the spread from the earliest early arrival to the latest late arrival over the
  registers and the SRAM clock pins. The limit stays 80 ps.
- The clock report takes the minimum and the lower end of each branch and macro range from the early
  arrivals, the maximum, the skew and the upper ends from the late ones. The mean is the average of
  each register's midpoint between its two arrivals without the derates. The macros now show a
  range like the branches, and the port registers' offset is that of the farther end.
- The hand-off SDC keeps the reference register that sign-off's helper picks (``at_mean_arrival``)
  and the helper's mean in its notes. Only the note's "within" figure changed. It is the farther of
  the register's early and late arrival without the derates from that mean, at the worse corner.

The same change makes the hand-off SDC read without the environment. The constraints now take the
core period from ``CLK_PERIOD``, so the generator writes the period as a number (889 ps at this
grade), turns ``set clk_period`` into a comment, and stops when a line that is not a comment still
reads ``::env`` or a variable that the file does not set itself.

Figures
-------

Release 1.2's layout, in ps. "Within" is the reference register's distance from the mean at that
corner, and the note gives the larger of the two.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - Skew check, registers and SRAM clock pins (limit 80)
     - 64.4
     - 80.0
     - 40.5
     - 48.7
   * - Registers' mean arrival
     - 339.9
     - 339.4
     - 199.6
     - 199.3
   * - Registers' earliest arrival
     - 311.5
     - 304.2
     - 177.5
     - 173.9
   * - Registers' latest arrival
     - 354.7
     - 364.7
     - 207.2
     - 212.7
   * - Port registers' worst offset from the mean (``sat_count[0]``)
     - -28.4
     - -35.2
     - -22.1
     - -25.4
   * - Hand-off note, ``clk`` reference register within
     - 0.2
     - 10.3
     - 0.0
     - 5.5
   * - Hand-off note, ``pclk`` reference register within
     - 0.2
     - 2.7
     - 0.2
     - 1.6

.. code-block:: text

   PASS clock skew slow: 80.0 ps over 8467 register and 12 macro clock pins (284.8 ps at
     g_lane[2].u_lane.u_stream_buffer.u_ram/clk to 364.7 ps at g_lane[1].u_lane.writeback_word[46]$_DFF_P_/CLK,
     macros 284.8 to 342.1 ps), extracted parasitics, limit 80 ps
   # clk mean arrival 339.9 ps at SS and 199.5 ps at FF, this register within 10.3 ps

The clock report's skew matches the check at both corners. Its extremes also match the read-back's
tree rows (284.8 and 364.7 ps for ``clk`` at SS). The reference register of ``clk`` spans 329.6 to
349.6 ps at SS without the derates, and the mean of 339.9 ps lies in the middle, so "within 10.3
ps" is half of its own range. Its midpoint is 0.3 ps from the mean.

The SS skew is 79.95 ps, 0.05 ps inside the limit. The layout did not change, only the measure, but
the margin that release 1.2's record gives (64.4 ps) is not there.

Views
-----

Of the seven text views, only the two SDCs changed, and only in comments: the period line, and the
"within" figures of both clocks in both modes. The LEF and the four Liberty models are byte for byte
those in ``views/``. ``make read-views`` passed on the new views, and ``make update-views`` copied
them.

Checks seen to fail
-------------------

See the runs record *Own checks seen to fail on bad inputs*. The skew check failed on a copy of the
functional constraints that delays the latest register's clock pin by 40 ps (118.9 ps at SS) and on
one with a second late derate on the nets. The SDC generator stopped, and left no SDC, on constraints
that read a margin from the environment and on constraints that use ``$::clk_period``.

Not checked
-----------

The layout stages were not rerun. Their reports in ``build/pnr/reports`` still hold the midway
figures until the next build, which the change of ``flow/clock_report.tcl`` brings about for both
grades. The 1.25 GHz grade's figures were not measured. Sign-off's own skew and mean are its own
definition and were not touched.
