Power recovery of release 1.4
=============================

The 1.4 base drew 26.254 mW on the workload after the roll-in of the flywheel
and the flow's reset trees. Two RTL changes brought it to 19.411 mW, against
the goal of 21.0 mW. Each layout below was built by ``make final`` at four
threads from the sources of the commit named, and measured by ``make
power-table`` (sign-off's power check alone, typical corner, bench run
``workload`` over its window of 1.164 ms) and ``make power-activity``. The
instance rows add up to sign-off's ``power_mw`` in every run.

.. list-table:: Layouts
   :header-rows: 1

   * - Layout
     - Sources
     - Utilization
     - Clock gates
     - Clock buffers
   * - before
     - c2b32fe (roll-in, reset trees and gate moves)
     - 55.85%
     - 74
     - 1,700
   * - survivor word
     - e3a4059
     - 56.22%
     - 81
     - 1,719
   * - ACS group gates
     - 14fa60e
     - 55.68%
     - 90
     - 1,928

Power by kind
-------------

.. list-table:: Power by cell kind (mW, internal and switching, leakage apart)
   :header-rows: 1

   * - Kind
     - Before
     - Survivor word
     - ACS group gates
   * - Registers
     - 11.083
     - 11.215
     - 9.101
   * - SRAMs
     - 6.091
     - 2.170
     - 2.169
   * - Clock buffers
     - 4.523
     - 4.948
     - 3.805
   * - Clock gates
     - 0.172
     - 0.189
     - 0.217
   * - Other logic
     - 4.374
     - 4.308
     - 4.110
   * - Leakage
     - 0.010
     - 0.010
     - 0.010
   * - Total (sign-off ``power_mw``)
     - 26.254
     - 22.841
     - 19.411

.. list-table:: Power by unit (mW, leakage included)
   :header-rows: 1

   * - Unit
     - Before
     - Survivor word
     - ACS group gates
   * - ``u_viterbi.survivor0`` and ``survivor1``
     - 2.672 and 2.657
     - 0.669 and 0.689
     - 0.673 and 0.664
   * - ``u_viterbi.u_acs`` (808 flops)
     - 5.100
     - 5.090
     - 2.222
   * - ``u_viterbi.hold[0]`` to ``[6]`` (56 flops, 7 gates)
     -
     - 0.205
     - 0.200
   * - clock tree common to several units of ``clk_core``
     - 1.543
     - 1.745
     - 1.194
   * - ``u_demod.u_filter``
     - 4.401
     - 4.453
     - 4.461
   * - ``u_demod.u_timing``
     - 3.248
     - 3.354
     - 3.317

Survivor writes
---------------

A trellis step wrote the survivor word in eight masked writes, one per ACS
group, and the bank drew about 63 pJ for each enabled cycle whatever the mask.
The decisions of groups 0 to 6 now wait in 56 holding flops, and group 7's
cycle writes the whole word. The activity report shows each bank at the new
schedule:

::

   u_viterbi.survivor0   A  clk_core  0.3530  48,384  0.3138  43,008   5,376  16,128  14,336  2.610  62.8   (before)
   u_viterbi.survivor0   A  clk_core  0.0784  10,752  0.0392   5,376   5,376   3,584   1,792  0.649  70.3   (after)

The first layout of the change kept the write enable high for the whole step
and raised the memory enable only for the word write. ``make
power-activity`` counts writes from the write enable's duty, so it now fails
where that duty exceeds the memory enable's, as it did on that layout
(``A_WEN is high for a share of 0.3138, more than A_MEN's 0.0784``). The write
enable now rises only with the word write. The banks alternate per block, and
an assertion holds that a bank is never written and read in one cycle.

The whole word was chosen over two half-word writes a step on the measured
figures. It costs 0.33 mW of registers and clock buffers for the 56 flops and
their leaves, and the hold repair padded the new paths into the banks' data
pins with 196 more cells (144 cells and 1,760 um2 before, 340 and 4,151 um2
after). Against that the banks saved 3.92 mW. Two half-word writes would need
24 holding flops, but a bank would then be enabled three cycles a step instead
of two, about 0.32 mW more a bank at the measured 70 pJ an enabled cycle,
which is more than the 32 flops save. The area of the whole word fitted once
the gated registers lost their own enables (below).

ACS array
---------

The ACS array's 808 flops were clocked on every core cycle behind the root
gate, and drew 3.52 mW. Each group's metric slots now have a gate that opens
in the group's cycle and at the block start, and the delay line and decisions
one that opens with the ACS enable. The gates open on 7.88% and 62.75% of core
cycles:

::

   u_viterbi.u_acs.u_gate_results                clk_core   fine  0.6275   0.6275    168  ...  0.651
   u_viterbi.u_acs.group_gate[4].u_gate_group    clk_core   fine  0.0788   0.0788    120  ...  0.147
   u_viterbi.u_acs.group_gate[0].u_gate_group    clk_core   fine  0.0788   0.0788     40  ...  0.046

The flops on no fine-grain gate fell from 1,535 (6.309 mW) to 727 (2.797 mW),
and the ACS flops from 3.520 to 1.414 mW. The leaves that clocked only the
ACS array went with them, so the shared ``clk_core`` tree fell by 0.55 mW.

With their own enables kept, the gated registers needed 15,239 um2 more of
synthesized cells, and the layout reached 56.28%, over the budget. They now
load on every edge of their gated clock, and the specification records this
exception ("Root gates and stop controllers"). The assertions at each gate
check that every load the function needs falls inside the enable, and ``make
gate-enables-bad`` fails each of them with its enable narrowed:

::

   Scope: tb_wigeon_demod.dut.u_viterbi.u_acs.slot[0].lower_within_gate
   Scope: tb_wigeon_demod.dut.u_viterbi.u_acs.results_within_gate
   Scope: tb_wigeon_demod.dut.u_viterbi.hold[3].held_within_gate

Clock tree
----------

The leaf gates stand at the centre of their registers from the reset tree
change (``runs/reset_trees.rst``). On the last layout the core skew is 0.522 ns
and the core insertion 2.246 ns at the slow corner (``make clock-report``),
within 0.6 and 2.7 ns, so there was little room for fewer levels. The leaf
buffers drive 4.6 sinks each on average against 8 allowed. Most small leaves
lie behind small gates, which the tree builder balances against the deepest
branch. We did not change the tree builder's settings for this release. Runs
with a wider sink cluster (150 and 200 um) were made, but later calls of
``make`` rebuilt their folders with the default settings before they were
read, so they gave no result.

Not done
--------

- Operand isolation was not tried. The largest units of other logic are the
  matched filter (1.64 mW) and the timing recovery (1.24 mW), whose
  accumulators are gated open on 99.91% and 97.73% of core cycles, so their
  adders' results are used nearly every cycle. The derotator's product gate
  opens on 24.44% of cycles, and its other logic draws 0.35 mW, the most that
  isolation could take there.
- The power goal was met at the first attempt of each change, so no other
  recovery was needed.
- Glitch power is left out, since the activity comes from a run without cell
  delays (sign-off's note).
