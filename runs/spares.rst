Spare cells and area (release 1.2)
==================================

Release 1.2 adds spare-cell groups for metal-only changes in the die, pins
and SRAM places of release 1.1 (``doc/integration.rst``, "Spare cells").
Release 1.1 left 1,161 um2 below 56%, and 40 groups take about 8,000 um2, so
area had to be found first. Every figure below is ``make utilization`` on a
routed layout unless the row says otherwise, and each lever was built through
the whole flow from the stage that it changes.

Area found
----------

The largest gain came from the RTL. Synthesis had joined 72 equal registers
and dropped 52 constant ones, and the register-by-register comparison with
the RTL then had to pair them by inference (``runs/release.rst``, "Release
1.1 on a second clean checkout"). Once the RTL holds each of these registers
only once, synthesis keeps every register that is left, under its RTL name.
The memory test drives all seven memories from one register per input and
feeds every comparator from one expected-data pair, the matched filter reads
its coefficient table behind a 3-bit step register instead of holding the
coefficients, the quantizer takes its stage strobes from the timing recovery,
and the decoded-bit count is held in bytes. Synthesis went from 37,545 to
37,397 cells and 2,625 um2 less area. The routed layout lost 7,786 um2, more
than synthesis did, because 19 fewer scan flops (63.5 um2 each) and their tie,
tree and repair cells went with the registers.

The other levers were tried on that netlist, without spares, and none was
kept:

.. list-table:: Levers on the 1.2 netlist
   :header-rows: 1

   * - Layout
     - Cells um2
     - Utilization
     - Setup / hold (flow, ns)
     - Kept
   * - release 1.1 (df542aa)
     - 730,931
     - 55.95%
     - +0.326 / +0.059 (sign-off)
     - 
   * - RTL without equal or constant registers
     - 723,145
     - 55.60%
     - +0.292 / +0.057
     - yes
   * - placement density 0.70 instead of 0.62
     - 725,261
     - 55.70%
     - +0.339 / +0.089
     - no
   * - clock clusters up to 150 um instead of 100 um
     - 723,329
     - 55.61%
     - +0.308 / +0.069
     - no
   * - hold margin 0.05 ns instead of 0.1 ns
     - 722,984
     - 55.60%
     - +0.291 / +0.047
     - no, 161 um2 for half the margin
   * - register policy that keeps every register in synthesis
     - +9,740 at synthesis
     - not laid out
     - 
     - no
   * - synthesis goal area
     - the same netlist as balanced
     - 
     - 
     - no
   * - repair inside timing-driven placement left to repair_design
     - 717,231 at placement, against 706,952
     - judged at placement
     - 
     - no
   * - timing-driven placement from the first placement (synthesis buffers
       kept), with spares
     - 732,528
     - 56.02%
     - 
     - no

The repair inside timing-driven placement adds about 33,800 um2, and the
scan flops 14.5 um2 each over plain flops, about 91,000 um2. Neither can go,
and no setting of the placement or the tree gave area back.

Pitch and count
---------------

.. list-table:: Spares on the 1.2 netlist
   :header-rows: 1

   * - Spares
     - Groups
     - Cells um2
     - Utilization
     - Farthest cell from a group
   * - none
     - 0
     - 723,145
     - 55.60%
     - 
   * - 200 um pitch from (100, 100), one tie cell of each level
     - 39
     - 733,357
     - 56.06%, over
     - 259 um at placement
   * - 230 um pitch from (115, 150), two tie cells of each level
     - 33
     - 731,880
     - 55.99%
     - 265 um

At a 200 um pitch the spares added 10,212 um2 for 7,430 um2 of group cells.
The rest is mostly clock buffers, since the core tree was built anew with 31
more sinks on the root-gated clock, and hold and slew buffers that came with
the legalized cells. A group therefore costs about
265 um2 in the routed layout, and the 8,947 um2 left at 56% hold about 33.

The group's tie-low cell held 25 inputs in the first layout. Sign-off's fanout
check passed it, but the kit's fanout limit of 8 holds tie outputs too, so the
group now has two tie cells of each level (205 um2 a group), and the floorplan
check fails on a spare tie cell that holds more than 8.

The pitch of 230 um gives 29 to 33 groups, depending on the offset. The stage
alone was run at nine offsets from 80 to 150 um in each axis, and (115, 150)
gave the most groups and the smallest spread, 266 um. Its grid rows cross the
deinterleaver channel, so the channel's four groups are grid groups. Pitches
of 220, 240 and 250 um gave 31, 29 and 24 groups with spreads of 339, 342 and
454 um from the default offset. The set of 33 is below the 200 um pitch that
the plan asks for (39 groups in this floorplan). Each region and channel holds
at least two groups, and each non-core clock two flops.

Layout
------

The routed layout of commit a32fcf8, built by ``make final``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 layout
     - Run
   * - utilization
     - 55.95%
     - 55.99%
     - ``make utilization``
   * - setup, slow corner, func
     - +0.326 ns
     - +0.300 ns
     - ``signoff run --only slack`` with its own output folder
   * - hold, fast / slow corner, func
     - +0.059 / +0.210 ns
     - +0.062 / +0.201 ns
     - the same
   * - setup / hold in shift
     - +26.483 / +0.082 ns
     - +26.597 / +0.080 ns
     - the same
   * - core skew and insertion, slow
     - 0.408 ns, 2.360 ns
     - 0.485 ns, 2.289 ns
     - ``make clock-report``
   * - core skew and insertion, fast
     - 0.172 ns, 0.956 ns
     - 0.191 ns, 0.924 ns
     - the same
   * - spare flops' insertion, slow
     - 
     - 1.120 to 2.212 ns, inside each domain's spread
     - ``make spare-report``

``make scan-check`` shifted all eight chains (6,298 flops) and counted 33
spare flops outside them. The floorplan check holds the counts per region and
channel and the spread of 280 um, and failed with one group of the
deinterleaver channel removed. Sign-off's structure, equivalence, crossings,
electrical, grid and antenna checks passed on this layout.

Not checked
-----------

- No spare has been taken into use by an ECO yet.
- The offset was chosen from nine points at one pitch. It maximises the count
  and the spread of this placement only.
