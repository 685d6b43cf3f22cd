Release 1.1
===========

Release 1.1 adds the memory test in the outline of release 1.0
(``runs/memory_test.rst``). Its layout is built from commit defd9e8, which
holds every signal pin at its 1.0 place. The commits after it add the
floorplan check's pin test, the run records and the documents, and change no
input of a layout stage.

A first whole run on a clean checkout of 3c23940 also gave SIGNOFF PASS
(29 passed, setup +0.371 ns, hold +0.059 ns, 55.78%). Its LEF view then
showed that the pin placer had moved 95 of the 141 signal pins inside their
1.0 windows, so that layout was not released (``runs/memory_test.rst``,
"Pin places").

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of defd9e8 first
ran the own checks, all passing: the scan shift through the eight chains with
every memory and self-test enable low, the X check after reset, the clock
report at both corners, the utilization (55.95%, within 56%) and ``make
memtest-ir``. The sign-off command then gave:

::

   PASS  crossings    13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        18 of 18 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       25 of 25 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  faults       3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wigeon_demod: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, record

Its figures were committed as ``runs/signoff.csv``. The worst setup path is
the port-B read under memory test, bounded by one core period less
uncertainty:

::

   slack setup/func/slow_1p08V_125C 0.32605 ns, u_outbuf.ram.u_macro/B_DOUT[7]
       to u_memtest.u_compare_port_b.group_mismatch[0]/D
   slack hold/func/fast_1p32V_m40C 0.059333 ns, u_deint.write_lane[1]/Q
       to u_deint.bank3.u_macro/A_BM[13]
   faults: deinterleaver_bank1_stuck_bit printed
       'memory test FAIL = 0000010: deinterleaver bank 1'
   faults: survivor1_address_decoder printed 'memory test FAIL = 0100000: survivor bank 1'
   faults: output_buffer_port_b_stuck_bit printed 'memory test FAIL = 1000000: output buffer'

``make views-read`` in the same clone built and read the hand-off views. The
LEF view check and the timing views check passed, and the netlist timed with
each corner's SPEF and both SDCs gave the sign-off slack within 3.2 ps. The
1.1 LEF has the size of the 1.0 LEF (1,901.68 x 1,287.56 um), and all 141 of
its signal pin shapes equal those of the 1.0 LEF view, layer and rectangle.

Release run
-----------

