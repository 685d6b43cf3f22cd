Metal-only ECO stage (draft)
============================

Revision 1.3 changes the function by metal alone on the release 1.2 base. We
built the stage that makes such a change and the checks that read its lists,
and tried them with a small trial patch of our own
(``tests/cases/eco_trial.eco``). The flywheel patch itself is not written
yet, so nothing below is a figure of revision 1.3.

The stage
---------

``make eco`` rebuilds the 1.2 base where its inputs changed, runs the base
check against ``runs/base_digests.txt``, ``runs/base_instances.txt`` and the
tool versions of the tool notes, and stops on any difference. Only then does
it copy ``build/flow/6_final.odb`` to ``build/eco/flow/6_base.odb`` and run
``flow/eco.tcl`` on it with the patch named by ``ECO_PATCH`` (default
``eco/flywheel.eco``). Nothing is written into ``build/flow``. The stage has
a ``.sum`` record like the other stages and runs again only when the base
database, the base chain list, the patch, the script or a setting changes.
Its settings are in ``flow/eco.mk``.

The script runs these steps:

- It finds the frame synchronizer's cells by name (``u_demod.u_frame_sync.*``)
  and the spare groups whose centroid lies within ``ECO_GROUP_REACH``
  (265 um) of one of them. A group's domain is the clock port that its flop's
  clock pin traces back to.
- It reads the whole patch and checks it before it changes anything: kinds,
  pins of each kind's cell, nets of the base, outputs only onto new nets, a
  rewired pin only on an existing cell, and one driver and at least one load
  for each new net. Every fault is printed before the stage stops.
- Rewired pins move first. Each ``flop`` and ``gate`` line then takes the
  free spare of its kind nearest the centroid of the pins already on its
  nets, and a flop takes only a group on ``clk_core``. Named pins leave their
  tie nets, and a ``tie:`` pin moves to the group's tie net of that level.
- The taken flops go into the ``clk_core`` chain at the chained flop nearest
  to them, ahead of it, by metal: scan data from that flop's scan data net,
  scan enable from its enable net, and that flop's scan data from the last
  taken flop's Q.
- Only the nets whose pins changed lose their wires, and they are routed
  again by an incremental global route and a detailed route. Antennas are
  cured with metal bridges alone, since a diode would be a new cell.
- With the router's extraction, a register input or rewired pin that the
  change joined to a net and whose hold slack is below ``ECO_HOLD_MARGIN``
  (0.03 ns) gets the nearest free delay cell of a taken group, and the delay
  cell's nets are routed in a second round.
- The stage stops if any instance was added, removed, moved, turned or
  resized, fill included, against the instance table of the base.
