Compact floorplan
=================

The compact derivative holds the deinterleaver in one 1024x32 SRAM (416.64 x
336.46 um) and the survivors in one 512x64 SRAM (784.48 x 191.34 um), beside
the unchanged two-port output buffer. Its netlist is its own
(``design_compact.json``): 34,553 cells at synthesis, 6,218 of them
registers, against 35,737 and 6,356 for the landscape block. The data still
flows from west to east with the landscape's edges and pin orders, so the
deinterleaver SRAM stands in the north-west corner with its pins south into
the deinterleaver channel, and the east side stacks the survivor SRAM, the
Viterbi region, the output band and the output buffer.

Core size
---------

We placed the plan's arrangement first on a core of 3,662 sites by 310 rows
(1,757.76 x 1,171.80 um). Its cells covered 681,603 um2 at the spare stage,
and with the landscape's growth of 3.8% from that stage to routing the core
was to land at 55.75%. The routed layout read 55.57% (703,715 um2 of cells),
0.07 points above the floor of 55.5%, so the core lost 12 sites. At 3,650
sites by 310 rows (1,752.00 x 1,171.80 um, ratio 1.50) the same netlist
routed at 55.71%, and the final RTL at 55.69%, in a die of 1,811.92 x
1,230.86 um (2,230,200 um2, 8.9% below the landscape die and 74,800 um2 under
the goal).

Arrangements
------------

Both arrangements were compared on the first core, from the same netlist,
with the same spare pitch of 200 um.

A, the plan's first estimate (``flow/compact.mk``)
  Survivor SRAM against the south and east core edges (MX, pins north), the
  Viterbi region above it, the output band of 200 um under the output buffer,
  and the buffer against the north and east edges (R0, pins south). The output
  pins sit on the east edge beside the output band.

B, the east stack turned over (``flow/trials/compact_east_stack.mk``)
  Survivor SRAM against the north and east edges (R0, pins south), the output
  buffer against the south and east edges (MX, pins north) with the output band
  above it, and the output pins moved 533 um south beside it.

Setup at the slow corner and hold at the worst corner are the flow's own
figures (ideal clocks at placement, propagated from the tree on).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - setup WNS / TNS at placement
     - -0.621 / -2.763 ns (filter read step)
     - -0.373 / -0.740 ns (frame synchronizer count)
   * - setup / hold after the tree and repair
     - +0.176 / +0.101 ns
     - +0.187 / +0.100 ns
   * - setup / hold at global route
     - +0.232 / +0.100 ns
     - +0.245 / +0.100 ns
   * - gcells over capacity
     - none
     - none
   * - global route wire length
     - 2,307,528 um
     - 2,327,537 um
   * - port-B read of the output buffer at global route
     - +0.232 ns
     - +0.245 ns
   * - 1024x32 read into its capture register at global route
     - +0.444 ns
     - +0.425 ns
   * - spare groups, farthest cell from a group
     - 42, 202.5 um
     - 42, 202.7 um

The global router writes its congestion report only where a gcell is over
capacity (the portrait's runs wrote one), and neither arrangement wrote one.

.. figure:: compact_arrangements.png

   Routing demand (RUDY) after global route, A on the left and B on the right.

Neither arrangement crowds. Both pictures show the same moderate demand over
the front end and the ACS region, with no hot spot at an SRAM's pin edge, and
the worst paths after repair are the same two reads in both: the output
buffer's port B into the memory test's comparator and the 1024x32 into its
capture register. At placement A's worst path is the filter's read step,
0.25 ns worse than B's worst, and repair mends both. A has 0.9% less wire and keeps
the output pins in the landscape's order and about where the landscape's
stand relative to the output band, so we routed A.

The output band of A is 784.8 x 200 um under the buffer's pin edge, and the
Viterbi region 784.8 x 517 um between the survivor SRAM's halo and the band,
close to the landscape's ACS channel of 785 x 551 um. The all-to-all exchange
of the ACS units stays inside it. ``make check-floorplan OUTLINE=compact``
holds the SRAM places, orientations, pin edges and windows, and the spare
groups (18 front end, 2 deinterleaver channel, 6 register file, 12 Viterbi
region, 4 output band).