``signoff run signoff/wigeon_demod.toml --release`` then ran in the working
tree at b3948ff, beside the locked limits, on the build of the same layout
(its final DEF is byte-identical to the clone's):

::

   PASS  lock         2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS wigeon_demod: 31 passed; not applicable: frozen, rebuilt, levels

``record`` found every figure within 2% of ``runs/signoff.csv`` from the
clean run. The release bars allow no open item, and nothing is open.

.. list-table:: Figures of the 1.1 run on the clean checkout of defd9e8
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +0.326 ns
   * - hold slack, func, fast / slow corner
     - +0.059 ns / +0.210 ns
   * - setup and hold slack, shift
     - +26.483 ns, +0.082 ns
   * - recovery (slow) and removal (fast)
     - +4.586 ns, +0.215 ns
   * - port skew at the port registers, slow corner
     - at most 0.040 ns
   * - DRC, LVS, routing
     - 0 violations, clean, 0 opens and shorts
   * - power (workload run, typical corner)
     - 26.1 mW
   * - static IR drop, VDD and VSS
     - 0.061% and 0.071%
   * - power and IR drop at the memory test (``make memtest-ir``)
     - 41.8 mW, 0.125% and 0.101%
   * - cell area, utilization
     - 730,931 um2, 55.95%
   * - cells after synthesis, registers
     - 37,545, 6,317
   * - coverage, lines and branches
     - 99.33%, 99.68%
   * - mutants, all modules and control logic
     - 27 of 30, 17 of 20

Release 1.0
===========

The release candidate is commit 2e19aa7, whose layout, constraints and
sign-off configuration are those of the closure run on c3a9d41
(``runs/closure_run.rst``). The commits between the two changed the way the
hand-off views are written and read, the clock report's parasitics, the
integration notes, the README and the run records. None of them is an input
of a layout stage, and the working tree's build was not rerun by them.

Release run
-----------

``signoff run signoff/wigeon_demod.toml --release`` ran in the working tree,
beside the locked limits, on the build of 2e19aa7:

::

   SIGNOFF PASS wigeon_demod: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

With the locked folder beside it, ``lock`` passed, and ``record`` found all
19 of the run's figures within 2% of ``runs/signoff.csv``. The release bars
allow no open item and no extra bench, and the project has neither.

``make signoff`` on a clean checkout of the same commit gave:

::

   SIGNOFF PASS wigeon_demod: 29 passed; not applicable: lock, frozen,
   rebuilt, levels, faults

In the clone ``lock`` has no locked folder beside it and is not applicable,
and ``record`` again found every figure within 2% of ``runs/signoff.csv``.
The clone's final DEF is byte-identical to the working tree's.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / fast corner
     - +1.688 ns / +5.565 ns
   * - hold slack, func, fast / slow corner
     - +0.053 ns / +0.208 ns
   * - setup and hold slack, shift
     - +26.254 ns, +0.053 ns
   * - DRC, LVS, routing
     - 0 violations, clean, 0 opens and shorts
   * - power (workload run, typical corner)
     - 27.7 mW
   * - static IR drop, VDD and VSS
     - 0.064% and 0.066%
   * - die
     - 1,901.68 x 1,287.56 um (2,448,527 um2)
   * - coverage, lines and branches
     - 100%, 100%
   * - mutants, all modules and control logic
     - 26 of 30, 14 of 20

Views as read by integration
----------------------------

``make views`` built the views of the release commit, and ``make views-read``
opened each once, with the release run's report as the reference
(``SIGNOFF_REPORT=build/signoff/release/report.json``). Both readers passed.

The LEF was read over the technology LEF alone, in a fresh database:

- The outline is 1,901.68 x 1,287.56 um, class BLOCK, equal to the routed
  DEF's die.
- 141 signal pins: 21 on the west edge (Metal3, 223 to 240 um from the core
  origin), 15 on the east edge (Metal3, 956 to 970 um), 79 on the north edge
  (Metal2, 861 to 1,151 um) and 26 on the south edge (Metal2, 40 to
  1,032 um). Every pin lies in the window of the floorplan's pin plan.
- VDD has 24 shapes and VSS 25, all on TopMetal1.
- Metal1 to TopMetal1 are each obstructed by one rectangle over the whole
  outline, and TopMetal2 is free. The obstruction covers the supply pins too.

The Liberty views and both SDCs were read with the netlist and each corner's
SPEF in static timing, one corner a session:

- Each of the slow, typical and fast views has the 4 clock pins, 70 inputs
  with setup and hold arcs and 55 outputs with clock-to-output arcs. The 10
  inputs held by case analysis in ``func`` (``test_mode``, ``scan_en``,
  ``scan_in[7:0]``) have no arcs, and neither have ``reg_addr[1:0]``, which
  load nothing.
- The four resets end in recovery checks in the netlist, and the views give
  them setup and hold arcs. The hold arc is one check more at the top than
  the block's own timing makes, since removal from a reset pin is a false path
  in the block's constraints.
- The netlist's worst slack agrees with the release run's at every corner and
  in both modes, within 1.2 ps (the tolerance is 10 ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, views / sign-off (ns)
     - Hold, views / sign-off (ns)
   * - func, slow
     - 1.6884 / 1.6884
     - 0.2079 / 0.2079
   * - func, typical
     - 4.1389 / 4.1389
     - 0.1124 / 0.1124
   * - func, fast
     - 5.5648 / 5.5648
     - 0.0529 / 0.0529
   * - shift, slow
     - 26.2534 / 26.2540
     - 0.2080 / 0.2080
   * - shift, typical
     - 27.3358 / 27.3370
     - 0.1124 / 0.1124
   * - shift, fast
     - 27.9272 / 27.9280
     - 0.0529 / 0.0529

The first reading failed: with the router's nominal extraction as the
hand-off SPEF, slow setup read 0.091 ns below sign-off's. The views now carry
a SPEF for each corner from the open extractor, with the kit's via resistance
and the corner's capacitance scale (``tools/log_excerpts.rst``). The timing
models are written with the clock ports undriven, since a driving cell on a
clock port adds about 60 ps to every arc.

Not read: the GDS view (sign-off's DRC and LVS read the same file from the
layout), the LEF's antenna data, and the Liberty models' delay values, which
were not compared with the netlist's paths. ``make views-read-bad`` failed as
it should on a LEF with ``out_valid`` on the west edge and VDD on Metal5.

What is closed and what is open
-------------------------------

Closed: the outline within its goal at 55.94% utilization, the mutation bars,
the whole run and the release run at SIGNOFF PASS, the hand-off views with
their reading, and the integration notes.

Open, as limits of what was checked rather than failing checks: memory test
(every SRAM's BIST inputs are tied off, and no port gives the chip access),
the SRAMs as black boxes to DRC and LVS, the IR figure's dependence on the
assumed TopMetal2 grid, and metal density, which the DRC run did not check.
The reasons are in ``doc/integration.rst``.
