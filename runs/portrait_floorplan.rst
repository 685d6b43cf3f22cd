Portrait floorplan
==================

The portrait derivative takes the landscape core area on its side: 2,560 sites
by 487 rows (1,228.80 x 1,840.86 um) in a die of 1,288.72 x 1,899.92 um, with
the landscape's margins on each axis. The data enters low on the west edge and
leaves high on the east edge, so the macro rows run from south to north:
front end, deinterleaver banks with their channel, the two survivor banks
with the ACS channel between them, and the output buffer in the north-east
corner. We compared two arrangements of the deinterleaver band from the same
synthesized netlist, both with a spare pitch of 200 um and an offset of
(100, 120) um, at placement and at global route.

Arrangements
------------

A, the plan's first estimate (``flow/portrait.mk``)
  Deinterleaver banks 0 and 1 (MX) under banks 2 and 3 (R0) at the west edge,
  x 0 to 853 um, and the frame synchronizer and quantizer east of them. Both
  stacks of SRAMs stand against the west edge, and the output band lies east
  of the Viterbi stack.

B, banks to the east (``flow/trials/portrait_east_banks.mk``)
  The same rows with the deinterleaver banks flush with the east core edge,
  x 375 to 1,229 um, and the frame synchronizer and quantizer west of them,
  beside the sample pins. The Viterbi stack and the output buffer do not move.

Figures
-------

Setup at the slow corner from the flow's reports (ideal clocks at
placement), hold at the worst corner, gcells over capacity from the global
router's congestion reports, and the memory test's read of the output
buffer's ``A_DOUT`` from ``make stage-paths`` on the spare stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - setup WNS at placement
     - -0.555 ns (ACS start metrics)
     - -1.663 ns (packetizer count)
   * - setup TNS at placement
     - -56.3 ns
     - -32.1 ns
   * - setup after the tree and repair
     - +0.212 ns
     - +0.253 ns
   * - setup / hold at global route
     - +0.251 / +0.101 ns
     - +0.208 / +0.100 ns
   * - gcells over capacity, first / final global route
     - 3 / 2
     - 355 / 594
   * - ``A_DOUT`` to the memory test at placement
     - +0.067 ns
     - +0.100 ns
   * - port B read (``B_DOUT``) at placement
     - +0.048 ns
     - not read
   * - spare groups
     - 40
     - 39

.. figure:: portrait_arrangements.png

   Routing demand after global route, A on the left and B on the right.

In B the west end of the Viterbi stack fills up. The frame synchronizer and
quantizer take the west half of the deinterleaver band, so the deinterleaver's
read side and the depuncturer are pulled against the survivor banks' west
ends, and the congestion report lists most of its 594 gcells at x below
100 um from y 1,000 to 1,500 um. The placement paths of B are longer too: the
packetizer's and the frame synchronizer's counters lose 1.3 to 1.7 ns before
repair, against 0.55 ns at worst in A, where the ACS start metrics lead as in
the landscape block. Repair brings both to the same slack, so the decision
rests on congestion, and we routed A.

The memory test's reads of the output buffer are the closest paths of both.
The access takes 6.93 ns at the slow corner, and the comparison then has
0.07 ns (``A_DOUT``) and 0.05 ns (``B_DOUT``) in A at placement, with ideal
clocks. The test's compare logic sits in the strip under the buffer and at
the strip's east end, as planned. After the clock trees and repair the worst
of them reads +0.233 ns at global route.

Routed layout
-------------

The routed run of A moves the spare grid to an offset of (100, 175) um, so
that one row of groups lies in the strip under the output buffer. It has 39
spare groups. The flow's last report reads +0.233 ns of setup and +0.040 ns of
hold, and ``signoff run signoff/wigeon_demod_portrait.toml --only
slack,electrical,clocks`` (``build/portrait/signoff/quick1``) passed slack (36
of 36) and electrical (19 of 19). ``make clock-report OUTLINE=portrait`` gave
a core insertion of 2.347 ns and a core skew of 0.492 ns at the slow corner,
against limits of 2.7 and 0.6 ns, with the farthest core sinks in the register
file. ``make utilization OUTLINE=portrait`` gave 55.73%, and ``make
check-floorplan OUTLINE=portrait`` passed.

These figures come from the 1.4 flow, before the hand-off corrections of
release 1.5.

With the corrections
--------------------

The corrections of ``corrections_1_5.rst`` apply to the portrait unchanged,
and one more setting is its own. With ``buf_8`` at every level the layout
tool warned in placement and in the tree step that switching neighbours
could flip the core reset tree's top net, ``reset_tree_core_reset_4_1_net``,
at 0.65 of the supply. That net runs from the top buffer beside the
synchronizer (614, 847 um) to the two level-3 buffers, about 270 um to one and
630 um to the other, since the core domain spans the full height. In the
landscape block the same net is under 300 um. With ``buf_16`` at the two upper
levels (trial ``portrait_reset_top``, ``flow/trials/portrait_reset_top.mk``),
no stage warned, so ``flow/portrait.mk`` sets them.

.. list-table:: Portrait layout, 1.4 flow and release 1.5 flow
   :header-rows: 1

   * - Figure
     - 1.4 flow
     - Release 1.5
   * - sign-off setup, slow corner
     - passed (``quick1``)
     - +0.237 ns (``quick3``)
   * - sign-off hold, fast corner
     - passed
     - +0.018 ns
   * - core insertion / skew, slow (``make clock-report``)
     - 2.347 / 0.492 ns
     - 2.543 / 0.498 ns
   * - largest reset tree slew, slow (``make reset-report``)
     - 0.420 ns
     - 0.239 ns
   * - crosstalk warnings on reset or clock nets
     - not counted
     - none in any stage
   * - utilization
     - 55.73%
     - 55.90%

The core insertion grew by 0.2 ns with the corrections, as the landscape
block's did by 0.15 ns, and stays 0.157 ns inside the limit. Its latest sinks
are the holding flops of the survivor word, in the ACS channel.

The unit picture (``doc/portrait_units.png``) shows where the placer put the
logic. The front end fills the south band and the east part of the
deinterleaver band as planned, and the deinterleaver's logic is in its
channel. The Viterbi decoder fills the ACS channel and spreads into the
north-west band over survivor bank 0, which the plan had given to the register
file. The register file sits east of the ACS channel, between the output
band and the deinterleaver band, about 1 mm from its north pins. The register
port's paths meet their budgets there (sign-off slack), and the memory test's
compare logic sits in the ACS channel, nearer the survivor banks than the
strip. We left the placement as the placer chose it, since every target is
met.

Clock trunks and register-port hold
-----------------------------------

The plan for the portrait allowed for an own trunk to the core's centre on the
upper layers. We built none: the tree builder's own tree, bounded in skew as
for the landscape block, gave a core insertion of 2.543 ns and a core skew of
0.498 ns at the slow corner, inside the limits of 2.7 and 0.6 ns, and the
output and register trees, which enter on the south edge and clock logic in
the north half, kept their skew at 0.341 and 0.075 ns. The register port's
input hold, against a minimum input delay of 0 ns, needed no padding at the
port registers either: in the clean-checkout sign-off run its least slack is
+0.099 ns at the fast corner (``reg_wdata[24]``), against +0.108 ns on the
landscape block, both read from sign-off's timing tables.
