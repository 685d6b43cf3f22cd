First full pass at the planned outline
======================================

The first run of the whole flow took the integrated RTL (ACS_UNITS = 16 at
the time) from synthesis to GDS in the plan's outline: die 1,940 x 1,310
um, core 1,880.16 x 1,251.18 um, SRAMs at the plan's positions.

Before it, a trial without a bound on the clock tree's skew left the core
tree at 0.74 to 0.78 ns and the output tree at 0.98 to 1.03 ns of skew,
because the tree builder spends skew on slack unless it is bounded. The
bound now sits in the tool layer (``CTS_TOOL_ARGS``). With it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - placement (ideal clocks)
     - +1.089
     - 0
     - n/a
     - 52.4%
   * - clock trees
     - +1.394
     - 0
     - +0.101
     -
   * - final, extracted
     - +1.460
     - 0
     - +0.079
     - 53.4%

Figures are the flow's own reports at the slow corner for setup and both
corners for hold. The global router showed no overflow at placement
(9.8% track use, 90% at the worst spot, in the Viterbi channel), and the
detailed router and the antenna check reported no violation.

Sign-off groups were run on this layout one at a time with ``--only``:
placement, grid, antenna, routing and macros passed, and the timing
groups (parasitics, electrical, slack, corners, clocks, exceptions,
constrained, sdc) passed with setup +1.415 ns and hold +0.046 ns. DRC
with the extra rules and LVS passed on the integrated netlist (48
minutes). No whole run was made on this layout.

The routed cell area was 720,712 um2 beside 534,965 um2 of SRAM, which
is 53.4% of the planned core. That figure sized the outline for the
next run (``runs/outline.rst``).