- It writes ``6_final.odb``, ``.def``, ``.v`` and ``.spef``, the chain list
  ``scan_chains.txt`` (the base's format, with the taken flops inserted) and
  ``spares_taken.txt`` (instance, patch name, kind, group, place), and times
  func and shift at the slow and fast corners with the extracted wires.

Make then merges the GDS with ``flow/gds.py``, writes the slow, typical and
fast parasitics with ``flow/extract.tcl`` as for the base's hand-off views,
and compares the ECO DEF with the base DEF (``scripts/def_changes.py``): the
components, pins, grid and rows must be equal, and every net whose
connections or wires differ is listed with the layers that changed. A via
counts on its cut layer and on both metal layers of its enclosures.

Trial patch
-----------

The trial takes two flops that follow the sign bits of the two registered
rotation scores on each decision, through two multiplexers, and moves the
first inverter of ``score_valid`` onto a copy of ``score_valid`` through two
spare inverters, which leaves the function as it was. It was run with
``make eco-checks ECO_PATCH=tests/cases/eco_trial.eco``.

Eleven groups lie within 265 um of the frame synchronizer, eight of them on
``clk_core``. The stage took six cells of ``spare_deinterleaver_4`` and
``spare_deinterleaver_3`` and put both flops into chain 4 ahead of
``u_demod.u_frame_sync.count_0_i[2]`` (position 707), which made the chain
1,048 flops long:

::

   eco: seen_0       flop        takes spare_deinterleaver_4_flop   at (792.00, 1071.63), 231.1 um from its pins
   eco: seen_1       flop        takes spare_deinterleaver_3_flop   at (565.92, 1071.63), 244.0 um from its pins
   eco: next_0       mux2        takes spare_deinterleaver_4_mux2   at (812.16, 1064.07), 171.6 um from its pins
   eco: next_1       mux2        takes spare_deinterleaver_3_mux2   at (581.76, 1071.63), 187.4 um from its pins
   eco: valid_n      inv         takes spare_deinterleaver_4_inv_a  at (799.92, 1075.41), 207.1 um from its pins
   eco: valid_copy   inv         takes spare_deinterleaver_4_inv_b  at (801.36, 1075.41), 116.2 um from its pins
   eco: hold needs no delay cell, every joined register input meets ECO_HOLD_MARGIN (0.03 ns)

Nineteen nets changed their connections: six new nets, the six tie nets of
the two groups, and ``score_0[6]``, ``score_1[6]``, ``score_valid``,
``decision_valid``, ``count_0_i[1]``, the reset net ``net4200`` and the scan
enable net ``net491``. The wires of exactly these 19 nets changed, and no
other net was moved. Their shapes changed on Metal2 (19 nets), Metal3 (18),
Metal4 (9) and Metal5 (9), and on Via1 to Via4. Metal1 changed only in the
enclosures of the Via1 cuts. Detailed routing left no violation and found no
antenna violation.

.. list-table:: Worst slack of the trial layout (ns)
   :header-rows: 1

   * - Check
     - Base, sign-off
     - Trial, the stage's own timing
     - Trial, sign-off slack check
   * - setup, func, slow
     - +0.300
     - +0.299
     - +0.300
   * - hold, func, fast
     - +0.062
     - +0.071
     - +0.058
   * - hold, func, slow
     - +0.201
     - +0.163
     - +0.201
   * - setup, shift, slow
     - +26.597
     - +26.717
     - +27.289
   * - hold, shift, worst corner
     - +0.080
     - +0.071 (fast)
     - +0.058 (fast)

The base column is the 1.2 sign-off run of the README. The sign-off column
is ``signoff run --only slack`` on a scratch configuration in the build
folder that points at the trial DEF and GDS (4 min 19 s). In both modes the
worst hold of the trial is the new scan step from
``spare_deinterleaver_3_flop/Q`` into ``count_0_i[2]/SCD``: +0.071 ns with
the router's extraction and +0.058 ns at sign-off. Setup did not move.

With ``ECO_HOLD_MARGIN=0.1`` in a folder of its own the same patch padded
that scan step with ``spare_deinterleaver_3_dlygate4sd3``, 163.6 um from the
pin, in a second routing round of three nets, and the fast-corner hold went
back to +0.073 ns (func) and +0.097 ns (shift) by the stage's own timing. It
changed 20 nets on the same layers.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Result on the trial
     - Wall time
   * - ``make eco`` from a built base
     - stage 44 s; whole target 2 min 12 s with the base check, GDS merge,
       three extractions and the DEF comparison (26 s)
     - 
   * - ``make eco`` with nothing changed
     - base check only
     - 15 s
   * - ``eco-scan-check``
     - PASS: 6,300 flops in the chains (6,298 of the base and 2 taken), 31
       spares out of them; chain 4 shifted through 1,048 flops
     - 27 s
   * - ``eco-spare-report``
     - PASS at both corners: 33 groups, 6 cells taken, both taken flops timed
       as group flops
     - 68 s
   * - ``eco-check-floorplan``
     - passed: chain 4 of 1,048 flops joined by metal, 33 full groups
       counting the 6 taken cells
     - 55 s
   * - ``eco-x-check``
     - PASS on the RTL and on the trial's netlist
     - 29 s
   * - ``eco-bad``
     - failed as it must, with all seven faults of ``eco_trial_bad.eco``
       and no layout written
     - 12 s
   * - ``eco-base-bad``
     - the base check failed on a changed DEF digest and the stage did not
       run
     - 18 s
   * - ``eco-changes-bad``
     - the comparison failed on a taken flop moved one site
     - 30 s
   * - ``eco-scan-check-bad``, ``eco-spare-report-bad``,
       ``eco-check-floorplan-bad``
     - each failed, as it must, on the list without
       ``spare_deinterleaver_4_flop``: a chained flop in no chain of the base
       and not taken; a group with no flop; a group without its planned
       flop
     - 22, 34 and 48 s

The last ``make eco-checks`` ran all of these in 7 min 26 s, the stage
itself included, because the script had changed since the run before. It wrote the
same ECO DEF as the runs before it (SHA-256 ``194b7c04...``), which is the
DEF that the sign-off slack check read.

The X check reads neither list, so it has no bad variant of its own. The
base targets ``scan-check``, ``scan-check-spare-bad``, ``spare-report``,
``spare-report-bad``, ``check-floorplan`` and ``check-floorplan-spare-bad``
passed on the base after the changes to the shared scripts.

Two faults in the checks came out and were fixed. The floorplan check had
only ever read placed DEFs, and its layer check stopped on the first routed
wire; it now reads routed wires path by path. The spare report printed its
table in one piece, and the open tool's log repeated parts of that print
once the table grew by a column; it now prints a line at a time, and the
report file was right all along.

Views and checks of the change
------------------------------

The hand-off views and the layout checks of the base read the final layout
from ``FINAL_DIR``, which is ``build/flow`` unless set. The ``eco-*``
targets run the base's rules again with ``FINAL_DIR=build/eco/flow`` and
views in ``build/eco/views``, so the change's views and checks are made
exactly as the base's, and no stage rule of the base runs in the change's
folder. The chip holds the 1.2 abstract, so ``eco-lef-pins`` also compares
the change's LEF with the base's (``scripts/compare_lef_pins.py``): outline,
and every pin's direction, use, layer and rectangles.
``eco-utilization`` requires every area figure of the utilization report to
equal the base's, since the change adds no cell.

On the trial layout, each target in its own make call (``ECO_PATCH`` set to
the trial patch, 4 threads):

.. list-table::
   :header-rows: 1

   * - Target
     - Result on the trial
     - Wall time
   * - ``eco-views-compare``
     - PASS: every Liberty view within 3.2 ps (slow), 1.5 ps (typical) and
       1.1 ps (fast) of the flat netlist; 143 of 143 LEF pins equal to the
       base's, antenna figures unchanged
     - 137 s
   * - ``eco-clock-report``
     - PASS: core skew 0.485 ns and insertion 2.289 ns at the slow corner,
       0.191 ns and 0.924 ns at the fast one, the base's figures; 25 spare
       flops on ``clk_core`` where the base has 27
     - 99 s
   * - ``eco-utilization``
     - PASS: 55.99%, 731,880 um2 in 43,216 cells, equal to the base
     - 46 s
   * - ``eco-views-compare-bad``, ``eco-lef-pins-bad``,
       ``eco-utilization-bad``
     - each failed, as it must: the fast view's ``out_ready`` hold raised by
       50 ps; ``out_valid`` on the west edge and VDD on Metal5; the layout
       without ``spare_deinterleaver_2`` (43,200 cells, 731,675 um2)
     - 63, 36 and 34 s

Two of the change's checks fail on the trial, neither because of the change's
layout:

- ``eco-memtest-ir`` runs the 1.3 bench on the trial's netlist, which has no
  flywheel, and the registers run fails there (``FRAME_COUNT while frame 1
  coasts: address 030 reads 00000001, expected 00000002``), so power and IR
  were not measured (176 s). It can pass only on the flywheel patch.
- ``eco-views-read`` against ``signoff run --only slack`` of the change's
  configuration (36 of 36 items passed, 250 s) failed on the shift mode's
  output setup to ``scan_out[7]``: 26.6158 ns from the views against
  26.5970 ns from sign-off at the slow corner, and 27.5378 against 27.5250 ns
  at the typical one, over the 10 ps tolerance. ``make views-read`` on the
  base against the 1.2 release run gives exactly the same two misses, so the
  difference is the base's and is not caused by the change. Every other
  figure agreed within 10 ps.

``eco-x-check`` had a fault that came out here. It ran the X check in a
make call with the patched ``design.json`` and the change's netlist as a
target of the ECO stage, so the call went through the base check and the
base's stages with the patched RTL as their sources. Once the patched copy
was newer than the base's netlist, it synthesized the patched RTL into
``build/synth`` and rebuilt the base from it, and the base check failed on
73 differences. The target now gives the X check a copy of the change's
netlist, and with the patched sources newer than the base's netlist it
passed on the RTL and on the netlist, with ``build/synth`` and
``build/flow`` unchanged. The other existing checks of the change passed
again on the trial (scan check with chain 4 at 1,048 flops, spare report at
both corners, floorplan check) and their bad variants failed as they must.

``signoff run signoff/wigeon_demod_eco.toml --only frozen,placement,routing``
on the trial found no cell added, removed, resized or moved, and 19 nets
rerouted. Placement and routing passed (no router violation, nothing above
Metal5). The first ``[frozen]`` table named Metal1 to Metal5, Via1 to Via4
and Cont as layers that must not change, so the check failed on every layer
that carries the change. Its layers are now Cont, TopVia1, TopMetal1,
TopVia2 and TopMetal2, and its ``keep`` list adds ports, the clock tree and
the pin order. With these the check passed all 11 items (112 s).

``make signoff`` now runs ``base-signoff`` (the base's own checks and
sign-off run, as before) and then ``eco-signoff``: the change's own checks
(``ECO_OWN_CHECKS``, the bad variants among them) and ``signoff run
signoff/wigeon_demod_eco.toml`` into ``build/signoff/wigeon_demod_eco``.
``eco-signoff`` also depends on ``eco-synth``, the synthesis of the patched
RTL that ``files.synth`` names. Neither ``make signoff`` nor
``eco-signoff`` was run whole.

Each configuration has rows of its own in ``runs/signoff.csv``, under its
name (``wigeon_demod`` and ``wigeon_demod-eco``). A run with ``--record``
rewrites only the rows of its own name, so ``make signoff
SIGNOFF_FLAGS=--record`` records both levels. The change's configuration has
no rows yet, and its ``record`` check fails until one such run is committed.

Not tested
----------

- The flywheel patch, its RTL patch and its reference netlist, and the
  equivalence of the ECO netlist with the patched RTL.
- The sign-off run beyond the slack, frozen, placement and routing checks:
  DRC, LVS and antennas were not run on the trial.
- The rerun on DRT-1231 and the antenna repair by bridges after the route:
  neither occurred, so both paths are unexercised.
- A patch that empties a tie net or splits a group. The checks then place
  an unloaded tie cell, or the parts of a group, by their names; no trial
  did this.
- The greedy choice places each line from the pins already on its nets, in
  patch order, so a flop whose only placed pin is a wide reset net can land
  far from its logic (231 and 244 um in the trial).

On the 1.4 base
---------------

Release 1.4 is the base of the next metal-only change, and ``ECO_PATCH`` now
has no default. Cell names change with every synthesis, so the trial patch's
rewired pin was moved from ``_32606_/A`` to ``_31497_/A``, the inverter on
``u_demod.u_frame_sync.score_valid`` in the 1.4 netlist. On the 1.2 name the
stage would have moved the first input of an unrelated NAND gate, which it
cannot tell from the patch. We ran ``make eco-checks
ECO_PATCH=tests/cases/eco_trial.eco`` on the 1.4 layout of 5dfbfc5 (built
from 871fbcd's layout inputs). The base check passed, the stage took
2 spare flops and 4 gates of ``spare_deinterleaver_3`` and ``_4``, changed the
connections of 19 nets and the wires of 23, and every check on the result
passed, each bad input failing as it should:

::

   base check: PASS (121938 instances, DEF, GDS and tool versions as recorded)
   def changes: PASS
   scan-check: PASS, 8 chains
   spare report: PASS
   x-check: PASS

The equivalence checks of the trial were not run on the 1.4 base.

On the 1.5 landscape base
-------------------------

Release 1.5 changes the landscape layout and records it as a new base. The
synthesized netlist is byte-identical to release 1.4's, so the trial patch's
names still hold. We ran ``make eco-checks
ECO_PATCH=tests/cases/eco_trial.eco`` on the 1.5 layout of 7301453. The base
check passed against the new record (121,540 instances), the stage took the
same 2 spare flops and 4 gates of ``spare_deinterleaver_3`` and ``_4``,
rerouted 19 nets in one round and needed no delay cell (least hold 0.121 ns
at a scan input), and every check on the result passed, each bad input
failing as it should:

::

   base check: PASS (121540 instances, DEF, GDS and tool versions as recorded)
   def changes: PASS
   scan-check: PASS, 8 chains
   spare report: PASS
   x-check: PASS

No metal-only stage exists for the portrait outline yet. Its base record and
spare groups are in place, and the stage would need the portrait's folders.
