Hand-off corrections of release 1.5
===================================

Three corrections of the shared flow, made on the landscape outline: a port
buffer for ``scan_en``, the register reset's root net and the reset trees
against crosstalk, and a slew bound on every reset tree. They change placement
and the trees, so the landscape layout is new and differs from the 1.4 base.
None of them names a coordinate, and the portrait outline takes them as they
are.

"Before" is the release 1.4 layout. A rebuild of 5bb0c5f in our own folder gave
its final DEF byte for byte (digest ``62734cc9``), so its figures come from the
release build's logs and views and from the sign-off run of the release. The
reset and clock reports of this change were run again on that DEF and its
hand-off parasitics. "After" is ``build/flow`` (final DEF ``d55ff5f8``), with
its views, and the sign-off slack, electrical and clock checks in
``build/signoff/fix_final``.

Runs
----

Each trial ran in a folder of its own from the same synthesized netlist. The
trials were judged at placement and global routing. ``trial_roots``,
``trial_final_a`` and the final run were routed as well, and
``trial_logic_held`` gave the final DEF again.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset tree cells, leaves first
     - Other change
     - Net that the router named, at placement / tree step / global route
   * - release 1.4
     - buf_2, buf_4, buf_8, buf_8
     -
     - ``_01176_``: 0.72 (8 nets) / 0.72 (7) / 0.71 (3)
   * - ``trial_roots``
     - as 1.4
     - short root nets, double spacing
     - core tree level 2 (``reset_tree_core_reset_2_9_net``): 0.69 (6) / 0.69 (5) / 0.66 (2)
   * - ``trial_l2buf8``
     - buf_2, buf_8, buf_8, buf_8
     -
     - the same net: 0.66 (2) at placement
   * - ``trial_ndrwidth``
     - buf_2, buf_8, buf_8, buf_8
     - double width as well
     - the same net: 0.63 (1) / 0.63 (2) / 0.63 (1)
   * - ``trial_l2buf16``
     - buf_2, buf_16, buf_8, buf_8
     -
     - the same net: 0.63 (1) / 0.63 (2) / none
   * - ``trial_leaf4``
     - buf_4, buf_8, buf_8, buf_8
     -
     - the same net: 0.63 (1) at placement
   * - ``trial_leaf8``
     - buf_8 at every level
     -
     - none / none / none
   * - ``trial_final_a``
     - buf_8 at every level
     - routed, signed off for slack
     - none; the repairs shrank the logic buffer to buf_1
   * - ``build/flow``
     - buf_8 at every level
     - logic buffer held as built
     - none / none / none

The figure is the share of the supply by which the router's repair estimates
that switching neighbours could move the named net. Each warning names only
its worst net, and the count of such nets is in brackets.

Scan enable port
----------------

In release 1.4 the port drove the top inverter of its own tree directly. That
inverter (``inv_8``) stood at the centre of the tree, about 1.3 mm from the
pin on the south edge, so the port carried the long wire, an antenna diode and
the inverter's 21 fF.

The tree builder now places a port buffer at the pin, the cell after the
tree's levels in ``SCAN_ENABLE_CELLS`` (``buf_2``), and moves the tree's top
inverter beside it, where it drives the long wire. The port buffer, its net
and the tree are dont_touch. The placement stage no longer counts a held cell
among the repair's buffers that it keeps as port buffers.

.. list-table:: ``pin(scan_en)`` capacitance in the Liberty views (pF)
   :header-rows: 1

   * - Corner
     - Release 1.2
     - Release 1.4
     - Release 1.5
   * - slow
     - 0.0278
     - 0.1560
     - 0.0058
   * - typical
     - 0.0277
     - 0.1430
     - 0.0056
   * - fast
     - 0.0276
     - 0.1301
     - 0.0054

Most inputs load 0.003 to 0.009 pF in the 1.4 views. Shift mode stays met
(sign-off setup at the slow corner +26.996 before and +27.039 ns after, hold
below), and ``make scan-check`` shifted all eight chains. ``make
views-lef-pins`` found the 143 pins of the LEF equal to release 1.2's.

Register reset root and crosstalk
---------------------------------

The layout tool's repairs warned in placement, the tree step and global routing
that switching neighbours could flip a net ahead of set or reset pins, and
named ``_01176_`` at 0.72 of the supply. That net is the output of
``_30452_``, the test-mode multiplexer behind ``u_clock.u_reg_reset``, which
the placement log names as the root of the register domain's tree. The net is
therefore the register domain's reset root, and a pulse on it resets the whole
domain.

