Release 1.7
===========

Release 1.7 times the output buffer's port-B read under the memory test with
both clock latencies, bounds ``rst_sample_n`` into both of its reset
synchronizers, and lets ``ACS_UNITS`` = 16 and 32 simulate again
(``runs/timing_1_7.rst``, ``runs/acs_units.rst``). The RTL that synthesis
reads is unchanged, and so is the landscape's and the portrait's netlist
(sha256 e1e9e943...b05f6). The constraints are an input of synthesis and of
every layout stage, so the compact's netlist and the placement of all three
builds change, and each build has a new base record.

Before the change, the release 1.6 layouts were rebuilt from 9184d50 in the
working tree, and each final DEF equalled the DEF digest of its 1.6 base
record (``d55ff5f8``, ``3cd9480a``, ``5b98179d``). The port-B read check ran
on them with the new constraints (``runs/timing_1_7.rst``).

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=5`` ran on a clean clone of
eb07a44, with an empty home folder and only the kit and flow paths in the
environment. It ran once, without a stop, in 2,209 s (01:13 to 01:50). It built and signed off the three builds side by
side. The clone's final DEF and GDS of each build are byte-identical to the
working tree's, and each build's ``make base-check`` passed against its new
record inside the run. Every own check passed, and each bad input failed as
it should, the new ``port-b-read-bad`` and the unbounded reset case of
``views-compare-bad`` among them.

.. list-table:: Verdicts of the clean run
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``wigeon_demod``
     - SIGNOFF PASS, 29 passed; not applicable: lock (the clone lies outside the project folder), frozen, rebuilt, levels, record
   * - ``wigeon_demod_portrait``
     - SIGNOFF PASS, 29 passed; not applicable: lock (the clone lies outside the project folder), frozen, rebuilt, levels, record
   * - ``wigeon_demod_compact``
     - SIGNOFF PASS, 29 passed; not applicable: lock (the clone lies outside the project folder), frozen, rebuilt, levels, record

.. list-table:: Own checks of the clean run
   :header-rows: 1

   * - Check
     - Landscape
     - Portrait
     - Compact
   * - scan shift, X after reset, floorplan check
     - pass (8 chains)
     - pass (8 chains)
     - pass (8 chains)
   * - clock report, slow corner: core insertion / skew
     - 2.329 / 0.572 ns
     - 2.496 / 0.462 ns
     - 1.993 / 0.442 ns
   * - reset report: largest slew, bound 0.536 ns
     - 0.214 ns
     - 0.242 ns
     - 0.245 ns
   * - port-B read with both latencies: setup slow / hold fast
     - +0.399 / +2.200 ns
     - +0.338 / +2.178 ns
     - +0.358 / +2.226 ns
   * - spare report: groups, farthest logic cell
     - 33, 265.1 um
     - 39, 294.9 um
     - 42, 201.8 um
   * - utilization
     - 55.80%
     - 55.89%
     - 55.74%
   * - crosstalk warnings on reset or clock nets
     - none
     - none
     - none
   * - views against the netlist, worst
     - 2.6 ps
     - 5.5 ps
     - 2.8 ps
   * - views as read by integration, worst
     - 4.2 ps
     - 1.3 ps
     - 1.0 ps
   * - power and IR under the memory test
     - 36.9 mW, 0.125%
     - 37.1 mW, 0.108%
     - 20.5 mW, 0.114%
   * - base check
     - pass (121,361 instances)
     - pass (119,327 instances)
     - pass (117,835 instances)
   * - LEF pins against 1.2, Liberty views against 1.4
     - pass, 0 misses
     - not applicable
     - not applicable

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Landscape
     - Portrait
     - Compact
   * - setup, func slow (the port-B read, bounded without latency)
     - +0.255 ns
     - +0.242 ns
     - +0.215 ns
   * - setup, shift slow
     - +26.892 ns
     - +26.633 ns
     - +26.928 ns
   * - hold, fast / slow
     - +0.067 / +0.208 ns
     - +0.030 / +0.151 ns
     - +0.037 / +0.214 ns
   * - recovery (slow) / removal (fast)
     - +6.299 / +0.217 ns
     - +6.078 / +0.211 ns
     - +6.318 / +0.217 ns
   * - power on the workload
     - 19.418 mW
     - 19.727 mW
     - 19.096 mW
   * - IR drop on the workload
     - 0.057%
     - 0.069%
     - 0.260%
   * - cells in synthesis
     - 35,730
     - 35,730
     - 34,580
   * - standard cell area after routing
     - 727,636 um2
     - 729,309 um2
     - 703,379 um2
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - coverage, lines / branches
     - 99.34% / 99.69%
     - 99.34% / 99.69%
     - 99.34% / 99.58%
   * - mutants, all / control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20

