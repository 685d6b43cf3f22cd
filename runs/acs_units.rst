ACS_UNITS at 16 and 32 in simulation
=====================================

The ACS array computes the 64 states in ``64 / ACS_UNITS`` groups. The upper
result of each butterfly waits in a delay line of ``GROUPS / 2`` stages until
the group that reads its slot has passed, so the line has four stages at 8
units, two at 16 and one at 32. The specification allows all three values.
The released design uses 8, and until now nothing in CI elaborated the other
two.

Fault
-----

The simulation-only shadow of the delay line loaded
``{delayed[0 +: STAGE*(STAGES-1)], new_upper}``. With one stage the
part-select is zero wide, so the array alone and the whole block stopped in
elaboration at 32 units, in Verilator (ACS array check) and in the simulator
(bench) alike. At 8 and 16 units, and with ``SYNTHESIS`` defined, it built.

::

   %Error: rtl/acs_array.v:232:41: Width of bit extract must be positive (IEEE 1800-2023 11.5.1)
     232 |             delayed_shadow   <= {delayed[0 +: STAGE*(STAGES-1)], new_upper};

We now take the shift as the low ``STAGES*STAGE`` bits of
``{delayed, new_upper}``. That is the same value at 8 and 16 units and
``new_upper`` alone at 32, and it is never zero wide. The shadow still runs on
the ungated clock and loads by the line's 1.3 load condition. Only code under
```ifndef SYNTHESIS`` changed.

Other simulation-only code
--------------------------

We built and ran the rest at 16 and 32 units and found no other width fault:

- the slot shadows of ``acs_array`` and the 1.3 word model of
  ``viterbi_decoder`` and ``viterbi_decoder_compact``, in every bench run
  below,
- the ACS array bench (``tests/acs``), whose vectors are trellis steps over
  the 64 states and serve every unit count,
- a Verilator lint of the whole bench on both design files at 8, 16 and 32
  units. Before the mend the only error was the one above, at 32. After it
  there is none, and each count gives the same warnings as 8.

The bench had one dependence on the unit count. Run ``registers`` on the
compact build extended its case by one fixed frame before the full memory
test, for a restart that finds frame 4. At 32 units frame 0 decodes sooner,
the test starts about 60 us earlier, and reception finds frame 3. Frame 4,
the repeat of frame 0 after the seam of the case, then carries a gap of its
own (sequence 2, then 4, because a coasted frame opened at the seam is
aborted). With the mended RTL and the old bench the run failed with 17
errors, the first line below for each of the 16 channels and the second once:

::

   BENCH FAIL at 1597615.024 ns: channel 0 frame 4: gap flag set with no loss since its previous packet
   BENCH FAIL at 1648352.530 ns: bench: the registers run expects the case to end with the frame found after the test

The run now repeats its case after the test, only as far as the first frame
whose UW is still ahead. The frame found is frame 3 on the landscape build at
every count, and frame 4 on the compact build at 8 and 16 units and frame 3
at 32. At 8 units the ``registers`` logs of both builds equal those of the old
bench byte for byte, at seeds 1, 2 and 3.

Checks
------

Three targets join ``make ci``:

- ``acs-check-units`` runs ``acs-check`` at the two values that the design
  does not take, on the same vectors, each in ``build/acs/units_N``.
- ``bench-units`` copies the sources, sets ``ACS_UNITS`` in the copy's top,
  points a copy of each design file at them (as the gate enable cases do) and
  runs ``workload`` and ``registers`` through the ``sim`` rule, on both design
  files at both values. The simulator takes parameters only at the bench's
  top, which has none, so the copy is how the value reaches the design.
- ``gate-enables-units-bad`` runs the ``acs_init`` and ``acs_results`` cases
  of ``gate-enables-bad`` on such copies. Each must still fail on its shadow
  comparisons, which shows that the mended shadow compares at one stage too.
  The ``held`` case narrows the gate of group 3, which exists at 8 units
  alone, so it stays at 8.

Each ran once on the old ``rtl/acs_array.v`` and twice on the mended one. The
times are wall-clock with ``THREADS=3`` on a machine shared with other jobs
(load 15 to 21 on 15 cores), so they vary by up to half.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend
     - After the mend
     - Time
   * - ``acs-check-units``
     - 16 units pass. 32 units stop in the build with the error above.
     - ``acs-check: PASS, 448 steps in 3 blocks, 57536 metrics and decisions
       equal the model`` at 16 and 32
     - 16 s (fails), 26 and 38 s
   * - ``bench-units``
     - 16 units pass on both design files. 32 units stop in elaboration at
       ``rtl/acs_array.v:232``, a part-select of width 0, on both.
     - 8 of 8 runs ``BENCH PASS``. ``decode_mbps`` 27.622 and 53.790 on the
       landscape RTL, 27.622 and 52.284 on the compact RTL
     - 29 s (``make -k``, fails), 37 to 63 s
   * - ``gate-enables-units-bad``
     - 16 units as expected. At 32 the copy does not build, and the first case
       stops with ``gate-enables-bad: no failure of u_acs\.slot\[[0-9]+\]\.lower
       is ... with the enable of acs_init narrowed``
     - all four cases fail as they must, for instance at 32
       ``u_acs.delayed is xxxx...xxxx, its shadow 23c8623c86...23c18, at
       383253.034 ns``
     - 24 s (fails), 47 and 51 s

The three took 2 min 16 s together in the last round, on top of the 17 min
22 s that CI took on 4fae212, which brings CI near its 20 minutes.

Runs
----

After the mend, in the working tree:

- ``make acs-check acs-check-bad gate-enables-bad`` passed, with the same bad
  input lines as before (``state 50 holds 130, the model 128``, and the slot,
  delay line, decision and survivor word comparisons of the three gate cases).
- All twelve bench runs at seed 1 on both design files at 8, 16 and 32 units,
  72 runs, all ``BENCH PASS``, ``uw_frames_lost`` 0. At 8 units each of the 24
  logs equals that of the sources of 9184d50, before this change, byte for
  byte.
- ``make sim`` (run ``workload``) at 8 units: ``BENCH PASS``,
  ``decode_mbps`` 14.000.

Not run: ``make bench-check`` and ``make ci`` as a whole. Both start the
sign-off command, with its bench in Verilator, coverage and mutants, and
these were left out of this work. The bench at 16 and 32 units was only linted in Verilator, not run
there. Synthesis, layout and sign-off were not run. The netlist at 8 units is
expected to be unchanged, because only simulation-only code, the bench and the
Makefile changed, but that was not checked here.
