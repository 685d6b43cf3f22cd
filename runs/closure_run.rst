Whole sign-off run after the closure changes
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
c3a9d41 with the default thread count. The commit holds the narrowed outline
(``runs/outline.rst``), the bench's new checks of the presentation rate and of
``DECODE_MARGIN``, and the removal of the pending row. The run rebuilt
synthesis, the layout flow and the GDS, and its DEF is byte-identical to the
working tree's build at eight threads. The verdict was:

::

   SIGNOFF PASS wigeon_demod: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

``lock`` was not applicable because the clone has no locked folder beside it.
``record`` wrote the run's figures to ``runs/signoff.csv``. The run took
3,850 s, the mutants last.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Before (64fd092)
     - After (c3a9d41)
   * - setup slack, func, slow corner (1.08 V, 125 C)
     - +1.707 ns
     - +1.688 ns
   * - setup slack, func, fast corner
     - +5.578 ns
     - +5.565 ns
   * - hold slack, func, fast corner (1.32 V, -40 C)
     - +0.043 ns
     - +0.053 ns
   * - hold slack, func, slow corner
     - +0.160 ns
     - +0.208 ns
   * - worst recovery (slow) and removal (fast)
     - met
     - +3.921 ns, +0.203 ns
   * - setup and hold slack, shift
     - +26.834 ns, +0.043 ns
     - +26.254 ns, +0.053 ns
   * - router violations, DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - power (workload run, typical corner)
     - 27.6 mW
     - 27.7 mW
   * - static IR drop, VDD and VSS
     - 0.064%
     - 0.064% (0.77 mV) and 0.066% (0.80 mV)
   * - utilization (cells and macros over the core)
     - 55.89%
     - 55.94%
   * - die area (goal at most 2,448,600 um2)
     - 2,451,000 um2
     - 2,448,527 um2
   * - synthesized cells, registers
     - 37,745, 6,118
     - 37,745, 6,118
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, all modules and control logic
     - 25 of 30, 14 of 20
     - 26 of 30, 14 of 20

Hold
----

The five worst hold endpoints of the run, at the fast corner in ``func``, are
all data inputs of survivor bank 1, driven by the ACS decision registers:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Start point
     - Slack (ns)
   * - ``u_viterbi.survivor1.u_macro/A_DIN[24]``
     - ``u_viterbi.u_acs.decisions[0]``
     - +0.0529
   * - ``u_viterbi.survivor1.u_macro/A_DIN[20]``
     - ``u_viterbi.u_acs.decisions[0]``
     - +0.0535
   * - ``u_viterbi.survivor1.u_macro/A_DIN[16]``
     - ``u_viterbi.u_acs.decisions[0]``
     - +0.0538
   * - ``u_viterbi.survivor1.u_macro/A_DIN[39]``
     - ``u_viterbi.u_acs.decisions[7]``
     - +0.0812
   * - ``u_viterbi.survivor1.u_macro/A_DIN[35]``
     - ``u_viterbi.u_acs.decisions[7]``
     - +0.0822

The worst endpoints of the other groups follow: ``reg_wdata[6]`` into
``u_regs.wdata_reg[6]`` at +0.0875 ns (an input with its 0 ns minimum
budget) and ``u_outbuf.read_bin[7]`` into the output buffer's SRAM at
+0.0981 ns. The worst path between two registers is inside the output
buffer's Gray-code synchronizer (+0.1533 ns). These figures already include
the 50 ps hold uncertainty of the constraints. The flow repairs hold to a
margin of 0.1 ns on its own extraction, and about half of it is left at
sign-off, so the chip keeps about 50 ps at the SRAM inputs. The figure does
not depend on the chip, since all five paths lie inside the block.

Project checks on the same layout
---------------------------------

``make clock-report`` (slow and fast corners, each with the views' SPEF of
the corner), ``make utilization``, ``make scan-check`` and ``make x-check``
ran on the working tree's build of the same commit.

.. list-table:: Clock report
   :header-rows: 1

   * - Clock
     - Sinks (SRAM)
     - Slow, min to max (ns)
     - Slow skew (ns)
     - Fast, min to max (ns)
     - Fast skew (ns)
   * - clk_core
     - 5,082 (7)
     - 1.496 to 1.947
     - 0.451
     - 0.637 to 0.841
     - 0.204
   * - clk_sample
     - 390
     - 1.198 to 1.233
     - 0.035
     - 0.510 to 0.537
     - 0.027
   * - clk_out
     - 71 (1)
     - 0.978 to 1.346
     - 0.368
     - 0.444 to 0.599
     - 0.156
   * - clk_reg
     - 583
     - 1.275 to 1.320
     - 0.045
     - 0.549 to 0.578
     - 0.028

