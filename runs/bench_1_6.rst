Bench of release 1.6
====================

The bench takes the compact derivative's memory-test figures from the define
``WIGEON_COMPACT``, which ``design_compact.json`` sets for the bench. It
differs from the bench of release 1.5 (917b163) only in those figures:

::

   @@ -63,9 +63,17 @@ module tb_wigeon_demod;
      localparam int MT_ABORTED = 3;
      localparam int MT_SKIPPED = 11;

   +`ifdef WIGEON_COMPACT
   +  localparam int MEMTEST_OPS    = 46592;   // March operations, port-B pass included
   +  localparam int MEMTEST_PORT_B = 46080;   // operations ahead of the port-B pass
   +  localparam int MEMTEST_CYCLES = 47000;   // from the copy that carries START to the end of the test
   +  localparam int MEMTEST_FRAMES = 1;       // frames added to the registers case for after the full test
   +`else
      localparam int MEMTEST_OPS    = 23552;   // March operations, port-B pass included
      localparam int MEMTEST_PORT_B = 23040;   // operations ahead of the port-B pass
      localparam int MEMTEST_CYCLES = 24000;   // from the copy that carries START to the end of the test
   +  localparam int MEMTEST_FRAMES = 0;       // frames added to the registers case for after the full test
   +`endif
      localparam real COPY_NS       = 1000.0;  // a completed write reaches the core within this
      localparam real ABORT_NS      = 2000.0;  // ABORT ends a test within this of its write

   @@ -1438,6 +1446,8 @@ module tb_wigeon_demod;

        // The full test with port B, clk_out stopped at its source. RX_ENABLE = 1 written in
        // mid-test must wait for the end of the test, so the UW that falls inside it is not found.
   +    if (MEMTEST_FRAMES > 0)
   +      repeat_case(frames_known + MEMTEST_FRAMES);
        memtest_launch(1'b1, 1'b1, "full memory test", value);
        #(20.0 * core_period);
        reg_write32(A_CONTROL, 32'h1);

The operation counts are those of the specification's "Compact derivative"
section. The bound of 47,000 cycles is the count of 46,592 rounded up to the
next thousand, as the landscape's 24,000 is for 23,552.

``MEMTEST_FRAMES`` is needed because the compact's full test lasts about
396 us instead of 200 us, so the four frames of the ``reset_coast`` case have
all passed when run ``registers`` turns reception on again. With
``MEMTEST_FRAMES = 0`` in the compact build the run failed:

::

   BENCH FAIL at 1034812.530 ns: bench: no frame of the case is left after the memory test
   BENCH FAIL at 1035272.530 ns: bench: the registers run expects the case to end with the frame found after the test

With one more frame the first frame found after the test is frame 4, the
repeat of frame 0, and the run passes. The landscape build keeps 0 and never
calls ``repeat_case`` there.

Runs
----

Every run used the simulator as the Makefile's ``sim`` rule calls it, in four
states, one thread a run. The landscape build took the files and macro models
of ``design.json``. The compact build took those of ``design_compact.json``
with ``-DWIGEON_COMPACT``, started by hand with the same options, before the
``sim`` rule passed a design's defines. The RTL is that of d48709f. Sign-off's
bench check later ran the compact's twelve runs on its final RTL (see
``runs/compact_floorplan.rst``).

- Landscape RTL, this bench and the bench of release 1.5, all twelve runs at
  seeds 1, 2 and 3: 72 runs, all ``BENCH PASS``.
- Compact RTL, this bench, all twelve runs at seeds 1, 2 and 3: 36 runs, all
  ``BENCH PASS``.
- Compact RTL with the bench of release 1.5, run ``registers``: fails on the
  landscape's bound, as it should.

::

   BENCH FAIL at 832412.530 ns: full memory test: no outcome within 206803 ns, MEMTEST_STATUS 00004001
   BENCH FAIL at 832492.530 ns: full memory test seen done 24409 core cycles after the START write, expected 23552 to 24264

Landscape logs against release 1.5
----------------------------------

Each of the 36 landscape logs of this bench equals the log of the 1.5 bench
for the same run and seed, byte for byte (``cmp``). The landscape's runs
therefore print exactly the lines that they printed in release 1.5.

Compact figures
---------------

Seed 1, the simulator's runs. The sign-off bench check ran the same twelve
runs in its own simulator and passed all of them (18 of 18 items). Its cycle
counts differ by up to 937 cycles in the runs with resets and stops, and its
``registers`` run also saw the test done after 46,624 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - ``cycles``
     - Landscape ``cycles``
     - Other figures
   * - ``workload``
     - 137,350
     - 137,350
     - ``decode_mbps`` 14.000, ``decode_margin_cycles`` 5,724
   * - ``rates``
     - 96,205
     - 96,205
     -
   * - ``stop_restart``
     - 148,183
     - 125,137
     - two tests, one stopped and one with the port-B pass cut short
   * - ``reset_core``
     - 143,787
     - 143,759
     -
   * - ``reset_sample``
     - 182,063
     - 159,027
     -
   * - ``flywheel``
     - 453,619
     - 430,725
     - ``flywheel_checks`` 38
   * - ``reset_reg``
     - 181,455
     - 158,431
     -
   * - ``config_midframe``
     - 210,612
     - 210,609
     -
   * - ``backpressure``
     - 247,340
     - 247,333
     -
   * - ``registers``
     - 211,179
     - 171,080
     - full memory test seen done 46,624 core cycles after the ``START`` write
       (allowed 46,592 to 47,264), landscape 23,580
   * - ``sample_loss``
     - 375,060
     - 375,060
     - ``sample_loss_seen_cycles`` 61.0
   * - ``weak_signal``
     - 269,905
     - 269,905
     - ``weak_bit_errors`` 0

Every run of both builds gave ``uw_frames_lost`` 0 and
``unconfirmed_packets`` 0. Decode rate and margin equal the landscape's, since
the decoder never waits for the deinterleaver's port.

The longer test brings ``reset_sample`` and ``reset_reg`` to about 1.55 ms of
simulated time against the bench's 2 ms watchdog for those runs, and
``registers`` to 1.79 ms of its 3 ms.

Planted faults
--------------

Each patch in ``tests/faults/`` was applied with ``-p1`` to its own copy of
the sources, and run ``registers`` was run on the compact build.

.. list-table::
   :header-rows: 1

   * - Patch
     - Message
     - ``MEMTEST_STATUS``, ``MEMTEST_FAIL``
     - Errors
   * - ``compact_bank1_stuck_bit.patch``
     - ``memory test FAIL = 0000010: deinterleaver bank 1``
     - ``00004022``, ``80101000``: bank 1, address 0x000, pass 0, element 1
     - 1
   * - ``compact_survivor1_address_decoder.patch``
     - ``memory test FAIL = 0100000: survivor bank 1``
     - ``00004202``, ``8010505b``: survivor bank 1, address 0x05b, pass 0,
       element 1
     - 152
   * - ``compact_port_b_stuck_bit.patch``
     - ``memory test FAIL = 1000000: output buffer``
     - ``00004402``, ``80036000``: output buffer, address 0x000, pass 3,
       element 0
     - 1

Each fault sets exactly one fail bit, and ``MEMTEST_FAIL`` gives the address
within the logical bank (0x15B of the macro is 0x05B of survivor bank 1). The
address decoder fault also corrupts the decoded stream before the test, as
the landscape's version of it does (31 errors there), so its run fails on
packets as well. No ``[[fault]]`` entry was written for the compact, since
its sign-off configuration is not yet in the repository.

Sign-off checks
---------------

``signoff run --only design,bench,coverage,mutants`` ran on a minimal
configuration for the compact, with its limits, the crossings and its three
macros, kept outside the repository.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - PASS, 14 of 14
   * - bench
     - PASS, 18 of 18, the runs took 43 s
   * - coverage
     - PASS, lines 99.338% (1,800 of 1,812), branches 99.585% (959 of 963)
   * - mutants
     - could not run on this RTL, see below. With the change below in a copy
       of the sources: PASS, 27 of 30 caught (90%, 2 others equivalent) and
       18 of 20 in control logic (90%)

The lines and branches not covered all record a failure in
``memory_test_compact`` (the first failure's record, the output buffer's
failure address and the lowest failing memory), which no passing run reaches.

The mutants check stopped before its first mutant. With no mutant on, run
``workload`` failed on the RTL as the mutation flow reads it, with 73 errors,
among them packets whose payload matched no expected packet:

::

   error run: with no mutant on, run test=workload of tb_wigeon_demod does not pass on the RTL as Yosys reads it:
   BENCH FAIL at 369901.616 ns: out_valid low inside a packet of channel 1 after byte 27, with no stop or reset

The cause is the write of a held byte in ``deinterleaver_compact``,
``held[8*fs_sym_index[1:0] +: 8] <= fs_sym_data``. The mutation flow writes
it as a part-select with a negative base (``data[-8 +: 24]``), which the
sign-off's simulator evaluates as if the base were 0, so bytes 1 and 2 of
every deinterleaver word were stored as zero. We saw this in three steps:

- the deinterleaver's reads in that simulator returned words such as
  ``ba000044`` where the RTL returned ``ba453344``;
- the flow's version of each compact unit, swapped into the RTL one at a
  time, failed ``workload`` only for ``deinterleaver_compact``, and the whole
  netlist passed ``workload`` in the simulator of the runs above;
- a short test of the expression placed the byte ``a5`` at byte 0 for every
  index in the sign-off's simulator, and at bytes 0, 1 and 2 in the simulator
  of the runs above.

Writing the three bytes under three separate conditions removes the
construct. With that change in a copy of the sources, ``workload`` and
``registers`` pass on the RTL.

With that copy, the mutants check ran as ``--only mutants`` and passed. The
caught mutants fell to runs ``rates`` (25), ``stop_restart`` (7),
``weak_signal`` (4), ``workload`` (4), ``reset_core`` (2), ``backpressure``
(2) and ``reset_sample`` (1). Five survived, two of them in the compact's
new or changed logic (0 and 4):

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Mutant
     - Change
     - What could catch it
   * - 0
     - ``memory_compare.v:30``, the survivor comparator's byte group 1
       stuck at 0 (``u_memtest.u_compare_survivors``)
     - a planted fault on a survivor data bit in 8 to 15. The compact's
       address decoder fault fails every byte group, so group 0 still
       reports it.
   * - 4
     - ``deinterleaver_compact.v:310``, ``~late_running`` stuck at 1 in
       ``aging[p] <= ~late_running``
     - a run in which a UW finds no free bank pair and ``DECODE_MARGIN`` is
       then read against the model's value. No run drops a frame for a late
       decoder.
   * - 15
     - ``acs_array.v:140``, an initial path metric of 130 in place of 128
       for one state
     - ``make acs-check``, which compares the 64 start metrics with the
       model's. The bench cannot, since every block starts from state 0.
   * - 92
     - ``register_file.v:419``, ``status_capture`` stuck at 1, so the status
       registers load the snapshot bus in every cycle of their clock
     - a register run that checks that the status registers change only with
       a whole snapshot, which no run does
   * - 93
     - ``register_file.v:147``, ``write_carrier_freq`` stuck at 1, so a
       configuration copy is owed at all times
     - a register run that observes when configuration copies happen, which
       no run does

The bench is not changed for them in this release, as it may differ from
release 1.5's only in the compact's figures.

Not run
-------

- The ``faults`` check of sign-off, and the gate-level runs, on the compact.
- The Makefile's ``sim`` rule with the compact's define list.
- The sign-off bench check on the landscape with this bench (the byte-for-byte
  log comparison above used the simulator of the runs above only).
