Whole sign-off run from a clean checkout
========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 64fd092 with an empty home folder. It rebuilt synthesis, the layout
flow and the GDS, and ran the sign-off command over every check in both
modes (func and shift) at the slow, typical and fast corners. The
verdict was:

::

   SIGNOFF OPEN wigeon_demod (not signed off): 27 passed; open: mutants;
   not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable because the clone has no locked folder
beside it; ``signoff lock`` in the working tree reports LOCK PASS.
``record`` wrote the run's figures to ``runs/signoff.csv``, which later
runs are compared with. The only open check is the mutation bar over all
modules, listed in ``signoff/pending``:

::

   OPEN  mutants      1 of 2 items passed, 1610 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3199 s
   PASS  lvs          12 of 12 items passed, 1016 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  ir           2 of 2 items passed, 1037 s
         note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 100 points of power.sources

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner (1.08 V, 125 C)
     - +1.707 ns
   * - setup slack, func, fast corner
     - +5.578 ns
   * - hold slack, func, fast corner (1.32 V, -40 C)
     - +0.043 ns
   * - hold slack, func, slow corner
     - +0.160 ns
   * - setup and hold slack, shift
     - +26.834 ns and +0.043 ns
   * - clock latency at the registers (sign-off's figure, slow corner)
     - 1.754 ns
   * - port skew
     - 0.021 ns
   * - router violations, DRC violations
     - 0, 0
   * - power (workload run)
     - 27.6 mW
   * - static IR drop
     - 0.064% (0.77 mV)
   * - utilization (cells and macros over the core)
     - 55.89%
   * - die, core
     - 1,903.6 x 1,287.56 um, 1,843.68 x 1,228.50 um
   * - synthesized cells, registers
     - 37,745, 6,118
   * - line and branch coverage
     - 100%, 100%
   * - mutants caught, all modules and control logic
     - 25 of 30 (bar 26), 14 of 20 (bar 14)

The slack check covers setup, hold, recovery, removal, clock gating and
pulse width on every endpoint, so recovery and removal on every
asynchronous reset pin are met at both corners with no exception on reset
release.

The project's own clock report on a rebuild of the same commit at the
same thread count (its DEF is byte-identical to the run's) gave, with the
SRAM clock pins included:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks (SRAM)
     - Insertion min (ns)
     - Insertion max (ns)
     - Skew (ns)
   * - clk_core
     - 5,082 (7)
     - 1.290
     - 1.714
     - 0.424
   * - clk_sample
     - 390
     - 1.143
     - 1.162
     - 0.019
   * - clk_out
     - 71 (1)
     - 0.849
     - 1.229
     - 0.380
   * - clk_reg
     - 583
     - 1.273
     - 1.315
     - 0.042

Sign-off's own skew figure (0.125 ns) counts registers only; the SRAM
clock pins, which arrive first in the core and output domains, set the
project's figure.

The run took 3,199 s, most of it in the DRC deck. The project's own scan
and four-state checks are not part of the sign-off command; on the same
rebuild ``make scan-check`` shifted every chain intact with all clocks and
with each clock alone (1,015, 1,015, 1,015, 1,015, 1,015, 390, 70 and 583
flops), ``make x-check`` passed on the RTL and the synthesized netlist,
and both failed on their bad inputs (a chain 6 one flop short; an output
buffer without the reset of ``out_run``).
