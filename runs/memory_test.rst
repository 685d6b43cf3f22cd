Memory test in the 1.0 outline
==============================

Revision 1.1 adds the memory test (``u_memtest``) and its three registers in
the released die of 1,901.68 x 1,287.56 um, with the same pins and SRAM
places. Release 1.0 left about 1,400 um2 at 56% (55.94%), and the plan
expected 15,000 to 30,000 um2 for the test with scan and hold padding
(finding R12 in ``doc/design_review.rst``).

Cost of the test
----------------

Synthesis with every register kept gave ``u_memtest`` 1,039 cells and
20,332 um2 (228 flops), and the register file grew by 277 cells and
7,000 um2 for the start number, the held ``START`` and ``ABORT``, and the
34 status bits that ride the snapshot. The whole netlist grew from
1,121,315 to 1,149,486 um2, SRAMs included.

Through the 1.0 flow the routed cell area rose from 730,762 to 765,558 um2,
57.48%. The same netlist through the first version of the 1.1 flow, compared
with the 1.0 netlist on that flow, added 34,661 um2: 20,600 for 323 more scan
flops, 10,500 of logic, 5,400 of fan-out trees, 1,600 of clock tree and
1,100 of hold cells, less 4,800 of SRAM tie cells that the test's drivers
replace.

The first layout also showed the test's own timing. The port-B read under
test, bounded by one core period less uncertainty, is the worst setup path of
the block:

::

   u_outbuf.ram.u_macro/B_CLK -> B_DOUT[15]   6.934
   xnor2, nor4, a21oi                          0.560
   u_memtest.u_compare_port_b.group_mismatch[1]/D   7.494
   max_delay 8.237 - setup 0.353 = 7.883, slack 0.389 (MET)

The port-A compares of the output buffer followed at +0.60 ns, and the other
SRAMs' at +0.63 to +0.88 ns. On the released layout, after the sizing down of
attempt 1, the flow's report puts the worst path outside the memory test at
+0.764 ns (the configuration shadow into the timing NCO step).

Three attempts
--------------

1. Flow levers, measured on the 1.0 netlist first (55.94% to 55.30%). The
   clock trees use ``buf_8`` at the root, ``buf_2`` to ``buf_8`` in the tree
   and ``buf_2`` at leaves of clusters up to 100 um (tree area 29,192 to
   16,725 um2, clock slew at most 100 ps against 150). The tie nets of the
   5,100 registers without a reset are held out of the timing-driven
   placement's repair, which had hung them on one tie cell and a buffer tree.
   After the tree, cells on paths with more than 1.0 ns of slack are sized
   down. On the 1.1 netlist: 57.48% to 56.78%.
2. Synthesis at high effort: 56.59%. It gains 0.19 points, too few, and was
   not kept.
3. Synthesis may drop registers that are constant from reset on and join
   equal ones. Release 1.0 kept every register only so that sign-off's
   register-by-register comparison with the RTL would pair them all. 124
   registers go: 23 constant bits of ``DECODE_BITS`` (the three low bits,
   since it counts whole bytes, and the upper 20) in its register and 23 in
   the status snapshot, six constant low bits of the packetizer's bit
   counts, the eight checker registers of the sample clock monitor, which
   only an assertion reads, and, joined, the equal BIST drivers and
   comparator registers of the six memories that run together. The synthesized area falls by 18,700 um2, to 1,130,747 um2, and
   the routed layout reads 55.78%. On that build sign-off's ``equiv`` and
   ``rtl`` checks pass (7 of 7 ``rtl`` items, 224 of 20,772 compare points
   on random cycles against 221 of 19,889 in 1.0), and the equivalence check
   of the placed netlist proves it equal to the RTL.

Attempts 2 and 3 together gave 55.76%, no better than 3 alone, so the
synthesis effort stays at medium.

.. list-table:: Routed layouts (``make utilization``, flow figures at the slow and fast corners)
   :header-rows: 1

   * - Netlist
     - Flow
     - Cell area (um2)
     - Utilization
     - Setup (ns)
     - Hold (ns)
   * - 1.0
     - 1.0
     - 730,762
     - 55.94%
     - +1.714
     - +0.100
   * - 1.0
     - 1.1
     - 716,316
     - 55.30%
     - +1.026
     - +0.100
   * - 1.1, registers kept
     - 1.0
     - 765,558
     - 57.48%
     - +0.389
     - +0.059
   * - 1.1, registers kept
     - 1.1
     - 749,846
     - 56.78%
     - +0.399
     - +0.045
   * - 1.1, registers kept, high effort
     - 1.1
     - 745,532
     - 56.59%
     - +0.483
     - +0.058
   * - 1.1, registers free
     - 1.1
     - 727,199
     - 55.78%
     - +0.373
     - +0.074
   * - 1.1, registers free, high effort
     - 1.1
     - 726,678
     - 55.76%
     - +0.447
     - +0.078
   * - 1.1, registers free, pins at their 1.0 places
     - 1.1
     - 730,931
     - 55.95%
     - +0.325
     - +0.071