Against release 1.6 the landscape's power fell from 19.677 to 19.418 mW and
the compact's rose from 18.910 to 19.096 mW, with the new placements and
trees. The landscape's core skew rose from 0.471 to 0.572 ns of 0.6 ns.

Release runs
------------

In the working tree at ffe0c0f, beside the locked limits, after the clean
run's ``runs/signoff.csv`` had been committed, the three release runs ran side
by side with ``-j 5`` each (02:36 to 03:06):

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``signoff run signoff/wigeon_demod.toml --release``
     - SIGNOFF PASS, 31 passed, lock, goals and record among them
   * - ``signoff run signoff/wigeon_demod_portrait.toml --release``
     - SIGNOFF PASS, 31 passed, lock, goals and record among them
   * - ``signoff run signoff/wigeon_demod_compact.toml --release``
     - SIGNOFF PASS, 31 passed, lock, goals and record among them

The lock holds the three limits files. Nothing is listed in
``signoff/pending``.

CI (``.ci/run`` on a clean clone of eb07a44, empty home) passed in 897 s
beside the clean sign-off run. ``make eco-checks
ECO_PATCH=tests/cases/eco_trial.eco`` passed on the new landscape base in the
working tree (95 s).

Release 1.6
===========

Release 1.6 adds the compact derivative ``wigeon_demod_compact``, with the
deinterleaver in one 1024x32 SRAM and the survivors in one 512x64 SRAM, in a
die of 2,230,220 um2. The landscape block and the portrait derivative are
unchanged: their synthesized netlist is byte-identical to release 1.5's
(sha256 e1e9e943...b05f6), and each layout equals its base record.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=5`` ran on a clean clone of
4184945, with an empty home folder and only the kit and flow paths in the
environment. It ran once, without a stop, in 4,672 s (01:06 to 02:24), and
built and signed off the three builds side by side after one landscape
synthesis. The clone's final DEF and GDS of each build are byte-identical to
the working tree's, and each build's ``make base-check`` passed against its
record inside the run. Every own check passed, and each bad input failed as
it should.

.. list-table:: Verdicts of the clean run
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``wigeon_demod``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, record
   * - ``wigeon_demod_portrait``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, record
   * - ``wigeon_demod_compact``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Own checks of the clean run
   :header-rows: 1

   * - Check
     - Landscape
     - Portrait
     - Compact
   * - scan shift, X after reset, floorplan check
     - pass (8 chains)
     - pass (8 chains)
     - pass (8 chains)
   * - clock report, slow corner: core insertion / skew
     - 2.306 / 0.471 ns
     - 2.543 / 0.498 ns
     - 2.091 / 0.502 ns
   * - reset report: largest slew, bound 0.536 ns
     - 0.208 ns
     - 0.239 ns
     - 0.212 ns
   * - spare report: groups, farthest logic cell
     - 33, 266.4 um
     - 39, 296.6 um
     - 42, 199.9 um
   * - utilization
     - 55.86%
     - 55.90%
     - 55.69%
   * - crosstalk warnings on reset or clock nets
     - none
     - none
     - none
   * - views against the netlist, worst
     - 2.8 ps
     - 4.8 ps
     - 2.7 ps
   * - views as read by integration, worst
     - 0.9 ps
     - 1.1 ps
     - 4.3 ps
   * - power and IR under the memory test
     - 37.1 mW, 0.125%
     - 37.0 mW, 0.093%
     - 20.2 mW, 0.170%
   * - base check
     - pass (121,540 instances)
     - pass (119,247 instances)
     - pass (117,823 instances)
   * - LEF pins against 1.2, Liberty views against 1.4
     - pass, 0 misses
     - not applicable
     - not applicable

The views of the landscape and the portrait are now compared with the
router's timer (``tools/log_excerpts.rst``, "Reports on a layout"), which
read 2.8 and 4.8 ps where OpenROAD read 3.5 and 6.0 ps in release 1.5, on the
same layouts.

