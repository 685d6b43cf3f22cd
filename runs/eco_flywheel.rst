=====================================================
Release 1.3: the flywheel as a metal-only change
=====================================================

Release 1.3 gives the frame synchronizer its flywheel (the specification,
"Frame format") by metal and via layers alone, on the database of release 1.2.
The RTL change is ``eco/frame_sync.patch``. The layout change is the patch of
spare cells ``eco/flywheel.eco``, which ``flow/eco.tcl`` applies to a copy of
the rebuilt 1.2 database after ``make base-check`` has compared that database
with the recorded digests and tool versions. The reason for the change, and
the weak-signal figures before and after it, are in ``runs/weak_signal.rst``.

The patch
=========

The base netlist is left as it is and two of its nets are replaced at their
loads. The 1.2 logic then does most of the work by itself:

- The load of the descriptor, frame count, position and loss
  (``_03329_``, the complement of decide and found in the base) becomes
  decide and continued, where continued also holds in lock for a score of 48
  or while fewer than two unique words have been missed.
- The decide input of the position counter also takes the relock decision
  while coasting.
- New logic drives ``frame_start``, ``frame_end`` and ``frame_abort``, the
  halt term of the abort also covers a coasted frame, the rotation load also
  needs a passing score, and ``uw_lost`` waits for the third miss.
- Two spare flops hold the miss count, each with a hold multiplexer that
  selects on a decision or a halt. Their reset pins are on the frame lock's
  reset leaf (``net4268``, three loads before the change), and they are linked
  into core chain 4 ahead of ``count_0_i[2]``, with scan enable on that
  chain's enable net.

The verify score needs no comparator. The base already holds, for each
rotation pair, two nets whose AND means a score from 17 to 47, so one NAND
gate per score gives the verify bit.

.. list-table:: Spare cells taken (``build/eco/flow/spares_taken.txt``)
   :header-rows: 1

   * - Group
     - Cells
   * - ``spare_deinterleaver_4``
     - the load (a21oi, inv), verify terms (2 nand2, nor2, inv, nor2),
       coast-or-verify (mux2, o21ai), found inverted (xor2), miss count bit 0
       (flop)
   * - ``spare_deinterleaver_3``
     - expected decision (a21oi, nor2, mux2), decision in lock (nand2, nor2),
       passing score (xor2), rotation load (nand2, inv), relock decision
       (o21ai, inv), miss count bit 1 (flop)
   * - ``spare_deinterleaver_2``
     - miss count update and bit 1 (2 inv, nand2, mux2, nor2)
   * - ``spare_register_file_1``
     - continued, coast hold, frame start and frame end (2 nand2, a21oi,
       2 inv, o21ai, mux2, 2 nor2)
   * - ``spare_register_file_2``
     - miss count step and bit 0 (nand2, 2 nor2, mux2, o21ai, 2 inv)
   * - ``spare_front_end_14``
     - frame abort (a21oi, mux2), lock and halt copies (nand2, 2 inv)
   * - ``spare_output_band_1``
     - unique-word window of the halt abort (mux2, inv)

That is 48 gates and 2 flops of 7 groups, and 16 pins of base cells moved. No
delay cell was needed, because no register input that the change joins came
within ``ECO_HOLD_MARGIN`` (0.03 ns) of a hold miss. The plan expected about
40 to 50 gates from the front end. The frame synchronizer's control logic sits
in the deinterleaver channel, however, and only ``spare_deinterleaver_3`` and
``spare_deinterleaver_4`` lie within 250 um of it. The gates of groups on the
register and output clocks are used as plain logic, and both flops come from
groups on the root-gated core clock.

Nets and masks
==============

``scripts/def_changes.py`` compares the ECO DEF with the base DEF. Components,
pins, rows, special nets and fill are equal. 100 nets changed their
connections (the 50 new nets, the tie nets of the taken cells and the base
nets that gained or lost a pin), and 101 nets have changed wires, one of them
(``u_regs.config_transfer[24]``, on Metal2) only moved aside by the router.

.. list-table:: Layers whose shapes changed
   :header-rows: 1

   * - Layer
     - Nets
   * - Metal1, Via1
     - 100, 100
   * - Metal2, Via2
     - 101, 99
   * - Metal3, Via3
     - 99, 53
   * - Metal4, Via4
     - 53, 52
   * - Metal5
     - 52

The masks of Metal1 to Metal5 and Via1 to Via4 change. Contact, TopVia1,
TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged, which
sign-off's frozen check holds (``layers`` in ``signoff/wigeon_demod_eco.toml``).

