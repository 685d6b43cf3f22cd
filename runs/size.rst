Size and ACS_UNITS
==================

The number of add-compare-select units is the sizing parameter of the
decoder. It divides the 64 states, so it can be 8, 16 or 32. We
synthesized the full design once at each value and took the one whose
count comes nearest the planned 32,000 cells.

Each figure is the flat cell count that synthesis reported for the whole
block at the slow corner (1.08 V, 125 C) against the 8.4918 ns core clock,
SRAM macros included, with the settings of ``tools/synth.tcl`` as of this
record.

.. list-table::
   :header-rows: 1

   * - ACS_UNITS
     - Cells
     - Registers
     - Area (um2, SRAM included)
     - viterbi_decoder cells
     - Cycles per trellis step
   * - 8
     - 37,756
     - 6,111
     - 1,120,228
     - 6,349
     - 8
   * - 16
     - 38,556
     - 6,115
     - 1,128,513
     - 7,193
     - 4
   * - 32
     - 40,045
     - 6,129
     - 1,143,035
     - 8,680
     - 2

We set ``ACS_UNITS = 8``. All three values are above 32,000, and 8 comes
nearest. The size is set by the demodulator (about 22,000 cells, of which
the timing recovery is about 9,000 with its two 18 x 18 multipliers and the
detector multiplier), not by the decoder, so the parameter moves the total
by only 2,300 cells between its ends. The cell count is an estimate in the
plan, and we neither padded nor cut any unit to approach it.

At 8 units the decoder needs 8 core cycles a step. A unit simulation of
the decoder at rate 7/8 on all 16 channels took 29,070 cycles per frame
(14.0 Mbit/s of payload at 117.76 MHz), inside the 34,020-cycle frame
with a margin of 5,729 cycles. The bench's workload run measures the same
figures on the whole block.

Per-unit counts at 8 units, from the second synthesis run that keeps module
boundaries (38,246 cells in total):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - demodulator
     - 22,103
   * - viterbi_decoder
     - 6,349
   * - register_file
     - 3,292
   * - deinterleaver
     - 1,955
   * - packetizer
     - 1,910
   * - sample_fifo
     - 1,898
   * - output_buffer
     - 514
   * - clock_control, monitor, capture, top
     - 225