The 1.0 rows at global route are from the flow's report of that stage; the
others are from the final stage. The release is built from the last row.

Pin places
----------

The layouts above let the pin placer choose each pin's place inside the
windows of release 1.0, as the 1.0 flow did. Its LEF view, compared with the
1.0 LEF, showed that the new netlist had moved pins inside their windows:
95 of the 141 signal pins of the 55.78% layout differ from 1.0, for example
``out_channel[0]`` at y = 991.62 um against 992.46 um in 1.0. The chip holds the 1.0 abstract, so
every signal pin is now placed from ``flow/pin_places.txt``, which
``scripts/pin_places.py`` writes from the final DEF of release 1.0 (commit
2e19aa7 rebuilt with ``make final``). The table equals the pin shapes of the
1.0 LEF in all 141 pins, and the floorplan check in CI now holds every pin to
it. With the pins fixed the routed utilization is 55.95%, 0.17 points above
the layout with free pins and still within 56%.

Clock trees
-----------

``make clock-report`` on the released layout (55.95%), with the 15 SRAM
clock pins of the core tree (seven ``A_CLK``, seven ``A_BIST_CLK`` and
``B_BIST_CLK``) among the sinks:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``clk_core``
     - 5,262
     - 1.951 to 2.360
     - 0.408
     - 0.784 to 0.956
     - 0.172
   * - ``clk_sample``
     - 390
     - 1.200 to 1.239
     - 0.039
     - 0.502 to 0.522
     - 0.020
   * - ``clk_out``
     - 72
     - 1.063 to 1.418
     - 0.355
     - 0.443 to 0.600
     - 0.157
   * - ``clk_reg``
     - 609
     - 1.277 to 1.367
     - 0.090
     - 0.497 to 0.555
     - 0.059

The core insertion rose from 1.947 ns in release 1.0 to 2.360 ns, with the
smaller tree buffers, against the 2.7 ns limit, and the core skew fell from
0.451 to 0.408 ns, against 0.6 ns.

Mutants
-------

The five control mutants of release 1.0 that had not been analysed one by
one were made by hand and run through the bench:

- 90, a matched-filter pair register that never loads on the Q rail. The
  filter keeps 15 of its 31 taps there, which changes nothing in band but
  cuts the stop-band rejection at 5.4 MHz from -58 to -33 dB. The new case
  ``blocker`` (a low-level rate-1/2 signal beside a tone 37 dB stronger in
  the stop band, written by the model's generator) is played at the end of
  bench run ``weak_signal``. The mutant loses the frame:
  ``FRAME_COUNT after the first UW beside the blocker: address 030 reads
  00000004, expected 00000005``.
- 101, one bit of the derotator's table address held at 0, about 3 degrees
  of phase jitter. It finds no UW in the same case.
- 99, the core side of the register link marked ready at once after a reset.
  With ``clk_reg`` running it recovers, so bench run ``reset_core`` now also
  resets the core while ``clk_reg`` is stopped and expects the block to start
  without a configuration write. The mutant stays silent:
  ``FRAME_COUNT after a core reset inside a clk_reg stop: address 030 reads
  00000000, expected 00000001``.
- 91, a configuration copy owed in every cycle. Copies carry the current
  registers and none starts under a core stop request, so only their timing
  changes: write to core at most 158 ns against 122 ns, stop acknowledge at
  most 220 ns against 200 ns, both within the interface's 1 us and 5 us. No
  check from the specification can catch it.
- 104, one ACS metric loaded without the ACS enable. Group 7 of the ACS
  rotation implies the enable in every reachable state (the rotation rests at
  group 0 outside a block, and inside one the enable is set whenever group 0
  is not), so the mutant changes no output.

The sign-off draw with the memory test in it (``signoff run --only
coverage,mutants`` on the working tree) caught 27 of 30 over all modules and
17 of 20 in control logic, with two and one proved equivalent. Coverage was
99.33% of lines and 99.68% of branches: the first-failure record's choice
among memories failing in the same cycle is reached only by a failing
memory. The survivors:

- 3 and 17 (all modules), the deinterleaver's aging bit and an ACS constant,
  as in release 1.0 (``runs/closure_run.rst``).
- 10 (all modules), the test-mode gate of a survivor bank's memory enable
  stuck open. It differs only with ``test_mode`` = 1, where the bench does not
  run. The scan shift run (``make scan-check``) watches every memory enable
  on the netlist and fails when one is tied high.
- 92 (control), the register side's status registers loaded in every cycle
  and not only at the snapshot's capture. The snapshot is held from request
  to acknowledge, so reads only see a new copy a few cycles earlier, within
  the 1 us age of the interface.
- 93 (control), mutant 91 of release 1.0, above.
- 109 (control), mutant 105 of release 1.0, whose condition repeats its
  clock gate's enable (``runs/closure_run.rst``).
