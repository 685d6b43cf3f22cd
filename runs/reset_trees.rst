Reset trees, tie cells and the scan enable tree
===============================================

The block has five reset synchronizers. Their output cells (the scan bypass
multiplexers) drive 644 reset pins in the core domain, 404 in the register
domain, 37 in the output domain, 18 in the sample domain and one on the sample
pin's own synchronizer. Before this change nothing chose the shape of these
nets. Synthesis left the core reset behind two inverters, and the repairs of
placement and of the tree step buffered the nets as they went, mostly with
``buf_1`` cells driving seven or eight loads. On the current RTL the routed
core tree ran from 1 to 15 buffers deep, and the register tree from 3 to 12.

Both runs below are full layouts of the same RTL (the 1.3 flywheel rolled in).
"Before" is the flow as it stood, "after" the flow with the changes listed
here. Sign-off figures come from ``signoff run signoff/wigeon_demod.toml
--only slack`` (before, ``build/signoff/slack_0``) and ``--only
slack,clocks,electrical`` (after, ``build/signoff/slack_1``).

Reset trees
-----------

The placement stage now builds each tree from its synchronizer after global
placement (``flow/reset_trees.tcl``). The reset pins are cut into compact
groups by repeated halving along the longer side, at most 8 to a net (the kit's
fanout limit), and each level takes a stated cell. The tree's nets, its cells
and the synchronizer's output net are dont_touch, so that the later repairs
leave it as built. Logic loads of the reset stay on the synchronizer's output
net, and move behind a buffer of their own if they would push that net over
the fanout limit. ``make reset-report`` prints each tree and fails on a buffer
that the builder did not place, a pin at another depth, a cell other than the
stated one or a net over the limit. ``make reset-report-bad`` shows it failing
on a leaf net re-buffered by hand and on a depth stated one level short.

.. list-table::
   :header-rows: 1

   * - Tree
     - Pins
     - Levels
     - Cells from the synchronizer down
     - Latest arrival (slow)
     - Largest slew (slow)
   * - core
     - 644
     - 4
     - buf_8, 2 buf_8, 12 buf_4, 84 buf_2
     - 4.341 ns
     - 0.584 ns
   * - register
     - 404
     - 3
     - buf_8, 7 buf_4, 56 buf_2
     - 3.349 ns
     - 0.213 ns
   * - output
     - 37
     - 2
     - buf_4, 5 buf_2
     - 2.602 ns
     - 0.204 ns
   * - sample
     - 18
     - 2
     - buf_4, 3 buf_2
     - 2.155 ns
     - 0.152 ns
   * - sample pin
     - 1
     - 0
     - none
     - 1.657 ns
     - 0.088 ns

Arrival and slew are from ``make reset-report`` with the hand-off parasitics.
The core tree's slew of 0.584 ns is the largest on these nets and lies close
to the slow corner's limit of 0.595 ns. Sign-off's electrical check passed it.

.. list-table::
   :header-rows: 1

   * - Sign-off slack
     - Before
     - After
   * - Recovery, slow corner
     - +3.713 ns
     - +5.598 ns
   * - Recovery, fast corner
     - +6.420 ns
     - +7.233 ns
   * - Removal, fast corner
     - +0.217 ns
     - +0.218 ns
   * - Removal, slow corner
     - +0.624 ns
     - +0.625 ns

The worst recovery path still starts at the core synchronizer. The worst
removal path is the sample pin's synchronizer into ``u_capture.toggle_reg``,
a direct connection in both runs.

Tie cells and the scan enable
-----------------------------

Synthesis gives one tie cell of each level, and the placement's repair split
them: 641 tie-high cells held eight pins each, but every tied SRAM pin (150
tied low, 41 tied high) got a cell of its own. The tied pins of each level are
now shared out by location in groups of eight, and the new tie nets are
dont_touch. The scan enable port drove its 6,300 enable pins through 1,101
repair buffers and inverters (7,425 um2). It now has a tree of six inverting
levels (``inv_1`` at the two lowest, ``inv_2``, ``inv_4`` and two ``inv_8``
above), of 942 cells and 5,189 um2. Shift runs at 25 MHz and the enable is held
in functional mode, and shift-mode hold stayed at +0.094 ns or more.

Clock gates
-----------

The tree step first moves every clock gate that clocks only registers to the
centre of its registers (70 of the 74 gates), so that the tree behind a closed
gate stops with it. The gates had stood 100 to 400 um from their registers.
The trees then took more buffers, not fewer: 1,765 against 1,538, and at the
same placement without the move 1,694. Skew and insertion grew, within the
limits.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Skew before
     - Skew after
     - Insertion before
     - Insertion after
   * - clk_core
     - 0.437 ns
     - 0.515 ns
     - 2.103 ns
     - 2.350 ns
   * - clk_sample
     - 0.056 ns
     - 0.056 ns
     - 1.211 ns
     - 1.040 ns
   * - clk_out
     - 0.363 ns
     - 0.342 ns
     - 1.350 ns
     - 1.438 ns
   * - clk_reg
     - 0.085 ns
     - 0.067 ns
     - 1.467 ns
     - 1.579 ns

Area
----

``make cell-kinds`` on the final DEF of each run (cells in um2):

.. list-table::
   :header-rows: 1

   * - Kind
     - Before
     - After
   * - Ties outside the spare groups
     - 846, 6,140
     - 674, 4,892
   * - Repair buffers
     - 5,224, 36,263
     - 3,831, 26,225
   * - Scan enable tree
     - (in repair buffers)
     - 942, 5,189
   * - Reset trees
     - (in repair buffers)
     - 173, 1,742
   * - Hold and delay cells
     - 192, 2,257
     - 133, 1,760
   * - Clock buffers
     - 1,538, 18,015
     - 1,765, 19,995
   * - All cells
     - 43,253, 732,900
     - 42,968, 730,017
   * - Utilization (``make utilization``)
     - 56.04%
     - 55.91%

The flow now leaves 2,075 um2 of room at 56%, short of the 4,000 to 5,000 um2
that the coming RTL is expected to add. Two trials did not help: placement
without keeping the repairs of timing-driven placement kept the synthesis
inverters and ended 9,900 um2 larger, and area recovery down to 0.6 ns of
setup slack in place of 1.0 ns gained 20 um2. Trunks of ``buf_4`` in place
of ``buf_8`` saved 1,350 um2 of clock buffers but took the core insertion to
2.98 ns.

Timing
------

.. list-table::
   :header-rows: 1

   * - Sign-off worst slack
     - Before
     - After
   * - Setup, func, slow
     - +0.425 ns
     - +0.396 ns
   * - Hold, func, slow / fast
     - +0.245 / +0.055 ns
     - +0.228 / +0.057 ns
   * - Setup, shift, slow
     - +27.154 ns
     - +26.889 ns
   * - Hold, shift, slow / fast
     - +0.283 / +0.085 ns
     - +0.299 / +0.094 ns

Not checked
-----------

- The whole sign-off run, the power and IR checks and the hand-off views
  were not run on this layout.
- The layout tool warns that switching neighbours could flip the register
  reset's root net, which the synchronizer's multiplexer drives to the tree
  and seven logic gates. Sign-off does not judge crosstalk, and nothing here
  was done for it.
