Port-B read and sample reset timing of release 1.7
==================================================

Two paths of release 1.6 were signed off under constraints that did not time
them as the targets require: the output buffer's port-B read under the memory
test, and the path from ``rst_sample_n`` into the sample domain's working
reset synchronizer. Both are constraint and check changes. The RTL of both
paths is unchanged.

Port-B read under the memory test
---------------------------------

In the port-B pass the output buffer's port B is clocked by ``clk_core``
through ``B_BIST_CLK``, and the comparator's ``group_mismatch`` flops capture
on ``clk_core`` behind the memory test's own gate. The SRAM's Liberty relates
``B_DOUT`` to ``B_CLK`` alone, so the timer sees a ``clk_out`` path. Release
1.6 bounded it at one core period less the setup uncertainty with clock
latency ignored, and false-pathed its hold. That bound leaves out both clock
latencies and their OCV derates.

We first tried to let the timer carry the latency: a generated clock on
``B_CLK`` with ``B_BIST_CLK`` as its source and ``clk_core`` as its master.
The timer found no path from ``clk_core`` to ``B_CLK`` and gave the clock no
latency::

   [WARNING STA-1062] generated clock clk_core_port_b source pin u_outbuf.ram.u_macro/B_CLK missing paths from master clock clk_core.

The launch then sat at time 0 against the captured flop's full latency
(+2.390 ns, 2.1 ns too optimistic), so sign-off cannot time the read itself.
The constraints now keep the setup bound and bound hold at the hold
uncertainty, both without latency, and ``make port-b-read`` reads, in one
session a corner with the hand-off parasitics:

- the bounded setup and hold slack of the read into each comparator flop,
- the early and late ``clk_core`` arrival at ``B_BIST_CLK`` and at each flop's
  clock pin, with the constraints' derates,

and takes setup as bound slack less the late launch plus the early capture,
and hold as bound slack plus the early launch less the late capture. It fails
on a negative slack. The common part of the two clock paths keeps its whole
early and late difference, so the check's slack is lower than a timer's with
pessimism removed (by 0.109 ns on the landscape at the slow corner, where the
branches part at the core root gate's first leaf buffer).

.. list-table:: Port-B read, worst comparator flop (ns)
   :header-rows: 1

   * - Layout
     - Corner
     - Bounded setup
     - ``B_BIST_CLK`` late / early
     - Setup with latencies
     - Hold with latencies
   * - 1.6 landscape
     - slow / fast
     - +0.263 / +5.286
     - 2.007 / 0.745
     - +0.381 / +5.318
     - +6.093 / +2.215
   * - 1.6 portrait
     - slow / fast
     - +0.236 / +5.285
     - 2.259 / 0.827
     - +0.312 / +5.313
     - +6.102 / +2.203
   * - 1.6 compact
     - slow / fast
     - +0.397 / +5.355
     - 1.692 / 0.598
     - +0.600 / +5.437
     - +6.056 / +2.185
   * - 1.7 landscape
     - slow / fast
     - +0.252 / +5.289
     - 1.998 / 0.713
     - +0.399 / +5.341
     - +6.042 / +2.200
   * - 1.7 portrait
     - slow / fast
     - +0.240 / +5.286
     - 2.225 / 0.804
     - +0.338 / +5.341
     - +6.088 / +2.178
   * - 1.7 compact
     - slow / fast
     - +0.213 / +5.275
     - 1.705 / 0.624
     - +0.358 / +5.324
     - +6.138 / +2.226

The 1.6 rows are the check run with the new constraints on the release 1.6
layouts, rebuilt from 9184d50 and equal to their base records (final DEFs
``d55ff5f8``, ``3cd9480a`` and ``5b98179d``). The 1.7 rows are the layouts of this
release (``build/*/reports/6_final_port_b_*.txt``). In every build the
comparator flops, behind the memory test's gate, are clocked 0.10 to 0.21 ns
after ``B_BIST_CLK`` at the slow corner, so the latencies add margin and no
repair was needed. The hold slacks hold the SRAM's clock-to-output of 6 ns
(slow) and 2.4 ns (fast).

``make port-b-read-bad`` moves ``B_BIST_CLK`` behind a ``dlygate4sd3_1`` in a
copy of the landscape DEF. The check then fails::

   MISS: setup slack -0.206 ns at u_memtest.u_compare_port_b.group_mismatch[0]$_SDFF_PP0_ with both clock latencies
   port-B read check: FAIL

The delay cell's net has no parasitics in the copy, so it adds about 0.6 ns,
which does not reach the compact's margin. The bad case runs on the
landscape alone.

``rst_sample_n`` into the sample reset synchronizer
---------------------------------------------------

``u_sample_reset``, whose output resets the sample capture and the FIFO's
write side, takes ``rst_sample_n & (test_mode | ~sample_lost)``. The
constraints bounded ``rst_sample_n`` only into ``u_sample_pin_reset`` (the
activity toggle) and the ``sample_lost`` leg only from ``clk_core``. The pin's
path through the AND and OR gates had no launch clock and no bound, so the
timer passed over it, and the release table of the integration notes measured
the toggle's synchronizer alone.

The reset pin table of the constraints now has a row for each synchronizer
that a pin reaches, and ``rst_sample_n`` has two. ``make views-compare``
gives every asynchronous input a launch clock in a last pass of its flat
session and fails on any check that the input reaches without a bound from
the pin. Its table of releases has a row per synchronizer. With the
constraints of release 1.6 on the layout of this release it failed::

   MISS: slow flat: rst_sample_n reaches a removal check clocked by clk_sample at u_clock.u_sample_reset.second_stage$_DFF_PN0_/RESET_B with no bound from the pin
   MISS: slow flat: rst_sample_n reaches a removal check clocked by clk_sample at u_clock.u_sample_reset.first_stage$_DFF_PN0_/RESET_B with no bound from the pin
   MISS: slow flat: rst_sample_n reaches a recovery check clocked by clk_sample at u_clock.u_sample_reset.first_stage$_DFF_PN0_/RESET_B with no bound from the pin
   MISS: slow flat: rst_sample_n reaches a recovery check clocked by clk_sample at u_clock.u_sample_reset.second_stage$_DFF_PN0_/RESET_B with no bound from the pin
   timing view comparison: FAIL (4 misses)

``make views-compare-bad`` now runs that case as well, on a copy of the
constraints without the new row. With the new constraints the release of both
synchronizers is reported (slow / typical / fast, recovery included, against
a bound of 69.444 ns):

.. list-table:: Release of ``rst_sample_n`` (ns)
   :header-rows: 1

   * - Build
     - ``u_sample_pin_reset``
     - ``u_sample_reset``
   * - landscape
     - 1.397 / 0.864 / 0.573
     - 1.972 / 1.221 / 0.798
   * - portrait
     - 1.371 / 0.855 / 0.571
     - 2.382 / 1.482 / 0.982
   * - compact
     - 1.087 / 0.680 / 0.453
     - 1.458 / 0.907 / 0.594

Layouts
-------

The constraints are an input of synthesis and of every layout stage. The
landscape and portrait netlist stays byte-identical (sha256
``e1e9e943...b05f6``). The compact's synthesis times the new reset path and
gives another netlist (34,583 cells against 34,517 in its synthesis log), and
placement differs in all three builds, so each is a new all-layer base with a
new record in ``runs/``. Floorplans, pins and SRAM places are unchanged.
