Runs
====

One line for each run that decided something. Setup figures are at the
slow corner (1.08 V, 125 C) and hold at the worst corner, from the flow's
own reports unless the line names a sign-off run. Overflow is the global
router's, against the real track capacity. DRC is the detailed router's
count. Area is the placed standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synthesis at 8, 16 and 32 ACS units
     - size.rst
     - synthesis
     - +0.22 / +0.17 / +0.26 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 585,263 / 593,548 / 608,070 (synthesis)
   * - first pass, plan outline, 16 units
     - first_pass.rst
     - GDS; sign-off groups one at a time
     - +1.460
     - 0
     - +0.079
     - 0
     - 0
     - 720,712
   * - outline for 56%, 8 units
     - outline.rst
     - GDS
     - +1.756
     - 0
     - +0.061
     - 0
     - 0
     - 723,234
   * - fine-grain clock gates
     - clock_gating.rst
     - GDS
     - +1.598
     - 0
     - +0.075
     - 0
     - 0
     - 733,600
   * - second resize for 56% with the clock gates
     - outline.rst
     - GDS
     - +1.520
     - 0
     - +0.083
     - 0
     - 0
     - 736,142
   * - whole sign-off run, clean checkout
     - signoff_run.rst
     - sign-off, OPEN on mutants only
     - +1.707 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 0
     - 0
     - 730,868
   * - narrowed core for the die goal
     - outline.rst
     - GDS
     - +1.718
     - 0
     - +0.058
     - 0
     - 0
     - 730,762
   * - whole sign-off run after closure, clean checkout of c3a9d41
     - closure_run.rst
     - sign-off, PASS
     - +1.688 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0
     - 730,762
   * - release run, working tree, and clean checkout of 2e19aa7
     - release.rst
     - sign-off --release, PASS
     - +1.688 (sign-off)
     - 0
     - +0.053 (sign-off)
     - 0
     - 0
     - 730,762
   * - memory test, first layout with the 1.0 flow
     - memory_test.rst
     - GDS
     - +0.389
     - 0
     - +0.059
     - not kept
     - not kept
     - 765,558
   * - memory test, flow levers (attempt 1)
     - memory_test.rst
     - GDS
     - +0.399
     - 0
     - +0.045
     - not kept
     - not kept
     - 749,846
   * - memory test, synthesis at high effort (attempt 2)
     - memory_test.rst
     - GDS
     - +0.483
     - 0
     - +0.058
     - 0
     - 0
     - 745,532
   * - memory test, registers free in synthesis (attempt 3)
     - memory_test.rst
     - GDS
     - +0.373
     - 0
     - +0.074
     - 0
     - 0
     - 727,199
   * - memory test, attempts 2 and 3 together
     - memory_test.rst
     - GDS
     - +0.447
     - 0
     - +0.078
     - 0 (18 before the incremental reroute)
     - 0
     - 726,678
   * - memory test, pins at their 1.0 places (release 1.1 layout)
     - memory_test.rst
     - GDS
     - +0.325
     - 0
     - +0.071
     - 0
     - 0
     - 730,931
   * - whole sign-off run, clean checkout of 3c23940 (pins moved, not released)
     - release.rst
     - sign-off, PASS
     - +0.371 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 727,199
   * - whole sign-off run, clean checkout of defd9e8
     - release.rst
     - sign-off, PASS
     - +0.326 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 730,931
   * - release run, working tree at b3948ff
     - release.rst
     - sign-off --release, PASS
     - +0.326 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 730,931
   * - whole sign-off run, second clean checkout of df542aa (1.1 layout)
     - release.rst
     - sign-off, FAIL (rtl)
     - +0.326 (sign-off)
     - 0
     - +0.059 (sign-off)
     - 0
     - 0
     - 730,931
   * - 1.2 RTL without equal or constant registers, no spares
     - spares.rst
     - GDS
     - +0.292
     - 0
     - +0.057
     - 0
     - 0
     - 723,145
   * - the same, placement density 0.70 (not kept)
     - spares.rst
     - GDS
     - +0.339
     - 0
     - +0.089
     - 0
     - 0
     - 725,261
   * - the same, clock clusters up to 150 um (not kept)
     - spares.rst
     - GDS
     - +0.308
     - 0
     - +0.069
     - 0
     - 0
     - 723,329
   * - the same, hold margin 0.05 ns (not kept)
     - spares.rst
     - GDS
     - +0.291
     - 0
     - +0.047
     - 0
     - 0
     - 722,984
   * - spares at a 200 um pitch, 39 groups (over 56%)
     - spares.rst
     - GDS
     - +0.304
     - 0
     - +0.066
     - 0
     - 0
     - 733,357
   * - spares at a 230 um pitch, 33 groups (release 1.2 layout)
     - spares.rst
     - GDS
     - +0.299
     - 0
     - +0.073
     - 0
     - 0
     - 731,880
   * - whole sign-off run, clean checkout of b75e26d (release 1.2 layout)
     - release.rst
     - sign-off, PASS
     - +0.300 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 731,880
   * - whole sign-off run, second clean checkout (0621de0, release 1.2 layout)
     - release.rst
     - sign-off, PASS
     - +0.300 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 731,880
   * - release run, working tree at 392268b
     - release.rst
     - sign-off --release, PASS
     - +0.300 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 731,880
   * - weak signal at releases 1.2 and 1.3, model and RTL draws
     - weak_signal.rst
     - simulation only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - trial metal-only change on the 1.2 base (``tests/cases/eco_trial.eco``)
     - eco_stage.rst
     - ECO GDS; sign-off slack check only
     - +0.300 (sign-off)
     - 0
     - +0.058 (sign-off)
     - n/a (incremental)
     - 0
     - 731,880 (the base's, no cell added)
   * - flywheel patch of spare cells on the release 1.2 netlist (not laid out)
     - flywheel_patch.rst
     - equivalence with the patched RTL, proved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - unchanged, no cell added
   * - flywheel patch, first version, laid out by the ECO stage
     - eco_flywheel.rst
     - ECO GDS, the stage's own timing
     - -0.154
     - n/a
     - +0.073
     - n/a (incremental)
     - 0
     - 731,880 (the base's, no cell added)
   * - flywheel patch, final (``eco/flywheel.eco``), ECO layout
     - eco_flywheel.rst
     - ECO GDS; sign-off slack and electrical checks
     - +0.300 (sign-off)
     - 0
     - +0.0615 (sign-off)
     - n/a (incremental)
     - 0
     - 731,880 (the base's, no cell added)
   * - whole sign-off, clean checkout of 181e99b, base and ECO (release 1.3)
     - release.rst
     - sign-off, PASS (29 and 30 passed)
     - +0.300 (sign-off, both)
     - 0
     - +0.0615 (sign-off, both)
     - 0
     - 0
     - 731,880
   * - release runs, working tree at 19820b2, base and ECO
     - release.rst
     - sign-off --release, PASS (31 and 32 passed)
     - +0.300 (sign-off, both)
     - 0
     - +0.0615 (sign-off, both)
     - 0
     - 0
     - 731,880
   * - reset trees, shared tie cells, scan enable tree and clock gates at their registers (1.4 sources)
     - reset_trees.rst
     - GDS; sign-off slack, clocks and electrical
     - +0.396 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0
     - 730,017
   * - power recovery, before (sources of c2b32fe)
     - power_recovery.rst
     - GDS; sign-off power, 26.254 mW
     - +0.399
     - 0
     - +0.069
     - not logged
     - 0
     - 728,803
   * - power recovery, survivor word (sources of e3a4059)
     - power_recovery.rst
     - GDS; sign-off power, 22.841 mW
     - +0.380
     - 0
     - +0.039
     - not logged
     - 0
     - 737,002
   * - power recovery, ACS group gates (sources of 14fa60e)
     - power_recovery.rst
     - GDS; sign-off power, 19.411 mW
     - +0.279
     - 0
     - +0.061
     - not logged
     - 0
     - 724,768
   * - whole sign-off, clean checkout of 871fbcd (release 1.4)
     - release.rst
     - sign-off, PASS (29 passed)
     - +0.220 (sign-off)
     - 0
     - +0.038 (sign-off)
     - not logged
     - 0
     - 725,043
   * - release run, working tree at 989ac7f
     - release.rst
     - sign-off --release, PASS (31 passed)
     - +0.220 (sign-off)
     - 0
     - +0.038 (sign-off)
     - not logged
     - 0
     - 725,043
   * - portrait arrangement A, the plan's (1.4 flow)
     - portrait_floorplan.rst
     - global route; routed, sign-off slack and electrical
     - +0.251 (global route)
     - 0
     - +0.101
     - 2 gcells
     - 0
     - not logged
   * - portrait arrangement B, deinterleaver banks east (1.4 flow)
     - portrait_floorplan.rst
     - global route
     - +0.208 (global route)
     - 0
     - +0.100
     - 594 gcells
     - n/a
     - not logged
   * - landscape, hand-off corrections (trials in build folders of their own)
     - corrections_1_5.rst
     - GDS; sign-off slack, electrical and clocks
     - +0.265 (sign-off)
     - 0
     - +0.037 (sign-off)
     - not logged
     - 0
     - 728,921
   * - portrait with the corrections, core reset tree with buf_16 above
     - portrait_floorplan.rst
     - GDS; sign-off slack, electrical and clocks
     - +0.237 (sign-off)
     - 0
     - +0.018 (sign-off)
     - not logged
     - 0
     - not logged
   * - whole sign-off, clean checkout of 5495dc5, landscape (release 1.5)
     - release.rst
     - sign-off, PASS (30 passed)
     - +0.265 (sign-off)
     - 0
     - +0.037 (sign-off)
     - not logged
     - 0
     - 728,921
   * - whole sign-off, clean checkout of 5495dc5, portrait (release 1.5)
     - release.rst
     - sign-off, PASS (30 passed)
     - +0.237 (sign-off)
     - 0
     - +0.018 (sign-off)
     - not logged
     - 0
     - 729,502
   * - release run, landscape, working tree at a9e6068
     - release.rst
     - sign-off --release, PASS (31 passed)
     - +0.265 (sign-off)
     - 0
     - +0.037 (sign-off)
     - not logged
     - 0
     - 728,921
   * - release run, portrait, working tree at 56e5d0b
     - release.rst
     - sign-off --release, PASS (31 passed)
     - +0.237 (sign-off)
     - 0
     - +0.018 (sign-off)
     - not logged
     - 0
     - 729,502
   * - bench of release 1.6 on the landscape and compact RTL, planted faults
     - bench_1_6.rst
     - simulation only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - compact, plan's arrangement, first core of 3,662 sites (d48709f RTL)
     - compact_floorplan.rst
     - global route, then routed
     - +0.232 (global route), +0.218 (routed)
     - 0
     - +0.100 (global route), +0.063 (routed)
     - 0
     - 0
     - 670,533 (placed), 703,715 routed at 55.57%
   * - compact, east stack turned over (``TRIAL=compact_east_stack``)
     - compact_floorplan.rst
     - global route
     - +0.245
     - 0
     - +0.100
     - 0
     - n/a
     - 678,910
   * - compact, core of 3,650 sites, final RTL, working tree, layout of 9c530ab
     - compact_floorplan.rst
     - sign-off, FAIL on ir (stale feed points) and record only, 29 passed; ir then passed alone
     - +0.399 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - 0
     - 671,526 (placed), 702,276 routed at 55.69%
   * - make signoff on a clean clone of 4184945, three builds side by side
     - release.rst
     - sign-off, PASS (30 passed each)
     - +0.265 / +0.237 / +0.399 (sign-off)
     - 0
     - +0.037 / +0.018 / +0.023 (sign-off)
     - not logged
     - 0
     - 728,921 / 729,502 / 702,276
   * - release runs, three builds, working tree at e6a09c0
     - release.rst
     - sign-off --release, PASS (31 passed each)
     - +0.265 / +0.237 / +0.399 (sign-off)
     - 0
     - +0.037 / +0.018 / +0.023 (sign-off)
     - not logged
     - 0
     - 728,921 / 729,502 / 702,276
   * - ACS_UNITS at 16 and 32, landscape and compact RTL, before and after the shadow mend
     - acs_units.rst
     - simulation only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - port-B read with both clock latencies, and rst_sample_n into both sample reset synchronizers, on the 1.6 and 1.7 layouts
     - timing_1_7.rst
     - own checks on the routed layouts
     - port-B read +0.381 / +0.312 / +0.600 (1.6), +0.399 / +0.338 / +0.358 (1.7), with latencies
     - 0
     - port-B read at least +2.178 (fast), with latencies
     - n/a
     - n/a
     - n/a
   * - make signoff on a clean clone of eb07a44, three builds side by side
     - release.rst
     - sign-off, PASS (29 passed each, lock not applicable)
     - +0.255 / +0.242 / +0.215 (sign-off)
     - 0
     - +0.067 / +0.030 / +0.037 (sign-off)
     - not logged
     - 0
     - 727,636 / 729,309 / 703,379
   * - release runs, three builds, working tree at ffe0c0f
     - release.rst
     - sign-off --release, PASS (31 passed each)
     - +0.255 / +0.242 / +0.215 (sign-off)
     - 0
     - +0.067 / +0.030 / +0.037 (sign-off)
     - not logged
     - 0
     - 727,636 / 729,309 / 703,379