Compact figures
---------------

From the clean run's sign-off of ``wigeon_demod_compact`` and its own checks:

- setup +0.399 ns (func, slow, the output buffer's port-B read into the
  memory test), +26.946 ns (shift); the 1024x32 read into its capture flops
  +0.646 ns
- hold +0.023 ns (func, fast, memory test driver to the survivor SRAM's test
  inputs), +0.192 ns (slow)
- recovery +6.324 ns (slow), removal +0.215 ns (fast)
- core insertion 2.091 ns (slow, limit 2.7 ns); skew core 0.502, sample
  0.068, out 0.337, reg 0.062 ns (limit 0.6 ns)
- utilization 55.69%, die 1,811.92 x 1,230.86 um (2,230,220 um2, goal at
  most 2,305,000)
- 39,753 cells after routing, 702,276 um2 of standard cells, 34,514 cells in
  synthesis (32,444 without buffers and ties), 6,218 registers
- power on the workload 18.910 mW (landscape 19.677 mW), IR drop 0.193% on
  the workload and 0.170% at 20.2 mW under the memory test
- 42 spare groups, every logic cell within 199.9 um of one
- throughput 14.0 Mbit/s, decode margin 5,724 core cycles, memory test done
  46,624 core cycles after the ``START`` write (46,592 operations, bound
  47,000)
- coverage 99.34% of lines and 99.59% of branches, mutants 27 of 30 and 18
  of 20, on the compact's own RTL
- DRC 0 violations, LVS clean, the three planted faults each named alone

Release runs
------------

In the working tree at e6a09c0, beside the locked limits, after the clean run's
``runs/signoff.csv`` had been committed with the compact's rows, the three
release runs ran side by side with ``-j 5`` each:

.. list-table::
   :header-rows: 1

   * - Command
     - Verdict
   * - ``signoff run signoff/wigeon_demod.toml --release``
     - SIGNOFF PASS, 31 passed, lock, goals and record among them
   * - ``signoff run signoff/wigeon_demod_portrait.toml --release``
     - SIGNOFF PASS, 31 passed, lock, goals and record among them
   * - ``signoff run signoff/wigeon_demod_compact.toml --release``
     - SIGNOFF PASS, 31 passed, lock, goals and record among them

The lock of this release holds the limits files alone, and the bench is
locked again, as changed, after the release (R37). Nothing is listed in
``signoff/pending``.

Release 1.5
===========

Release 1.5 adds the portrait derivative ``wigeon_demod_portrait`` and the
hand-off corrections of ``corrections_1_5.rst`` to both outlines. The
landscape layout is a new all-layer base.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean clone of
5495dc5, with an empty home folder and only the kit and flow paths in the
environment. It ran once from 18:05 to 20:24 without a stop, and built and
signed off both outlines in turn from one synthesis. The clone's final DEF
and GDS of each outline are byte-identical to the working tree's, and each
outline's ``make base-check`` passed against its new record inside the run.
Every own check passed, and each bad input failed as it should.

.. list-table:: Own checks of the clean run
   :header-rows: 1

   * - Check
     - Landscape
     - Portrait
   * - scan shift, X after reset, floorplan check
     - pass (8 chains)
     - pass (8 chains)
   * - clock report, slow corner: core insertion / skew
     - 2.306 / 0.471 ns
     - 2.543 / 0.498 ns
   * - reset report: largest slew, bound 0.536 ns
     - 0.208 ns
     - 0.239 ns
   * - spare report: groups, farthest logic cell
     - 33, 266.4 um
     - 39, 296.6 um
   * - utilization
     - 55.86%
     - 55.90%
   * - crosstalk warnings on reset or clock nets
     - none
     - none
   * - views against the netlist, worst
     - 3.5 ps
     - 6.0 ps
   * - views as read by integration, worst
     - 0.9 ps
     - 1.1 ps
   * - power and IR under the memory test
     - 37.1 mW, 0.125%
     - 37.0 mW, 0.093%
   * - base check
     - pass (121,540 instances)
     - pass (119,247 instances)
   * - LEF pins against 1.2, Liberty views against 1.4
     - 143 of 143 equal, 0 misses
     - not applicable