Timing closure
==============

The first patch joined the new logic to the base at the nets it replaced and
took the spares nearest each line's pins in file order. It read setup
-0.154 ns in the router's timing. Most later attempts were worse, and each
failing path showed the same cause: a late net that fans out to groups 230 to
450 um apart, driven by a size-1 spare cell, so that one stage took 1 to
2.4 ns. The changes that closed it, in the order they were made:

- The load is built as ``a21oi(found, expect, coast_or_verify)``, so that
  found, the latest input (4.7 ns at the slow corner), passes one gate.
- ``near=`` in a patch line makes the stage take the spare nearest a named
  cell, so that the logic of each register stays in one group.
- The expected decision and the decision in lock are built from
  ``decision_valid``, ``frame_lock``, the miss count and the position compare
  (``_03327_``), not from the base's decide net, whose a21oi_1 driver had
  become slow under the new loads.
- Every late net drives at most one far group. The frame lock, halt and miss
  count flops drive separate copies for the slower terms, which also took the
  halt net of the base back to seven loads (it had ten, against the fanout
  limit of eight).

.. list-table:: Worst setup slack, func, slow corner (ns)
   :header-rows: 1

   * - Patch
     - Router's timing in the stage
     - Sign-off ``--only slack,electrical``
   * - first, joined at the replaced nets
     - -0.154
     - not run
   * - load with found last, ninth attempt
     - +0.229
     - -0.342 (``frame_abort``), fanout 10 on ``remap7191/Y``
   * - twentieth attempt
     - +0.253
     - -0.263 (miss count flop, through the relock decision)
   * - final (``eco/flywheel.eco``)
     - +0.299 (the base's port-B read)
     - +0.300, hold +0.0615, electrical 19 of 19

In the final layout every path through a taken cell has at least +0.57 ns in
the router's timing, and sign-off's worst setup path is the base's own
(``u_memtest.u_compare_port_b.group_mismatch[0]``).

Equivalence
===========

- ``make eco-equiv-netlist``: the patch applied to the routed 1.2 netlist by
  ``scripts/apply_eco_netlist.py`` is proved equal to the patched RTL
  synthesized on its own (``make eco-synth``), in replacement mode with
  registers paired by behaviour, since the spare flops keep their names.
  ``make eco-equiv-synth`` proves that reference equal to the patched RTL, and
  ``make eco-equiv-bad`` fails on the patch with one multiplexer's data inputs
  swapped.
- Sign-off's ``equiv`` check proves the ECO layout's netlist equal to the
  same reference, and its ``rtl`` check compares it with the patched RTL.
- ``make eco-equiv-layout``, the project's own check of the stage's netlist
  against the reference, ended without an answer (exit 2) after a search of
  531 s on the ninth attempt's layout, and was not run again. The netlist
  that the stage writes differs from the netlist patch only in which spare of
  a kind each line took and in the scan links of the two flops.

Recovery on the core reset tree
===============================

The recovery slack fell from +4.586 ns in release 1.1 to +1.882 ns in release
1.2 (``runs/recovery_1_1_vs_1_2.txt``). Both worst paths start at the core
reset synchronizer (``u_clock.u_core_reset.second_stage``) and are checked
against the root-gated core clock, and the clock side hardly moved (capture
2.152 and 2.089 ns). The reset path did: 10 buffers and 3.119 ns from the
synchronizer to the pin in 1.1, 21 buffers and 5.936 ns in 1.2. Traced
through the stage databases, the 1.2 reset tree after the spare stage still
matched 1.1 (at most 11 levels). The timing repair after the clock tree then
rebuilt it, to 18 and finally 21 levels, mostly ``buf_1`` cells driving seven
or eight loads. In 1.1 the same repair step was undone whole because it ended
worse than it began, and in 1.2 it was kept. The repair protects only slack
above its target, and recovery had several nanoseconds to give. Why the
repair was kept in 1.2 and undone in 1.1 was not tested.

The two new reset loads sit on the frame lock's leaf, which is 12 buffers
deep and had three loads, not on the leaf of the worst path (``net4280``,
seven loads). Before routing, a static estimate with straight-line wires gave
the block's worst recovery unchanged at +1.882 ns, and at least +4.6 ns at the
new flops.

Not checked
===========

- ``make eco-equiv-layout`` has no answer on the final layout (see above).
- The layout picture is the final ECO layout (``make eco-readme-image``).