- ``make utilization``: 55.94% (730,762 um2 of cells and 534,965 um2 of SRAM
  over a core of 2,262,602 um2).
- ``make scan-check``: every chain shifted intact with all clocks and with
  each clock alone (1,015 flops in each of chains 0 to 4, then 390, 70 and
  583). It failed as before on the netlist with one flop of chain 6 bypassed.
- ``make x-check``: passed on the RTL and the synthesized netlist, and failed
  on the output buffer without the reset of ``out_run``.
- ``make clock-report-bad`` and ``make clock-report-tight`` failed on their
  bad inputs.

Mutants
-------

The bench gained two checks. Inside a packet, ``out_valid`` must be high at
the edge after each transfer unless an output stop was requested in the last
20 ``clk_out`` periods or the core or output domain was reset since the
packet's header. Every read of ``DECODE_MARGIN`` must be no larger than the
previous one since a core or register reset. The first caught the output
buffer presenting at half rate (mutant 6, ``out_run`` inverted, in run
``rates``):

::

   BENCH FAIL at 340011.950 ns: out_valid low inside a packet of channel 0 after byte 0, with no stop or reset

The second caught no mutant of the draw. The margin survivor (mutant 2,
``aging`` set after a late count) adds a positive margin only after the
negative one that the late count closed, so the least value at the port
never changes. Four mutants of the draw survive, within the bar:

- mutant 2, as above;
- mutant 14, an initial path metric of 130 for one state in place of 128,
  which changed no decoded bit in any run;
- mutant 27, a write-mask lane of deinterleaver bank 1 held on, where every
  lane of that word is written by its own symbol before any read;
- mutant 28, a matched-filter tap error of about one LSB, whose effect near
  threshold the noise decides.

Six control mutants survive (90, 91, 99, 101, 104, 105), also within their
bar of 14 of 20. Mutant 105 holds the valid condition of the timing
recovery's phase register at 1, where the register's clock gate already
opens only on that valid (or on a clear), so the condition repeats the gate.
The other five were not analysed one by one: a filter pair register loaded
without its busy condition (90), a configuration copy requested on every
cycle (91), the register side's link marked ready at once after a reset (99),
one bit of the derotator's table address held at 0 (101), and one ACS
metric loaded without the ACS enable (104).

Floorplan by unit
-----------------

``make unit-picture`` draws ``runs/floorplan_units.png`` from the same layout,
with the placed cells coloured by unit group. Flops, clock gates and tie cells
keep their unit's name through synthesis. The rest of the logic has flat names,
and each such cell takes the group most common among its neighbours on signal
nets (clock, scan and reset nets and nets of more than 64 pins left out), so
its colour is inferred, not read. Clock tree, repair and port buffers belong to
no unit and are drawn grey.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells (named)
     - Area (um2)
     - Centroid (um)
     - Cells by unit in synthesis
   * - front end
     - 21,868 (2,981)
     - 363,428
     - (663, 416)
     - 24,004
   * - deinterleaver
     - 2,266 (743)
     - 42,497
     - (845, 937)
     - 1,977
   * - Viterbi decoder
     - 5,888 (1,484)
     - 116,989
     - (1,453, 464)
     - 6,355
   * - packetizer and output
     - 2,552 (877)
     - 55,236
     - (1,463, 969)
     - 2,451
   * - register file
     - 3,152 (930)
     - 77,879
     - (947, 869)
     - 3,432
   * - clock control and resets
     - 105 (47)
     - 3,311
     - (948, 736)
     - 85
   * - no unit
     - 7,567
     - 71,422
     - (908, 583)
     -

The samples enter on the west edge into the front end, which fills the south
and west of the core. The deinterleaver's logic lies along its bank rows in the
north-west, the Viterbi decoder between the two survivor banks in the east, and
the packetizer and output buffer in the band under the output SRAM, beside the
output pins on the east edge. The register file sits under the register pins
on the north edge, between the deinterleaver banks and the output SRAM. Part of
the front end also fills the deinterleaver channel between the bank rows, where
the placer found room.