::

   SIGNOFF PASS wigeon_demod: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS wigeon_demod_portrait: 30 passed; not applicable: frozen, rebuilt, levels, record

An earlier clean run, at 7301453, stopped in the landscape block's own
checks: the scan check named its folder when the makefile was read, before
the outline's folders were set, and wrote its chain lengths to ``/scan``. It
was stopped by hand during the portrait's layout, and 5495dc5 sets the
folders ahead of the includes.

The lock check passed in the clone as well. The worst setup path of both
outlines is the port-B read of the output buffer under the memory test, and
the worst hold path runs from a holding flop of the survivor word into a
survivor bank's data pin at the fast corner.

.. list-table:: Sign-off figures of the clean run
   :header-rows: 1

   * - Figure
     - Landscape
     - Portrait
   * - setup, func, slow
     - +0.265 ns
     - +0.237 ns
   * - hold, func, fast / slow
     - +0.037 / +0.223 ns
     - +0.018 / +0.044 ns
   * - setup / hold, shift
     - +26.739 / +0.088 ns
     - +26.355 / +0.077 ns
   * - recovery (slow) / removal (fast)
     - +6.270 / +0.221 ns
     - +6.045 / +0.219 ns
   * - port skew, worst domain
     - 0.054 ns
     - 0.062 ns
   * - power on the workload
     - 19.677 mW
     - 19.560 mW
   * - IR drop, workload
     - 0.067%
     - 0.069%
   * - cell area
     - 728,921 um2
     - 729,502 um2
   * - die
     - 2,448,527 um2
     - 2,448,465 um2
   * - coverage, lines / branches
     - 99.34% / 99.69%
     - 99.34% / 99.69%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - DRC, LVS
     - 0 violations, clean
     - 0 violations, clean

Release runs
------------

