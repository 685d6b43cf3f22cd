Power of release 1.3 by kind, unit and activity
================================================

We summed the instance table of sign-off's power check of the released 1.3
flywheel layout (typical corner, bench run ``workload`` from 0 to 1.164 ms)
with ``make power-table`` and ``make power-activity``. The run is the release
run of the ECO configuration in the working tree at 19820b2 (SIGNOFF PASS,
``runs/release.rst``), read from a copy of its folder (``POWER_RUN``), with the
ECO layout's routed netlist (``POWER_NETLIST``). The instances add up to
26.321 mW, equal to the run's ``power_mw``.

Clock buffers are found by what they drive, as every buffer and inverter on a
net that a clock port reaches through buffers, inverters and clock gates. That
gives 1,629 cells, and every one of them is named ``clkbuf_*``.

.. list-table:: Power by cell kind (internal and switching, leakage apart)
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - Registers
     - 6,331
     - 11.090
   * - SRAMs (survivor banks 2.610 and 2.609, deinterleaver banks 0.176 to 0.205, output buffer 0.105)
     - 7
     - 6.091
   * - Clock buffers
     - 1,629
     - 4.600
   * - Clock gates
     - 74
     - 0.169
   * - Other logic
     - 116,056 with fill
     - 4.361
   * - Leakage
     -
     - 0.010

The ACS array is the largest unit at 5.16 mW: 3.53 in its 808 flops, 0.95 in
the leaf buffers that clock only them, and 0.68 in its logic. The matched
filter follows with 4.46 and the timing recovery with 3.26. The clock tree
common to several units of ``clk_core`` draws 1.56 mW.

Each survivor bank is enabled for 48,384 of 137,077 core cycles (duty 0.3530)
and written in 43,008 of them, exactly the schedule of three decoded frames at
rate 7/8 on 16 channels. The banks alternate per block, so each takes 8 blocks
of 224 steps a frame, and a step is 8 masked writes (one per ACS group) and 1
traceback read. That is 16,128 enabled cycles and 14,336 writes a bank a frame,
or 62.8 pJ an enabled cycle.

.. list-table:: SRAM accesses per decoded frame
   :header-rows: 1

   * - SRAM
     - Enabled
     - Writes
     - mW
   * - ``u_viterbi/survivor0``, ``survivor1``
     - 16,128
     - 14,336
     - 2.610 each
   * - ``u_deint/bank0``, ``bank1``
     - 1,365
     - 683
     - 0.205 each
   * - ``u_deint/bank2``, ``bank3``
     - 1,024 and 932
     - 683 and 591
     - 0.182 and 0.176
   * - ``u_outbuf/ram`` (port A, core clock)
     - 448
     - 448
     - 0.106

The deinterleaver figures over the window are 2,048 writes a bank for banks 0
to 2 and 1,772 for bank 3, whose fourth frame is still being written when the
window ends, so their per-frame values are only averages.

Of the 68 fine-grain gates, the filter's MAC gate (enable 0.999, 179 flops,
1.46 mW) and the timing recovery's Horner gate (0.977, 108 flops, 0.62 mW) are
open almost every cycle, and the sample FIFO's storage gate (0.999, 336 flops)
as well. The filter's delay line (744 flops) and the timing windows sit behind
gates at the sample rate (0.123).

There are 1,533 flops behind a root gate alone, which draw 6.32 mW. The ACS
array's 808 take 3.53 mW of it, and then the output buffer (96 flops on
``clk_core``, 0.42 mW), the packetizer (69, 0.34) and the timing recovery (52,
0.25). No flop sits on a clock port without a gate.

Not checked: the activity gives each pin's duty alone, so writes are taken as
the cycles with ``A_WEN`` high. The RTL asserts the write only with the memory
enable, and the kit's SRAM Liberty charges a write at the clock edge when
``A_MEN`` and ``A_WEN`` are both high.
