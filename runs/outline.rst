Outline sized for 56% utilization
=================================

The specification asks for 56% utilization (standard cells plus macros
over the core) in a rectangle near 1.5:1. The first pass routed 720,712
um2 of cells and 534,965 um2 of SRAM in a 2,352,419 um2 core (53.4%).
At 56% that area needs a core of 2,242,000 um2, which is 1,834 x 1,223
um at 1.5:1.

We set the core to 3,821 sites by 323 rows (1,834.08 x 1,220.94 um, ratio
1.502) inside a 1,894 x 1,280 um die, keeping the core origin on the
track grid. The SRAMs keep their edges: survivor banks and the output
buffer stay on the east edge of the core, the top deinterleaver row on
the north edge, and the deinterleaver channel keeps its 198.7 um. The
Viterbi channel shrinks from 550 to 524 um and the output band keeps
about 237 um. The register pin window becomes x 854 to 1,148 (between
deinterleaver bank 3 and the output buffer), and the south clock and
reset pins move west of survivor bank 1.

The first try placed clk_out, clk_reg and rst_out_n at 1,050 to 1,080 um
along the south edge, beyond the new free stretch (0 to 1,049 um), and
the floorplan check failed on them:

::

   MISS: port clk_out lies 1080.0 um along the bottom edge, outside 0 to 1049 um
   MISS: port clk_reg lies 1050.2 um along the bottom edge, outside 0 to 1049 um
   MISS: port rst_out_n lies 1069.9 um along the bottom edge, outside 0 to 1049 um

They moved to 964 to 1,032 um, with clk_core at 980 um. The second try
(ACS_UNITS = 8) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - placement (ideal clocks)
     - +1.042
     - 0
     - n/a
     - 55.1%
   * - clock trees
     - +1.755
     - 0
     - +0.100
     -
   * - final, extracted
     - +1.756
     - 0
     - +0.061
     - 56.19%

The worst setup path after routing runs through the timing recovery's
multiplier (``u_demod.u_timing.operand_q`` to ``product_q``, 6.1 ns of
logic). The project's clock report on the routed layout, SRAM clock pins
included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min (ns)
     - Insertion max (ns)
     - Skew (ns)
   * - clk_core
     - 5,080 (7 SRAM)
     - 1.211
     - 1.633
     - 0.422
   * - clk_sample
     - 390
     - 0.891
     - 0.899
     - 0.008
   * - clk_out
     - 71 (1 SRAM)
     - 0.890
     - 1.233
     - 0.342
   * - clk_reg
     - 583
     - 0.979
     - 1.002
     - 0.023

The SRAM clock pins arrive earliest in both of their domains and set the
skew. The core trunk was left to the tree builder: its insertion delay
of 1.63 ns is well inside the 2.7 ns limit, so no hand-built trunk was
needed. The global router left a few edges one track over capacity in
the Viterbi channel, between the ACS slots, which the detailed router
resolved with no violation.

Second resize, with the fine-grain clock gates
----------------------------------------------

The 82 fine-grain clock gates (``runs/clock_gating.rst``) and the deeper
trees behind them raised the routed cell area to 733,600 um2, and the
utilization of the 1,834 x 1,221 um core to 56.65%. The core grew by 20
sites and 2 rows to 1,843.68 x 1,228.50 um (3,841 sites by 325 rows,
ratio 1.501) inside a 1,903.6 x 1,287.56 um die. The macros moved with
the edges as before: survivor banks at x 1,058.88, the output buffer at
(1,156.80, 1,005.48), deinterleaver banks at y 790.02 and 1,107.54. The
register pin window is now x 854 to 1,157.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,834 x 1,221 um core
     - 1,843.68 x 1,228.50 um core
   * - routed utilization
     - 56.65%
     - 56.12%
   * - setup WNS after routing (ns)
     - +1.598
     - +1.520
   * - hold WNS after routing (ns)
     - +0.075
     - +0.083
   * - core insertion, max (ns)
     - 1.829
     - 1.928
   * - core skew (ns)
     - 0.521
     - 0.434
   * - output skew (ns)
     - 0.381
     - 0.371

The floorplan check passed on the placed layout. These are the flow's
own figures; the sign-off run on this outline is recorded separately.

Third resize, to the die goal
-----------------------------

The specification's outline goal bounds the die at 2,448,600 um2, the die
that 56% gives from the cell area of the first whole sign-off run (730,868
um2 of cells beside 534,965 um2 of SRAM): a core of 1,841.76 x 1,228.50 um
in a die of 1,901.68 x 1,287.56 um. The built die was four sites wider,
at 2,451,000 um2.

We took the four sites off the east side of the core (3,837 sites by 325
rows, ratio 1.499). The two survivor banks move west to x 1,056.96 and the
output buffer to x 1,155.84, so that each still ends on the core's east
edge. The other relations hold: every SRAM keeps its pin edge toward its
channel, the deinterleaver channel stays 203 um wide, and the Viterbi
channel lies between the survivor banks. The pin windows do not move; the
south window for clocks, resets and scan ends at 1,057 um, west of
survivor bank 1. The supply feed points were written again from the new
DEF by ``scripts/feed_points.py`` and came out unchanged, since every
TopMetal1 strap stays where it was.

The flow ran from the floorplan with no other change. Timing figures are
sign-off's, from the whole runs on clean checkouts of 64fd092 (before) and
c3a9d41 (after); utilization is ``make utilization`` on the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die (um)
     - 1,903.6 x 1,287.56 (2,451,000 um2)
     - 1,901.68 x 1,287.56 (2,448,527 um2)
   * - core (um)
     - 1,843.68 x 1,228.50
     - 1,841.76 x 1,228.50
   * - utilization, routed
     - 55.89%
     - 55.94%
   * - setup WNS, func, slow corner (ns)
     - +1.707
     - +1.688
   * - hold WNS, func, fast corner (ns)
     - +0.043
     - +0.053
   * - global route overflow
     - 0
     - 0
   * - detailed route violations, DRC deck violations
     - 0, 0
     - 0, 0

The global router wrote no congestion report in either run, and the
detailed router ended with no violation. The floorplan check passed on the
placed layout.

One site is 0.48 um, about 0.015 points of utilization at this height. On
the routed cell area of this run (730,762 um2), a core of 3,833 sites
would read 56.00%, nearer than the 55.94% of the 3,837 sites built. We
kept 3,837 sites, the core from which the goal was derived, and did not
make that further resize of 0.06 points. The routed cell area moved by
106 um2 between the last two layouts with no change of logic.
