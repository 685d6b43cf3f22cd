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

Read timing
-----------

Every read of the two new SRAMs, functional or under the memory test, is
captured at ``A_DOUT`` by a register with no logic before it. In the first
synthesis the load condition in the capture's ``always`` block gave each flop
a hold multiplexer (``a21o``, 0.18 ns); the clock gate alone now loads the
registers (e9ad795). The 1024x32's read into ``u_deint.capture`` at the slow
corner, as read after each step:

.. list-table::
   :header-rows: 1

   * - Step
     - Clock at ``A_CLK``
     - Clock at the 35 capture flops
     - Slack of the read
   * - after the tree (``make stage-paths PATHS_STAGE=4_cts``, placement parasitics)
     - 1.781 ns
     - 2.191 to 2.233 ns
     - +0.637 ns
   * - after global route (``PATHS_STAGE=5_1_grt``)
     - 1.757 ns
     - 2.167 to 2.209 ns
     - +0.637 ns
   * - sign-off, extracted, 5% OCV (``build/compact/signoff/full2``)
     - 1.684 ns
     - 1.994 to 2.053 ns
     - +0.646 ns

The tree does not keep the SRAM's clock pin within 0.15 ns of its capture
flops, as the plan asked. It clocks the flops 0.31 to 0.45 ns later, behind
their own clock gate, which is the plan's fallback (a later clock for the
capture registers within the domain's skew, 0.502 ns at the slow corner),
and gives the read 0.65 ns instead of the plan's 0.40 ns. The worst path of
the compact at sign-off is still the output buffer's port-B read into the
memory test's comparator (+0.399 ns), as in the landscape block. The 512x64's
read into the traceback's capture register is not among the 30 paths of the
slow corner's setup report, and its clock pin is the earliest of the core
domain (1.589 ns in ``make clock-report``).

Port sharing
------------

We counted the waits with a copy of the compact RTL that prints them at the
end of a run (not committed), on bench runs ``workload``, ``rates`` and
``backpressure`` at seed 1. Each of the three runs passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``workload``
     - ``rates``
     - ``backpressure``
   * - deinterleaver word writes
     - 1,983
     - 1,389
     - 2,667
   * - writes that waited for a read
     - 93
     - 52
     - 93
   * - longest wait
     - 2 cycles
     - 1 cycle
     - 4 cycles
   * - longest run of reads back to back
     - 4
     - 4
     - 4
   * - traceback blocks
     - 48
     - 32
     - 80
   * - longest traceback, 224 steps
     - 254 cycles
     - 254 cycles
     - 256 cycles

A write waited at most four cycles, as the specification bounds it, and the
RTL assertions (write before the next symbol, write buffer free, survivor read
and write apart) held in every bench run. Throughput and decode margin are
those of the landscape block: 14.0 Mbit/s and 5,724 core cycles in run
``workload``.

Power
-----

Sign-off's power check on the workload gave 18.910 mW for the compact against
19.677 mW for the landscape block in its release 1.5 run. By cell kind
(``make power-table``, internal and switching power):

.. list-table::
   :header-rows: 1

   * - Kind
     - Landscape (mW)
     - Compact (mW)
   * - registers
     - 9.107
     - 9.126
   * - deinterleaver SRAMs
     - 0.768 (four 256x32)
     - 0.440 (one 1024x32)
   * - survivor SRAMs
     - 1.297 (two 256x64)
     - 1.421 (one 512x64)
   * - output buffer SRAM
     - 0.105
     - 0.105
   * - clock buffers
     - 4.055
     - 3.534
   * - clock gates
     - 0.215
     - 0.211
   * - other logic
     - 4.121
     - 4.062
   * - leakage
     - 0.010
     - 0.010
   * - total
     - 19.677
     - 18.910

The survivor SRAM costs 0.124 mW more, less than the plan's 0.33 mW. The
deinterleaver's whole-word writes (512 a frame) more than pay for its larger
SRAM, and the smaller die's clock tree saves 0.52 mW. The static IR drop was
0.193% on the workload (``build/compact/signoff/ir2``), against 0.067% for the
landscape block, with 92 feed points on each net against the landscape's 96
and 100. Under the memory test the compact drew 20.19 mW with a drop of
0.170% (``make memtest-ir OUTLINE=compact``, window in the first 30,720 cycles,
when the two single-port SRAMs run together), against 37.1 mW and 0.125% for
the landscape block's six SRAMs at once.

Area
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Landscape (release 1.5)
     - Compact
   * - cells after routing
     - 41,805
     - 39,753
   * - standard-cell area
     - 728,921 um2
     - 702,276 um2
   * - SRAM area
     - 534,965 um2 (seven)
     - 440,935 um2 (three)
   * - core
     - 1,841.76 x 1,228.50 um
     - 1,752.00 x 1,171.80 um
   * - die
     - 2,448,527 um2
     - 2,230,220 um2 (-8.9%)
   * - utilization
     - 55.86%
     - 55.69%
