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