- Driver: ``sg13g2_mux2_2``.
- Loads: the tree's top buffer (``buf_8``) and seven gates of the register
  file (six ``nand2_1`` and a ``nand2b_1``) that feed the enables of seven of
  its clock gates.
- Length: the loads spread over 544 um (half perimeter), 430 um of it north
  to south. The flow's extraction of the routed layout gives 78.3 fF of wire.
- Neighbours: 34.9 fF of that couples to about 40 nets. The largest are data
  of the register port (``u_regs.word_reg[1]`` 5.2 fF, ``u_regs.wdata_reg[1]``
  3.4 fF), on the 50 MHz register clock. Clock nets add under 1 fF.

The fix works at each cause.

- Root net. The builder now keeps each root net to two loads beside the
  synchronizer's output cell: the tree's top buffer, and a buffer of the
  tree's top cell (``buf_8``) for the logic that reads the reset. Both are
  placed at the root cell and held as built. The register root now carries
  2.3 fF of wire and 0.2 fF of coupling over 15 um. In ``trial_final_a`` the
  repairs had shrunk the logic buffer to ``buf_1`` on its 88 fF net, so it is
  held too.
- Spacing. The root net, the logic net and every tree net above the leaves
  (32 nets) get a rule of double spacing on every layer (``create_ndr
  -spacing *2``, 0.42 um on Metal2 to Metal5). On the 25 tree nets that both
  layouts share, the coupled share of the extracted wire fell from 36% to 32%,
  and single nets range from 7% to 46%.
- Drivers. With the root short, the router named a level-2 net of the core
  tree, which drives seven leaves over 522 um (half perimeter). A stronger
  level-2 driver moved the figure only from 0.69 to 0.66 (``buf_8``) and 0.63
  (``buf_16``), and double width took it to 0.63 as well. The leaf cell
  decided it. With ``buf_8`` leaves no stage warns about a reset net, so every
  level of every tree is now ``buf_8``.
- Clock trunks. The tree builder already gives the upper half of each
  clock's levels its own rule, with 0.38 to 0.56 um of spacing on Metal2 to
  Metal5 (50 nets here, 66 in 1.4). We left it so. No stage warned about a
  clock net before or after.

There is no shielding command, so no net is shielded.

``make crosstalk-warnings`` counts the warnings of this kind in every stage
log, with the net that each names, and sorts that net as reset (it reaches a
set or reset pin through buffers alone), clock or other from the stage's DEF.
It fails on a warning that names a reset or clock net, on a warning of this
kind in another form, and on a log or DEF that cannot be read. ``make
crosstalk-warnings-bad`` adds a warning on the register tree's top net and
one in no known form to copies of the logs, and the count failed on both.

.. list-table:: Crosstalk warnings by stage
   :header-rows: 1

   * - Stage
     - Release 1.4
     - Release 1.5
   * - placement
     - 1, reset net ``_01176_`` (0.72, 8 nets)
     - 0
   * - spares
     - 0
     - 0
   * - clock trees
     - 1, reset net ``_01176_`` (0.72, 7 nets)
     - 1, other net ``net4340`` (SRAM input slew, 2 inputs)
   * - global route
     - 1, reset net ``_01176_`` (0.71, 3 nets)
     - 0
   * - floorplan, scan, stitch, detailed route, final
     - 0
     - 0

The warning that stays in the tree step is about a data net. Switching
neighbours could push the self-test address input ``A_BIST_ADDR[4]`` of
deinterleaver bank 3 to 0.418 ns of slew, where the repair aims under
0.357 ns. Global routing's repair gives that pin a buffer of its own and
warns no more, and sign-off's slew check passed every SRAM input (worst
0.319 ns against 0.595 ns).

Reset tree slew
---------------

The reset report now takes the slew at every load of a tree's nets, the
buffers and the root's other loads as well as the reset pins, and fails a tree
whose largest slew exceeds ``RESET_TREE_MAX_SLEW`` (0.536 ns) at either
corner. That bound keeps 10% under 0.595 ns, the slow corner's tightest limit
in the design, which belongs to the SRAM inputs. The cells' own limit at the
reset pins is 2.507 ns. ``make reset-report-bad`` now also runs the report with
a bound of 0.05 ns, and it failed on every tree (``MISS: core_reset: slew 0.208
ns at reset_tree_core_reset_2_7/A is over the bound of 0.05 ns``).