``signoff run signoff/wigeon_demod.toml --release -j 6`` ran in the working
tree at a9e6068, the commit that holds the landscape rows of
``runs/signoff.csv``, beside the locked limits, and gave **SIGNOFF PASS** with
31 checks passed, lock, goals and record among them (record: 25 of 25 items
passed against the clean run's figures). ``signoff run
signoff/wigeon_demod_portrait.toml --release -j 12`` ran in the working tree
at 56e5d0b, which adds the portrait rows, and gave **SIGNOFF PASS** with 31 checks passed, lock, goals and record
among them (record: 25 of 25 items passed).

::

   SIGNOFF PASS wigeon_demod: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS wigeon_demod_portrait: 31 passed; not applicable: frozen, rebuilt, levels

Release 1.4 from its commit
---------------------------

The landscape layout of release 1.5 differs from release 1.4, so a chip that
carries 1.4 takes its metal-only changes from the 1.4 release commit. On a
clean clone of 5c6bc32 with an empty home folder, ``make base-check`` rebuilt
synthesis and the layout and passed against the 1.4 record (121,938
instances, DEF, GDS and tool versions as recorded).


Release 1.4
===========

Release 1.4 is a new base with the flywheel of release 1.3 in its sources and
the power recovery of ``runs/power_recovery.rst``.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 871fbcd, with
an empty home folder and only the kit and flow paths in the environment, at
the Makefile's four threads. It ran once from 13:26 to 14:51 without a stop.
The clone rebuilt synthesis and the layout, and its final DEF and GDS are
byte-identical to the working tree's. Every own check passed, and each bad
input failed as it should: the scan shift through all eight chains (1,057 or
1,058 flops a core chain), X after reset, the clock report (core skew 0.506
ns, insertion 2.155 ns, slow), the spare report (33 groups, 265.1 um), the
utilization (55.69%), the views against the netlist (3.4 ps), the views as
read by integration (1.8 ps), the LEF pins and Liberty views against release
1.2, and power and IR under the memory test (36.8 mW, 0.125%).

::

   SIGNOFF PASS wigeon_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

   PASS  bench        18 of 18 items passed, 362 s
   PASS  electrical   19 of 19 items passed, 571 s
   PASS  slack        36 of 36 items passed, 572 s
   PASS  clocks       25 of 25 items passed, 1637 s
   PASS  lvs          12 of 12 items passed, 1892 s
   PASS  power        6 of 6 items passed, 2426 s
   PASS  drc          3 of 3 items passed, 3009 s
   PASS  ir           2 of 2 items passed, 3100 s
   PASS  rtl          7 of 7 items passed, 3132 s
   PASS  gatesim      24 of 24 items passed, 3139 s
   PASS  mutants      2 of 2 items passed, 3691 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared

Three earlier clean runs did not finish. The one at 14fa60e was stopped by
hand in synthesis when the weak-signal draws failed on the new survivor bank
assertion in a four-state run. The one at f53834b stopped in the own checks
because the views' slack check had no folder for its log, and the one at
31f86a6 on the clock report, which took an antenna diode on a clock wire for
a sink. Each cause was fixed in the commit after it. A whole sign-off in the
working tree at f53834b, before the last two fixes, had failed electrical on
``scan_in[7]`` (a port with no buffer), which 31f86a6 fixed.

.. list-table:: Target figures of release 1.3 and 1.4 (sign-off, clean checkouts)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup, func, slow
     - +0.3005 ns
     - +0.2197 ns
   * - Hold, func, fast and slow
     - +0.0615, +0.2022 ns
     - +0.0376, +0.1780 ns
   * - Setup and hold, shift
     - +26.593, +0.0792 ns
     - +26.917, +0.0916 ns
   * - Recovery (slow), removal (fast)
     - +1.881, +0.273 ns
     - +5.787, +0.221 ns
   * - Core skew and insertion, slow
     - 0.485, 2.291 ns
     - 0.506, 2.155 ns
   * - Port skew
     - 0.053 ns
     - 0.038 ns
   * - Power and worst drop, workload
     - 26.32 mW, 0.060%
     - 19.38 mW, 0.065%
   * - Power and worst drop, memory test
     - 42.17 mW, 0.125%
     - 36.80 mW, 0.125%
   * - Utilization, cell area
     - 55.99%, 731,880 um2
     - 55.69%, 725,043 um2
   * - Coverage, lines and branches
     - 99.32%, 99.69%
     - 99.32%, 99.68%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean

The worst setup path is still the port-B read of the output buffer under the
memory test, and the worst hold path now runs from a survivor word holding
flop into the survivor bank's data pins at the fast corner. The run's rows
for ``wigeon_demod`` replace those of release 1.3 in ``runs/signoff.csv``, and
the rows of the 1.3 ECO configuration, which has left main, are removed.

Release run
-----------

``signoff run signoff/wigeon_demod.toml --release -j 8`` ran in the working
tree at 989ac7f, beside the locked limits, with the committed figures of the
clean checkout in ``runs/signoff.csv`` and nothing in ``tb/pending`` or
``signoff/pending``. The working tree's DEF, GDS and synthesis netlist are
byte-identical to the clean clone's. It ran from 14:53 to 15:24.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 30 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wigeon_demod: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal the clean checkout's: setup +0.2197 ns, hold +0.0376 ns,
19.379 mW, 35,730 cells in synthesis. ``.ci/run`` on a clean clone of 989ac7f
with an empty home folder passed in 17 min 13 s.

Earlier releases against the 1.4 lock
======================================

From release 1.4 the locked testbench is the 1.3 bench, with the flywheel's
runs. Each earlier release still builds from its commit: a clean checkout of
2e19aa7 (1.0), b3948ff (1.1) or 392268b (1.2) and ``make signoff`` rebuild its
GDS and run its sign-off, and a checkout of 9a5f968 (1.3) rebuilds the 1.2
base and the 1.3 change together. Against today's lock they fail ``lock``
alone, since their ``tb/`` holds the bench of their own time. We ran
``signoff run signoff/wigeon_demod.toml --only lock`` in a worktree of each of
the four commits, beside the lock:

::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 2 locked files are missing or changed: tb/tb_wigeon_demod.sv

All four gave this line and nothing else failed, since nothing else ran. Their
verdicts below stand as recorded at their release, when the lock held their
bench.

Release 1.3
===========

Release 1.3 is the frame synchronizer's flywheel as a metal-only change on
release 1.2 (``runs/eco_flywheel.rst``). The base's layout inputs are still
those of a32fcf8, and ``make`` rebuilds the base byte for byte before the
change is applied.

Clean checkout
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 181e99b, with
an empty home folder, at eight threads. The clone rebuilt synthesis, the base
layout and the ECO. Its base check passed, and its ECO DEF and GDS are
byte-identical to the working tree's. The run was stopped once during the
base's sign-off to start the ECO's part sooner. The base's sign-off command
was then run again by hand in the same clone, and the ECO's own checks and
sign-off command were run beside it with the same commands that ``make
eco-signoff`` runs. All own checks passed (scan shift with 1,048 flops in
chain 4 and the taken flops listed, X after reset, clock and spare reports at
both corners, floorplan check, utilization 55.99% equal to the base, views
against the netlist within 3.2 ps, LEF pins equal to 1.2's, and 42.2 mW with
0.125% of drop under the memory test), and each bad input failed.

::

   SIGNOFF PASS wigeon_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

   PASS  bench        18 of 18 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 477 s
   PASS  slack        36 of 36 items passed, 484 s
   PASS  frozen       11 of 11 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 603 s
   PASS  lvs          12 of 12 items passed, 1200 s
   PASS  rtl          7 of 7 items passed, 1687 s
   PASS  ir           2 of 2 items passed, 1691 s
   PASS  mutants      2 of 2 items passed, 2909 s
   PASS  drc          3 of 3 items passed, 3166 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wigeon_demod-eco: 30 passed; not applicable: lock, rebuilt, levels, record

The base's figures equal those of release 1.2, so its rows in
``runs/signoff.csv`` did not change. The ECO's rows were added from this run.

.. list-table:: Target figures before and after the change (sign-off, clean checkout)
   :header-rows: 1

   * - Figure
     - Base (1.2)
     - ECO (1.3)
   * - Setup, func, slow
     - +0.3004 ns
     - +0.3005 ns
   * - Hold, func, fast and slow
     - +0.0615, +0.2007 ns
     - +0.0615, +0.2022 ns
   * - Setup and hold, shift
     - +26.597, +0.0798 ns
     - +26.593, +0.0792 ns
   * - Recovery (slow), removal (fast)
     - +1.882, +0.274 ns
     - +1.881, +0.273 ns
   * - Core skew and insertion, slow
     - 0.485, 2.289 ns
     - 0.485, 2.291 ns
   * - Port skew
     - 0.050 ns
     - 0.053 ns
   * - Power and worst drop, workload
     - 26.32 mW, 0.060%
     - 26.32 mW, 0.060%
   * - Power and worst drop, memory test
     - 42.17 mW, 0.125%
     - 42.17 mW, 0.125%
   * - Utilization, cell area
     - 55.99%, 731,880 um2
     - 55.99%, 731,880 um2
   * - Coverage, lines and branches
     - 99.32%, 99.68%
     - 99.32%, 99.69%
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean

Release runs
------------

``signoff run signoff/wigeon_demod.toml --release`` and ``signoff run
signoff/wigeon_demod_eco.toml --release`` ran in the working tree at 19820b2,
beside the locked limits and the locked testbench, on the layouts that the
clean checkout also built:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1496 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wigeon_demod: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       11 of 11 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS wigeon_demod-eco: 32 passed; not applicable: rebuilt, levels

A first release run of the ECO, started before the clean checkout had
written its figures, failed only its record check ("runs/signoff.csv has no
row for wigeon_demod-eco"). It was run again once the rows were committed.

Release 1.2
===========

Release 1.2 adds 33 groups of spare cells in the outline, pins and SRAM
places of release 1.1 (``runs/spares.rst``), with the function unchanged. Its
layout inputs are those of commit a32fcf8, and the later commits add the
pictures, the base record and the documents.

Clean checkouts
---------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of b75e26d, with
an empty home folder and the default thread count, followed by ``make
base-check``. The clone rebuilt synthesis and the layout, and its final DEF is
byte-identical to the working tree's. Its own checks all passed: the scan
shift through the eight chains (6,298 flops) with 33 spare flops counted
outside them, the X check after reset, the clock and spare reports at both
corners, ``make utilization`` (55.99%), the timing views against the netlist
(worst 3.2 ps, slow corner) and ``make memtest-ir`` (42.2 mW, 0.125% and
0.101%). The sign-off command then gave:

::

   PASS  equiv        6 of 6 items passed, 213 s
   PASS  crossings    13 of 13 items passed, 264 s
   PASS  bench        18 of 18 items passed, 1372 s
   PASS  slack        36 of 36 items passed, 2029 s
   PASS  clocks       25 of 25 items passed, 2661 s
   PASS  rtl          7 of 7 items passed, 3003 s
   PASS  lvs          12 of 12 items passed, 3098 s
   PASS  ir           2 of 2 items passed, 3188 s
   PASS  gatesim      24 of 24 items passed, 3691 s
   PASS  drc          3 of 3 items passed, 3721 s
   PASS  mutants      2 of 2 items passed, 4328 s
   PASS  faults       3 of 3 items passed, 33 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wigeon_demod: 29 passed; not applicable: lock, frozen, rebuilt,
   levels, record
   base check: PASS (124097 instances, DEF, GDS and tool versions as recorded)

``rtl`` read the RTL once, as written, and paired every register by name:

::

   PASS  rtl          7 of 7 items passed
           registers: 6087 of 6298 registers' next states proved equal to the RTL
           random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 211 of 20429 compare points rest on 20000 random
           cycles (u_demod.u_derotator.product_i[10] ... and 208 more)

Its figures were committed as ``runs/signoff.csv``. The worst paths:

::

   slack setup/func/slow_1p08V_125C 0.3004 ns, u_outbuf.ram.u_macro/B_DOUT[2]
       to u_memtest.u_compare_port_b.group_mismatch[0]/D
   slack hold/func/fast_1p32V_m40C 0.061534 ns, u_viterbi.u_control.acs_group[1]/Q
       to u_viterbi.survivor0.u_macro/A_BM[35]
   slack recovery/func/slow_1p08V_125C 1.8816 ns, u_clock.u_core_reset.second_stage/Q
       to u_deint.aging[0]/RESET_B
   slack removal/func/fast_1p32V_m40C 0.27353 ns, u_clock.u_core_reset.second_stage/Q
       to u_viterbi.u_control.frame_done/RESET_B

.. list-table:: Figures of the 1.2 run on the clean checkout of b75e26d
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func, slow corner
     - +0.326 ns
     - +0.300 ns
   * - hold slack, func, fast / slow corner
     - +0.059 / +0.210 ns
     - +0.062 / +0.201 ns
   * - setup and hold slack, shift
     - +26.483, +0.082 ns
     - +26.597, +0.080 ns
   * - recovery (slow) and removal (fast)
     - +4.586, +0.215 ns
     - +1.882, +0.274 ns
   * - port skew at the port registers, slow corner
     - at most 0.040 ns
     - at most 0.050 ns
   * - DRC, LVS, routing
     - 0 violations, clean, 0 opens and shorts
     - 0 violations, clean (124,097 instances), 0 opens and shorts
   * - power (workload run, typical corner)
     - 26.1 mW
     - 26.3 mW
   * - static IR drop, VDD and VSS
     - 0.061% and 0.071%
     - 0.051% and 0.060%
   * - power and IR drop at the memory test (``make memtest-ir``)
     - 41.8 mW, 0.125% and 0.101%
     - 42.2 mW, 0.125% and 0.101%
   * - cell area, utilization
     - 730,931 um2, 55.95%
     - 731,880 um2, 55.99%
   * - cells after synthesis, registers
     - 37,545, 6,317
     - 37,390, 6,298
   * - coverage, lines and branches
     - 99.33%, 99.68%
     - 99.32%, 99.68%
   * - mutants, all modules and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (the same survivors)
   * - core skew and insertion, slow (``make clock-report``)
     - 0.408 ns, 2.360 ns
     - 0.485 ns, 2.289 ns

The recovery slack fell from 4.586 to 1.882 ns on the core reset tree, which
the release of one core cycle still meets with 1.88 ns to spare. ``make
views`` in the working tree wrote a LEF whose 143 pins (141 signal pins and
the two supplies) equal those of the 1.1 LEF view, layer and rectangle, and
the 1.1 LEF's signal pins equal those of 1.0.

Second clean checkout
---------------------

The 1.1 verdict did not repeat, so a second whole ``make signoff`` ran on
another clean clone, of 0621de0 (the same layout inputs; the commits between
add pictures and records), beside the first, with an empty home
folder of its own and the default thread count, followed by ``make base-check``. It gave the
same verdict and the same figures to the last digit of the report, setup
+0.3004 ns, hold +0.0615 ns, 26.316 mW and 55.991%, with ``rtl`` again
reading the RTL once and passing 7 of 7 items. Its ``record`` compared the
run with the 1.1 figures then in ``runs/signoff.csv`` and found every one
within 2%:

::

   PASS  rtl          7 of 7 items passed, 2168 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wigeon_demod: 30 passed; not applicable: lock, frozen, rebuilt, levels
   base check: PASS (124097 instances, DEF, GDS and tool versions as recorded)

Both clones' final DEFs are byte-identical to the working tree's.

Release run
-----------

``signoff run signoff/wigeon_demod.toml --release`` then ran in the working
tree at 392268b, beside the locked limits and the locked testbench, on the
build of the same layout (its final DEF is byte-identical to the clones'):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 81 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  rtl          7 of 7 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 1116 s
   PASS  lvs          12 of 12 items passed, 930 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS wigeon_demod: 31 passed; not applicable: frozen, rebuilt, levels

``record`` found every figure within 2% of ``runs/signoff.csv`` from the
clean run, and the figures were the same (setup +0.3004 ns, hold +0.0615 ns,
26.316 mW, 55.991%). The release bars allow no open item, and nothing is
open. The testbench equals the locked one, and neither ``tb/pending`` nor
``signoff/pending`` exists.

Base
----

The base record (``runs/base_digests.txt`` and ``runs/base_instances.txt``)
was written by ``make base-record`` from the working tree's layout of a32fcf8.
``make base-check`` on each clean clone (b75e26d and 0621de0) rebuilt the
layout from its commit at four layout threads and passed: DEF, GDS, all
124,097 instances and the tool versions as recorded
(``runs/base_record.rst``). Two builds from clean checkouts therefore equal
each other and the record.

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

Release 1.1 on a second clean checkout
---------------------------------------

The 1.1 verdict did not repeat. A whole ``make signoff`` on a clean checkout
of df542aa (the layout of release 1.1) ended in SIGNOFF FAIL with ``rtl``
failed, while ``signoff run --only rtl`` on the same build passed. We ran the
whole run again on a fresh clone of df542aa, at the default thread count with
an empty home folder, and saw the same failure. Its other 29 checks passed,
``record`` among them (every recorded figure within 2% of the clean run of
defd9e8):

::

   FAIL  rtl          4 of 6 items passed, 3819 s
           fail registers: 193 of 6407 registers' next states differ from the RTL:
             u_memtest.bank[1].u_compare.group_mismatch, u_memtest.bank[2].u_compare.group_mismatch,
             u_memtest.bank[3].u_compare.group_mismatch, u_memtest.u_compare_buffer.group_mismatch,
             u_clock.core_enable and 188 more
           fail macros: 519 of 1492 macro inputs differ from the RTL:
             u_viterbi.survivor1.u_macro/A_BIST_ADDR[0] ... and 514 more
           note: 88 registers of the RTL have no partner: u_memtest.u_compare_buffer.expected_even_reg,
             bist_write[1], bist_write[2], bist_write[4], u_memtest.u_compare_buffer.group_mismatch[0]
             and 83 more
           note: 16 registers of the final netlist have no partner:
             u_memtest.bank[1].u_compare.group_mismatch[0] ... and 11 more
   SIGNOFF FAIL wigeon_demod (not signed off): 29 passed; failed: rtl; not applicable: lock,
   frozen, rebuilt, levels

The check's folder shows the cause. In the whole run that failed, the check
read the RTL a second time, 54 minutes after the first reading, through a
coarse synthesis that joins equal registers and gives each joined set a name
of its own choice, such as the top-level wire ``bist_write[1]`` for the seven
memory-test write enables. Release 1.1 let synthesis join 72 equal registers
and drop 52 constant ones, so the two sides joined the same registers under
different names, the check paired them by inference, and the pairing went
wrong at the memory test's comparators, whose inputs had been joined. Every
register and macro input that they feed then differed. The passing whole run
of release 1.1 (above) read the RTL once, as written. What makes the check
take the second reading in one run and not in another was not found, so the
1.1 verdict rested on a choice that the design did not control.

Release 1.2 takes the cause out of the design. The RTL holds each of those
registers once (``runs/spares.rst``, "Area found"), so neither synthesis nor a
second reading of the check has a register to join, every register pairs by
its name, and synthesis fails if it joins or drops any register that has a
reader. The two whole runs of release
1.2 on clean checkouts are recorded above.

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