The 0.584 ns of the record "Reset trees, tie cells and the scan enable tree"
came from the layout of that record. On the 1.4 release layout the report
reads 0.372 ns on the core tree. The largest slew of any tree was 0.383 ns, at
a logic load of the register root, which the old report did not read.

.. list-table:: Reset trees at the slow corner (ns), release 1.4 / release 1.5
   :header-rows: 1

   * - Tree
     - Largest slew
     - Latest arrival
     - Recovery slack
     - Removal slack
   * - core
     - 0.372 / 0.208
     - 4.053 / 3.804
     - 5.787 / 6.270
     - 1.335 / 1.023
   * - register
     - 0.383 / 0.171
     - 3.197 / 2.799
     - 17.310 / 17.803
     - 1.576 / 1.157
   * - output
     - 0.192 / 0.083
     - 2.451 / 2.332
     - 34.571 / 34.766
     - 0.933 / 0.767
   * - sample
     - 0.185 / 0.081
     - 2.316 / 2.330
     - 65.984 / 66.214
     - 1.071 / 0.810
   * - sample pin
     - 0.066 / 0.066
     - 1.828 / 2.011
     - 66.585 / 66.586
     - 0.634 / 0.633

At the fast corner the largest slews went from 0.142, 0.150, 0.080, 0.075 and
0.028 ns to 0.110, 0.097, 0.037, 0.036 and 0.028 ns, and the least removal
slack of the core tree from 0.486 to 0.380 ns.

Timing, clocks and area
-----------------------

.. list-table:: Sign-off slack (ns), release 1.4 / release 1.5
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.220 / +0.265
     - +3.436 / +3.456
     - +5.156 / +5.184
   * - hold, func
     - +0.178 / +0.223
     - +0.109 / +0.102
     - +0.038 / +0.037
   * - setup, shift
     - +26.996 / +27.039
     - +27.733 / +27.757
     - +28.157 / +28.172
   * - hold, shift
     - +0.314 / +0.301
     - +0.177 / +0.170
     - +0.092 / +0.088
   * - recovery
     - +5.787 / +6.270
     - +6.767 / +7.023
     - +7.294 / +7.422
   * - removal
     - +0.634 / +0.633
     - +0.366 / +0.366
     - +0.221 / +0.221

The worst recovery path starts at the core synchronizer, and the least
removal slack is the sample pin's synchronizer into ``u_capture.toggle_reg``,
a direct connection in both layouts. The electrical
check found no pin over a slew, capacitance or fanout limit, and every port
meets a buffer. The clock check passed (clock slew 88.6 and 87.5 ps).

``make clock-report`` at the slow corner: core skew 0.506 / 0.471 ns and core
insertion 2.155 / 2.306 ns (limit 2.7), output skew 0.385 / 0.332 ns,
register 0.097 / 0.059 ns, sample 0.048 / 0.055 ns. ``make utilization``: 55.69%
/ 55.86%. Detailed routing ended with no violation. ``make check-floorplan``
passed, and ``make equiv-run`` proved the placed netlist with its chains
(``3_spares.v``) equal to the RTL.

.. list-table:: Cell area by kind (``make cell-kinds``, um2)
   :header-rows: 1

   * - Kind
     - Release 1.4
     - Release 1.5
   * - Reset trees
     - 173 cells, 1,742
     - 173 cells, 4,081
   * - Scan enable tree
     - 998 cells, 5,494
     - 999 cells, 5,503
   * - Clock buffers
     - 1,929 cells, 21,013
     - 2,002 cells, 22,243
   * - Hold and delay cells
     - 256 cells, 3,288
     - 295 cells, 3,863
   * - All cells
     - 41,709 cells, 725,043
     - 41,805 cells, 728,921

The two logic buffers count among the repair buffers. At 56% the layout now
leaves 3,171 um2 of room, against 7,049 um2 in release 1.4.

Not checked
-----------

- At the time of this record only sign-off's slack, electrical and clock
  checks had run on the new layout. The whole sign-off of both outlines, with
  the views read and compared, the base checks and the crosstalk count among
  the own checks, is in ``release.rst``.
- The router's warnings are estimates. The extracted coupling of the tree nets
  fell less than the warnings did, and no crosstalk analysis checked the
  routed layout.
- ``scan_in[4]`` and ``scan_in[6]`` still load 0.11 pF at the slow corner
  (0.14 and 0.13 pF in 1.4), through long wires to their chains.
