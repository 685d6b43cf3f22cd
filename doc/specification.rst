==========================
Wigeon-DEMOD specification
==========================

Wigeon-DEMOD is the QPSK demodulator and punctured Viterbi decoder of a
satellite radio receiver. It takes 10-bit I and Q samples from the tuner at two
samples per symbol (7.2 Msym/s), recovers carrier, symbol timing and frames,
deinterleaves 16 channels, decodes each channel with a rate-1/2,
constraint-length-7 Viterbi decoder and hands the decoded bytes to the
transport decoder. It is built in IHP SG13G2 as one block named
``wigeon_demod``, with the core at 117.76 MHz, about 38,000 cells and seven
SRAMs in four clock domains.

We implement the block flat. At this size a partition saves no run time,
and it would add views, budgets and a second share of the IR drop. There is
one level, one limits file (``signoff/wigeon_demod.limits.toml``) and one
layout. The names of ports, clocks, modes and the level are fixed, because the
limits file uses them.

The cell counts, areas, delays and utilizations derived in this document are
the plan's estimates. Measured figures are kept in ``runs/``, each with the run
that produced it. Where a run has measured a figure, this document gives it
beside the estimate and names the run. The sign-off run is recorded on its
own.

The ports, registers and the protocols seen at the boundary are specified in
``doc/interface.rst``.


Data path
=========

Data flows from the west edge to the east edge. Samples cross from the sample
clock into the core through a small asynchronous FIFO. The demodulator turns
them into soft symbols, and the frame synchronizer writes each frame into a
pair of deinterleaver banks. The decoder reads a full pair back one channel at
a time, decodes one block per channel and writes each block as a packet into
the output buffer, which the output port drains on its own clock. The register
file runs on the host clock and exchanges configuration and status with the
core through handshakes, so a register access never waits on a stopped clock.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 14 10 30 8

   * - Unit
     - Module
     - Instance
     - Clock
     - Function
     - Cells (plan's est.)
   * - Sample capture and FIFO
     - ``sample_capture``, ``sample_fifo``
     - ``u_capture``, ``u_fifo``
     - sample, core
     - input registers, 16 x 21-bit asynchronous FIFO in flops, Gray pointers
     - 900
   * - Sample clock monitor
     - ``sample_clock_monitor``
     - ``u_monitor``
     - core
     - toggle detector, loss declared within 64 core cycles
     - 150
   * - Carrier NCO and derotator
     - ``nco_derotator``
     - in ``u_demod``
     - core
     - 32-bit phase accumulator, sine and cosine table, complex multiplier
     - 2,500
   * - Matched filter
     - ``rrc_filter``
     - in ``u_demod``
     - core
     - root-raised-cosine, roll-off 0.35, 2 samples per symbol, 31 symmetric
       taps, two multipliers per rail shared over the 8 core cycles of a sample
     - 4,500
   * - Timing recovery
     - ``timing_recovery``
     - in ``u_demod``
     - core
     - cubic Farrow interpolator, Gardner detector, PI loop filter, timing NCO
     - 3,500
   * - Carrier loop
     - ``carrier_loop``
     - in ``u_demod``
     - core
     - Costas detector for QPSK, PI loop filter driving the carrier NCO
     - 800
   * - Soft decisions
     - ``soft_quantizer``
     - in ``u_demod``
     - core
     - amplitude estimate, 4-bit soft I and Q
     - 600
   * - Frame synchronizer
     - ``frame_sync``
     - in ``u_demod``
     - core
     - unique-word correlator over four rotations, frame and channel counters,
       frame descriptor
     - 2,000
   * - Deinterleaver
     - ``deinterleaver``
     - ``u_deint``
     - core
     - four 256x32 banks, written in arrival order, read per channel
     - 1,200
   * - Depuncturer and branch metrics
     - ``depuncturer``, ``branch_metric``
     - in ``u_viterbi``
     - core
     - rates 1/2 to 7/8 with erasures, four branch metrics per step
     - 800
   * - ACS array
     - ``acs_array``, ``acs_unit``
     - in ``u_viterbi``
     - core
     - ``ACS_UNITS`` radix-2 units, 64 path metrics, modulo arithmetic
     - 6,500
   * - Viterbi control and traceback
     - ``viterbi_control``, ``traceback``
     - in ``u_viterbi``
     - core
     - survivor writes, traceback from state 0
     - 1,800
   * - Packetizer
     - ``packetizer``
     - ``u_packetizer``
     - core
     - bit-order reversal, header byte, packet framing, gap-pending bits
     - 1,600
   * - Output buffer
     - ``output_buffer``
     - ``u_outbuf``
     - core, out
     - two-port 512x32 SRAM, Gray pointers, valid/ready port
     - 900
   * - Register file
     - ``register_file``
     - ``u_regs``
     - register
     - register map, configuration and status handshakes
     - 3,000
   * - Clock and reset control
     - ``clock_control``, ``reset_sync``, ``clock_gate``
     - ``u_clock``
     - all
     - root gates, stop controllers, reset synchronizers, crossing resets
     - 500

The demodulator units sit in the wrapper ``demodulator`` (``u_demod``) and the
decoder units in ``viterbi_decoder`` (``u_viterbi``), which also holds the two
survivor banks. The estimates add up to about 31,250 cells before clock tree,
hold and repair buffers, and to about 32,000 after them.

Synthesis gives 37,756 cells at ``ACS_UNITS = 8`` (``runs/size.rst``). The
demodulator takes about 22,000 of them against 13,900 estimated, and the
timing recovery alone about 9,000 with its two 18 x 18 multipliers and the
detector multiplier. The 32,000 cells are the plan's estimate, and no unit
was padded or cut to approach them.

``ACS_UNITS`` is the sizing parameter of ``viterbi_decoder``. It must divide
the 64 states, so it takes 8, 16 or 32. The plan took 16 (four core cycles per
trellis step) and left the value to be set after the first synthesis, to the
one whose cell count comes nearest 32,000. Synthesis gave 37,756, 38,556 and
40,045 cells at 8, 16 and 32 units (``runs/size.rst``). Because the
demodulator sets the size, the parameter moves the total by only about 2,300
cells between its ends. The value 8 comes nearest, so ``ACS_UNITS`` is 8, with
eight core cycles per trellis step. Any of the three meets the throughput
below.

SRAMs, clock gates and synchronizers are instantiated only through wrappers
(``sram_1p_256x32``, ``sram_1p_256x64``, ``sram_2p_512x32``, ``clock_gate``,
``sync_cell``). Every SRAM output is registered before any logic, because the
slow-corner read access is 5.15 ns for the single-port macros and 6.56 ns for
the two-port macro, against the 8.49 ns core period.

Matched filter
--------------

The matched filter has 31 taps at two samples per symbol, so it spans 15
symbols, one symbol less than the transmitted pulse of the model. The filter
is folded. The two samples of a symmetric pair are added before they are
multiplied, so N taps take (N + 1) / 2 products. Each rail has two
multipliers, shared over the 8 core cycles of a sample, which gives 16
products and therefore 31 taps at most.

Tap ``n`` (0 for the newest sample) has the coefficient
``round(511 p(t) / p(0))`` at ``t = (n - 15) / 2`` symbols, where ``p`` is the
root-raised-cosine pulse of roll-off 0.35. Taps 0 to 15 are
``-2 0 2 -3 1 3 -5 1 4 -12 12 27 -63 -39 283 511``, and taps 16 to 30 mirror
taps 14 to 0. The outer eight pairs fit 4-bit coefficients and the inner seven
pairs and the centre tap 10-bit ones, so one multiplier of each rail is
13 x 4 bits and the other 13 x 10 bits.

The products are summed in a 22-bit accumulator, and the output is bits
[21:10] of the sum, truncated. The gain at the centre tap is therefore
511/1024, about one half. The absolute coefficients add up to 1,425 and the
derotator's output stays within 1,447 in magnitude, so the sum stays below
2^21 and the output needs no saturation. Larger inputs would wrap. A clear
sets the delay line to zero, and the line has no other reset.

The reference model computes exactly this filter, although the rest of the
front end is not bit exact. ``make filter-check`` runs the RTL filter alone
on 2,156 samples, random over the full 12-bit range and in the derotator's
range, plus an impulse and runs that follow the signs of the taps, and
compares every output with the model's.


Code, mapping and soft decisions
================================

The channel code is the one of DVB-S that "New DVB standard for DSNG and
contribution satellite links" (EBU Technical Review, Autumn 1998) describes in
section 5, "Channel coding and modulation", with its Figures 1 and 2: a rate-1/2
mother code of constraint length 7 (64 states), punctured to 2/3, 3/4, 5/6 or
7/8 and mapped onto QPSK with root-raised-cosine shaping of roll-off 0.35. The
encoder, puncturing, mapping and decoder rules below are bit exact. The
reference model (``model/``) and the RTL must give the same decoded bits for
the same soft values.

Encoder
-------

- Generators 171 octal (output X) and 133 octal (output Y).
- With state ``s[5:0]`` and input bit ``u``, the register is
  ``r = {u, s[5:0]}``, ``X = ^(r & 7'o171)`` and ``Y = ^(r & 7'o133)``. The
  next state is ``{u, s[5:1]}``.
- Every block starts in state 0 and ends in state 0 through its six tail bits.

Puncturing and mapping
----------------------

The patterns are those of DVB-S. A 1 keeps the bit, a 0 deletes it, and the
pattern restarts at the first step of every block.

.. list-table:: Puncturing
   :header-rows: 1

   * - Rate
     - Code
     - X pattern
     - Y pattern
     - Transmitted order per period
   * - 1/2
     - 0
     - 1
     - 1
     - X1 Y1
   * - 2/3
     - 1
     - 1 0
     - 1 1
     - X1 Y1 Y2
   * - 3/4
     - 2
     - 1 0 1
     - 1 1 0
     - X1 Y1 Y2 X3
   * - 5/6
     - 3
     - 1 0 1 0 1
     - 1 1 0 1 0
     - X1 Y1 Y2 X3 Y4 X5
   * - 7/8
     - 4
     - 1 0 0 0 1 0 1
     - 1 1 1 1 0 1 0
     - X1 Y1 Y2 Y3 Y4 X5 Y6 X7

Rate codes 5, 6 and 7 behave as 7/8.

The kept bits of a block form one serial stream. Within a step, X comes before
Y. Stream bits are paired into symbols in order, with the even-numbered bit on
I and the odd-numbered bit on Q. Bit 0 maps to +1 and bit 1 to -1.

Soft decisions
--------------

- A soft value is 4 bits unsigned. 0 is a confident 0 (large positive
  amplitude) and 15 a confident 1.
- The quantizer gives ``s = clamp(round(7.5 - 7.5 x / A), 0, 15)``, where
  ``A`` is the amplitude estimate (the running mean of ``|I|`` and ``|Q|``)
  times a scale. The model uses 1.25 times a 32-symbol mean. The RTL may use
  another scale and states it, because the front end is not bit exact.
- The hard decision is the MSB of the soft value (1 for negative amplitude).
- Negating a soft value gives ``15 - s``. A rotation by +90 degrees maps
  ``(I, Q)`` to ``(-Q, I)``, so soft ``(sI, sQ)`` becomes ``(15 - sQ, sI)``.

Viterbi decoder
---------------

- Branch metric of one step, with soft value ``a`` for X and ``b`` for Y:
  ``cost(bit, s) = bit ? 15 - s : s``, and an erased bit costs 0 under both
  hypotheses. ``bm = cost(x, a) + cost(y, b)`` lies in 0 to 30 (5 bits).
- Path metrics are 10 bits, kept modulo 1024 with no explicit normalization.
  The spread between any two metrics stays below 512 (at most 128 from the
  start values plus 6 x 30 from the branches), so the sign of the 10-bit
  difference orders them exactly.
- For new state ``n``, the predecessors are ``p0 = {n[4:0], 0}`` and
  ``p1 = {n[4:0], 1}``, and the input bit is ``n[5]``. The candidates are
  ``c0`` and ``c1``, each the predecessor's metric plus the branch metric of its
  transition. The decision is ``d = 1`` when ``(c1 - c0) mod 1024 >= 512``
  (``c1`` strictly smaller), else 0, and the new metric is ``d ? c1 : c0``.
- At step 0, state 0 starts at 0 and every other state at 128.
- The survivor word of step ``t`` holds the decision of state ``n`` in bit
  ``n``.
- Traceback starts in state 0 after step ``S - 1``. For ``t`` from ``S - 1``
  down to 0, ``u_t = state[5]``, ``d = survivor[t][state]`` and
  ``state = {state[4:0], d}``.

``make acs-check`` runs the RTL ACS array alone through three blocks of 448
trellis steps in all, with random branch metrics that wrap the metrics past
1024. It compares the 64 start metrics after each block start, and then every
decision and path metric of each step, with the model's.


Frame format
============

A frame is a 32-symbol unique word (UW) followed by 2,048 data symbols. That is
2,080 symbols, 288.9 us or about 34,020 core cycles (16.356 core cycles a
symbol).

- UW symbol ``j`` (0 to 31, sent first to last) carries bit ``31 - j`` of
  ``32'h1ACFFC1D`` on I and bit ``31 - j`` of ``32'hB5E39A27`` on Q, mapped as
  above.
- Data symbol ``n`` (0 to 2047) belongs to channel ``n mod 16``. The ``k``-th
  symbol of channel ``c`` (``k`` from 0 to 127) is data symbol ``16k + c``.
  Each channel owns 128 symbols, which is 256 coded bits.

The frame synchronizer correlates the hard decisions of the last 32 symbols
against the UW in all four rotations. The score is the number of matching
bits (0 to 64). It locks on the first score at or above the threshold
(``UW_THRESHOLD``, reset 58), keeps that rotation and rotates every data symbol
of the frame by it, which resolves the QPSK phase ambiguity. The next UW is
expected right after data symbol 2047, at position 2,080 after the last one.

Release 1.2 returns to search on the first UW that scores below the threshold
there, so one missed UW loses its frame. From release 1.3 the synchronizer has
a flywheel of two frames. In lock, at the expected position:

- A best-rotation score at or above ``UW_THRESHOLD``, or at or above the fixed
  verify score of 48, accepts the UW. The frames continue at that score's
  rotation and the miss count is cleared. A miss at 48 needs 17 wrong bits of
  64, so an accepted UW at the wrong place is far less likely than a missed one.
- A lower score is a miss. After fewer than two misses in a row, the next frame
  is opened at the kept rotation (a coasted frame), and the miss count rises
  by one.
- The third miss in a row reports ``UW_LOST`` and returns to search.

A coasted frame is stored and numbered like any other, but it is released for
decoding only when the UW after it is accepted. Its end is held back until that
decision, about 32 symbols (523 core cycles) after its last data symbol. If
that UW misses, or a halt (input gap, stop pending, clear) comes first, the
coasted frame is aborted like a partial frame. Its bank pair is freed and the
loss is marked in the next frame stored. No packet is ever decoded from a frame
whose alignment was not confirmed by the UW after it.

While coasting the correlator also checks every other position. A score at or
above ``UW_THRESHOLD`` there aborts the coasted frame and locks at the new
position as from search, so a stream that restarts at another place costs what
it cost in release 1.2.

The miss count is cleared by an accepted UW, by every lock, at ``UW_LOST``, by
a halt and by a core reset. The synchronizer stays locked while it coasts, and
a coasted frame takes the channel settings at the decision that opened it, as
every frame does at its UW.

Note that a ``UW_THRESHOLD`` below about 50 lets the search, and the relock
check while coasting, lock on random data (about one position in ten at 40).
The threshold should only be lowered while the synchronizer is locked and not
coasting.

.. list-table:: Frame synchronizer decisions in lock (release 1.3)
   :header-rows: 1

   * - Score at the expected position
     - Misses before
     - Coasted frame before
     - Next frame
     - Reported
   * - at or above ``UW_THRESHOLD`` or 48
     - any
     - released
     - opened, rotation of the score
     - none
   * - below both
     - 0
     - none
     - opened coasting, rotation kept
     - none
   * - below both
     - 1
     - aborted
     - opened coasting, rotation kept
     - loss in the next frame stored
   * - below both
     - 2
     - aborted
     - none, back to search
     - ``UW_LOST``

The 7-bit frame sequence number counts every frame opened, from 0 after a core
reset, whether the frame is then decoded or not. A coasted frame therefore
takes a number, and an aborted one shows as a skipped number. ``FRAME_COUNT``
counts the same frames. ``UW_LOST`` comes up to two frames later than in
release 1.2. Loop frequencies and gains have register presets, so a run can
lock within its first frame.

The interface between the synchronizer and the deinterleaver keeps its
signals. A coasted frame's ``frame_end`` comes at the decision that accepts
the UW after it, together with the next ``frame_start``. After an abort by a
miss or a relock, the next ``frame_start`` follows one cycle after
``frame_abort``, so that the deinterleaver frees the pair and records the loss
before it takes the new frame.


Blocks and decoder schedule
===========================

Each channel's 128 symbols carry one code block, encoded from state 0 and
punctured with the channel's rate from the block's first step.

.. list-table:: Block sizes
   :header-rows: 1

   * - Rate
     - Steps S
     - Information bits S - 6
     - Payload P (bytes)
     - Zero pad bits
     - Coded bits sent
   * - 1/2
     - 128
     - 122
     - 15
     - 2
     - 256
   * - 2/3
     - 170
     - 164
     - 20
     - 4
     - 255 and one filler
   * - 3/4
     - 192
     - 186
     - 23
     - 2
     - 256
   * - 5/6
     - 213
     - 207
     - 25
     - 7
     - 256
   * - 7/8
     - 224
     - 218
     - 27
     - 2
     - 256

- The payload is ``P = floor((S - 6) / 8)`` bytes, sent MSB first (``u_0`` is
  bit 7 of byte 0). Information bits beyond the last whole byte are zeros, and
  the last six steps are the zero tail.
- At rate 2/3 the 170 steps give 255 coded bits. The 256th bit (Q of the
  channel's symbol 127) is a filler that the transmitter sends as 0 and the
  decoder ignores.
- The largest block (224 steps) fits one 256x64 survivor bank.

The decoder takes a full bank pair with its frame descriptor and decodes
channels 0 to 15 in order, skipping disabled channels. One block takes
``S x 64 / ACS_UNITS`` cycles in the ACS array (8S at 8 units). The survivor
banks alternate per block, so the traceback of block ``b`` (at most 224 reads,
one a cycle) and the packet write run on one bank while the ACS array fills
the other with block ``b + 1``. A step's survivor word is written once and
whole: the decisions of groups 0 to 6 wait in 56 holding flops, and the cycle
of group 7 writes all 64 bits. Until release 1.3 each group wrote its eight
bits under a mask, and the bank drew a whole write's energy each time.
Traceback yields the bits last first, and the
packetizer restores their order.

Each block leaves as one packet of ``P + 1`` bytes. The first byte is the
header ``{gap, seq[6:0]}`` and carries start-of-packet. Every byte of the packet
carries the channel number. The packetizer starts a packet only when the output
buffer has room for all ``P + 1`` bytes, and otherwise stalls the decoder.


Configuration and the frame descriptor
======================================

Code rate and enable are set per channel in ``CHANNEL_CFG0`` and
``CHANNEL_CFG1``. The register file copies the whole configuration into a
shadow in the core by a request and acknowledge handshake. At each UW the frame
synchronizer latches the rates and enables from the shadow into a 72-bit frame
descriptor, ``{loss_before, seq[6:0], enables[15:0], rates[47:0]}`` (rate of
channel ``c`` at ``[3c+2:3c]``). The descriptor travels with the frame's bank
pair, so a block is always decoded with the settings of its own frame.

- A write whose copy reaches the core before the UW of frame F applies from
  frame F. A write in mid-frame therefore applies from the next UW.
- A completed write reaches the shadow within 1 us while the core clock runs.
  A write that completes less than 1 us before a UW may apply from that frame
  or the next one.
- The other configuration fields take effect when their copy arrives.
- While a core stop is requested no new copy is started, so writes made then
  reach the core after the restart.
- After a core reset the core takes a fresh copy before the front end starts.
  After a register reset the core takes a fresh copy of the reset values.
- A disabled channel is not decoded and sends nothing.


Gaps
====

Input is lost on a sample clock loss, a sample FIFO overrun, a core stop,
``RX_ENABLE`` low, a reset of the sample or core domain, and while the
synchronizer searches again after a lost UW. Frames are lost when no bank pair
is free at their UW, and packets when the output buffer is flushed. Every loss
is handled by the same rules.

- The partial frame that lost samples is discarded without decoding, and its
  bank pair is free again at once.
- A new frame is written only into a free pair. When neither pair is free at
  the UW, the new frame is dropped whole (``FRAME_DROPPED``) and the frame that
  holds the decoder finishes. Blocks are never dropped.
- A FIFO overrun drops the sample and stores a discontinuity bit with the
  first sample accepted after the drop. The core treats that bit as an input
  gap.
- A loss of input or of a whole frame is recorded in the descriptor of the next
  frame stored (``loss_before``). The 16 gap-pending bits are set when decoding
  of that frame begins, not at the time of the loss, because decoding runs one
  frame behind reception.
- An output flush sets every gap-pending bit at once, because the packets it
  lost were decoded before the packets still to come.
- A packet's header carries its channel's gap-pending bit as it was at packet
  start, and the bit clears as that packet is written.

The result is that after any loss the first packet of every enabled channel
carries gap = 1, in output order, and missing frames show as skipped sequence
numbers.


Throughput
==========

At rate 7/8 on all 16 channels a frame needs 16 x 224 = 3,584 trellis steps.
At the 8 units built that is 28,672 core cycles of ACS work, against 34,020
cycles of frame time. The plan's 16 units would need 14,336.

.. list-table:: Decode load per frame, all 16 channels enabled (estimates)
   :header-rows: 1

   * - Rate
     - Steps
     - Payload bits
     - ACS cycles at 8 units
     - ACS cycles at 16 units (plan)
   * - 1/2
     - 2,048
     - 1,920
     - 16,384
     - 8,192
   * - 2/3
     - 2,720
     - 2,560
     - 21,760
     - 10,880
   * - 3/4
     - 3,072
     - 2,944
     - 24,576
     - 12,288
   * - 5/6
     - 3,408
     - 3,200
     - 27,264
     - 13,632
   * - 7/8
     - 3,584
     - 3,456
     - 28,672
     - 14,336

At 7/8 the stream carries 12.6 Mbit/s of decoded bits (7.2 Msym/s x 2 x 7/8)
before the UW, tails and pad bits are taken out. Of these, 3,456 payload bits a
frame (11.96 Mbit/s) reach the output.

The sustained workload (bench run ``workload``: rate 7/8, all 16 channels,
full sample rate) prints two figures.

- ``FIGURE decode_mbps`` is the payload bits of a frame (``DECODE_BITS``)
  over the core cycles from the start of its first block to its last packet
  written (``DECODE_CYCLES``), at 117.76 MHz, taking the worst frame. It must
  reach 12.6 Mbit/s. At 7/8 this means a frame decodes in at most 32,300
  cycles. The plan expected about 27.9 Mbit/s at 16 units (ACS work plus the
  last traceback and packet) and about 14.1 Mbit/s at 8 units.
- ``FIGURE decode_margin_cycles`` is the least margin, from the cycle in which
  the decoder frees a frame's bank pair, after reading its last block, to the
  UW that next takes that pair. That UW ends
  2,112 symbols (about 34,540 cycles) after the frame's last data symbol. The
  plan expected about 19,900 cycles at 16 units. The run fails if any margin
  is negative.

At 8 units, bench run ``workload`` (16 payload channels at rate 7/8)
measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - ``decode_mbps``
     - 14.0
     - at least 12.6
   * - ``decode_margin_cycles``
     - 5,724
     - at least 0


Memories
========

.. list-table:: SRAMs
   :header-rows: 1
   :widths: 22 28 14 26 10

   * - Instance
     - Macro
     - Size (um)
     - Use
     - Clock
   * - ``u_deint/bank0`` to ``bank3``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - soft symbols, four a word (byte ``n mod 4`` of word ``n / 4`` holds
       ``{soft_q, soft_i}`` of data symbol ``n``). Banks 0 and 1 hold one
       frame, banks 2 and 3 the other.
     - core
   * - ``u_viterbi/survivor0``, ``survivor1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 64 decision bits a trellis step, one block a bank, alternating per block
     - core
   * - ``u_outbuf/ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - one byte an entry, ``{channel[3:0], sop, data[7:0]}`` in bits 12 to 0.
       Port A writes on the core clock, port B reads on the output clock.
     - core, out

The macro sits inside each wrapper as ``u_macro`` (for example
``u_deint/bank0/u_macro``). The seven macros cover 534,965 um2. The memory test
drives their BIST inputs, ``A_DLY`` and ``B_DLY`` are tied to 1, and the macros
take no part in scan. Channel ``c``'s symbol ``k`` lies in word ``4k + floor(c / 4)``
of its pair, so a channel is read with a stride of four words (column order of
the 128 x 16 frame). The output buffer holds 512 bytes, one frame at 7/8
(16 x 28 = 448 bytes) with 64 to spare.


Memory test
===========

Revision 1.1 adds a March C- self-test of the seven SRAMs (``memory_test``,
instance ``u_memtest``) in the core domain. The host starts it and reads its
result through the register map, as ``doc/interface.rst`` describes under
"Memory test". It was added after the RTL freeze in the same outline and pin
plan, because the chip holds the 1.0 abstract.

The test drives each macro's own BIST port. The macro's internal multiplexer
then selects the test inputs, so no functional path to an SRAM gains a gate,
and the functional logic is unchanged. Each wrapper ties ``A_BIST_CLK`` to the
net of ``A_CLK``, so both are one leaf of the core tree and the ``A_DOUT`` arc
of the Liberty times the test's reads as it times the functional ones.

- The six 256-word macros run in parallel, one March operation a cycle, then
  the output buffer through port A, then a read pass through port B. Three
  passes of 10N operations and the port-B pass take 3 x 10 x 256 + 3 x 10 x
  512 + 512 = 23,552 cycles.
- Every even bit of a word is written, masked and expected alike, and so is
  every odd bit. Each macro therefore takes two nets for its data, two for its
  mask and two for its expected data, each from its own flop in the RTL, so
  that hold padding goes once a net and not once a pin. Synthesis joins the
  equal flops
  of the six macros that run together, and the layout then buffers each net
  out to its macros. Only the address is a full bus, one for the four
  deinterleaver banks, one for the two survivor banks and one for the output
  buffer.
- A read's data is compared one cycle after the read, in byte groups whose
  mismatch is registered, and the groups are combined into the macro's fail
  bit a cycle later. The slow-corner access of up to 6.6 ns then leaves the
  comparator a full XOR and an 8-input OR. The address, pass and element of
  each read travel with it, so the first failure is recorded exactly.
- Port B's ``B_BIST_CLK`` is on the core clock. Its enable rises a cycle before
  its first read and falls a cycle after its last, so the macro's clock
  multiplexer never switches while a read is enabled. The pass runs only while
  the output root gate is closed with no byte fetched ahead, which
  ``u_clock`` tells the core through the synchronizer ``u_port_b_free_sync``.
- The test's registers sit behind their own fine-grain gate (``u_gate_test``),
  open while a test or its last reads are in flight and in the cycle after
  each configuration copy. They are scanned in the core chains.
- In ``shift`` mode every memory enable and every BIST enable is held off by
  ``test_mode`` in the wrappers, so shifting reads and writes no macro.

The start rides the configuration copy and the result rides the status
snapshot. The register file holds ``START`` and ``ABORT`` until a copy carries
them, with a 4-bit start count that the core echoes, so a poll never returns
an earlier result. A core stop request ends a running test before the stop
controller tests for idle, so a stop is still granted within its 5 us bound.
While a test runs, the front end is held as an input gap and the output
buffer's write side holds its link as after a core reset. When the test ends,
the front end restarts as after a core stop, without ``CORE_RESTARTED``, and
the output buffer link restarts, which marks a gap on every channel. The
deinterleaver and the decoder need nothing, since a start is refused unless
they are idle, and the held front end keeps them so.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Source
     - Domain
   * - ``clk_core``
     - 8.4918 ns (117.76 MHz)
     - 0.255 ns
     - SoC PLL
     - demodulator, decoder, packetizer, core side of every crossing
   * - ``clk_sample``
     - 69.444 ns (14.4 MHz nominal)
     - 2.084 ns
     - forwarded by the tuner with its data, stops on a retune
     - sample capture, FIFO write side
   * - ``clk_out``
     - 37.037 ns (27 MHz)
     - 1.112 ns
     - transport decoder, stops while it sleeps
     - output buffer read side, output port
   * - ``clk_reg``
     - 20.0 ns (50 MHz)
     - 0.6 ns
     - host
     - register file

The four clocks are mutually asynchronous. Setup uncertainty is 3% of each
period and hold uncertainty 50 ps.

Root gates and stop controllers
-------------------------------

Each clock has one glitch-free latch-based gate (``clock_gate`` around
``sg13g2_slgcp_1``) at its root. The sample and register root gates are always
enabled and are kept so that all four trees have the same structure.

Below the root gates, 99 fine-grain gates of the same wrapper are instantiated
in the RTL, in front of register groups that load less often than every
cycle. Release 1.1 had 83. Release 1.4 adds 16 for the power measured on the
workload: one for each of the eight ACS groups' path metric slots, one for the
ACS delay line and decisions, and seven for the survivor word's holding
flops. The plan had synthesis infer them, but synthesis gates no register
whose clock passes an instantiated cell, and every register sits behind a root
gate. About thirty trial builds with other settings and constraints inferred
none (the tool notes in ``tools/log_excerpts.rst``, "Synthesis").

.. list-table:: Fine-grain clock gates
   :header-rows: 1

   * - Units
     - Gates
     - Gated flops
   * - demodulator
     - 21
     - 2,374 of its 2,507
   * - register file, sample FIFO entries, output buffer, deinterleaver,
       decoder control, traceback, packetizer
     - 61
     - 2,253
   * - memory test
     - 1
     - 158
   * - ACS array (path metrics, delay line, decisions) and survivor word
       holding flops, from release 1.4
     - 16
     - 864 (640 + 160 + 8 + 56)
   * - whole block
     - 99
     - 4,815 of 6,317 in the synthesized 1.1 netlist, and the 864 above

- The test enable of every gate is ``test_mode``, so every gate is open in
  scan shift.
- Each register keeps its own enable, so the function does not depend on the
  gate, with one exception. The 864 registers of the ACS array and the
  survivor word's holding flops, gated from release 1.4, load on every edge of
  their gated clock, and their gate's enable is their whole load condition:
  a group's own cycle or the block start for a group's slots, the ACS enable
  for the delay line and decisions, and the survivor write of its group for a
  holding flop. Their own enables took 15,239 um2 of synthesized cells
  (1,132,188 against 1,116,949 um2), which the area budget of 56% in the
  release 1.2 die could not hold. In simulation, every gated register of the
  ACS array is compared in each cycle with a shadow register on the ungated
  clock that loads by its release 1.3 load condition, and each survivor word
  is compared at its write with the word that release 1.3's eight masked
  writes would leave at that address. The comparisons stand under
  ``ifndef SYNTHESIS``, so synthesis and the equivalence check never read
  them, and they are off in reset and in test mode. A register gated
  narrower than its 1.3 load condition on purpose would be compared only in
  the cycles that use its value. ``make gate-enables-bad`` shows each kind of
  comparison failing with its gate's enable narrowed. In scan test the gates
  are open, so these registers then load every cycle.
- A gate in front of registers with an asynchronous reset also opens while its
  domain is in reset. The reset value then loads even in a two-state
  simulation that starts in reset.
- No synchronizer, Gray pointer or link-state flop is gated.

The core and output clocks stop and restart through a request bit and an
acknowledge bit in the register map. Each stop controller is clocked through an
always-enabled twin of its root gate, so its registers are ordinary leaves of
the domain's tree and keep within the domain's skew. The controller takes the
synchronized request, waits until its crossings are idle and then clears the
root gate's enable. The acknowledge is that enable, inverted and synchronized
into ``clk_reg``.

- Core idle means that the input has been halted and declared a gap (the
  partial frame is aborted and FIFO reads stop), that no output buffer write or
  pointer change is in flight (a packet is either complete or not started),
  that no register handshake is open and that no memory test runs. The stop
  request itself ends a running test.
- Output idle is tested only after the request has stopped the loading of new
  bytes into the output register. It means that ``out_valid`` is low (the
  presented byte was accepted) and the read pointer has settled. The transport
  decoder keeps ``out_ready`` high until the acknowledge.
- On every core restart the core flushes the sample FIFO and its overrun state,
  clears the filter, interpolator, loop and correlator history and searches
  again. Samples from before the stop can never complete a UW.
- Decoding, stored frames and buffered packets survive a stop of either clock.
  A core stop loses only the input of its gap. A long output stop can still
  cost whole frames by the gap rules below.

Sample clock loss
-----------------

The sample domain toggles a bit on every clock edge. The core synchronizes it
and declares loss after 40 core cycles without a change. With at most three
cycles in the synchronizer, loss is declared within 43 core cycles of the last
edge, inside the specification's 64. A sample clock below about 2.9 MHz would
also be declared lost. On loss the core asserts reset into the sample domain
(asynchronously, since its clock has stopped), flushes the FIFO read side,
holds both loop integrators and aborts the partial frame as a gap. The toggle
keeps running while the domain is held in this reset, so the return of edges
is seen. The sample reset is then released through the sample domain's own
synchronizer, and the frame synchronizer searches again.

Resets
------

Each domain has its own active-low reset pin (``rst_core_n``,
``rst_sample_n``, ``rst_out_n``, ``rst_reg_n``), asserted asynchronously and
released through a two-stage synchronizer of that domain. Datapath registers
that need no reset have none, so that the core reset tree reaches only control
state.

From release 1.4 the layout builds each domain's reset tree from the test
mode multiplexer behind its synchronizer, with the same number of buffers to
every reset pin and at most eight loads a net, and keeps later repair off it
(``runs/reset_trees.rst``). From release 1.5 the multiplexer's net keeps two
loads, the tree's top buffer and a buffer for the logic that reads the reset,
both beside it, the upper nets have double spacing, and every level is
``buf_8`` (``buf_16`` at the core tree's two upper levels in the portrait
outline), so that no net of a tree is open to a pulse from its neighbours.
The slew on every net of a tree stays under 0.536 ns, 10% inside the slow
corner's tightest limit (``runs/corrections_1_5.rst``).

.. list-table:: Reset trees
   :header-rows: 1

   * - Synchronizer
     - Reset pins
     - Levels
     - Cells from the leaves up
   * - core
     - 644
     - 4
     - ``buf_8`` at every level
   * - register
     - 404
     - 3
     - ``buf_8`` at every level
   * - output
     - 37
     - 2
     - ``buf_8`` at every level
   * - sample
     - 18
     - 2
     - ``buf_8`` at every level
   * - sample pin
     - 1
     - 0
     - none

A reset from another domain is never applied asynchronously to a running
domain. The only exception is the sample domain on clock loss, whose clock has
stopped. Instead each crossing has an ``active`` flag on each side,
synchronized to the other side. A side that sees its partner inactive clears
its own side of the crossing synchronously (pointers to 0, packet in progress
abandoned, a presented output byte held until it is accepted), keeps the
crossing idle and waits until the partner is active again and has seen the
flush. The restart is a four-phase handshake, so both pointers start from 0
together.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 28 30 28

   * - Pin
     - Own domain
     - Running partners
     - Seen outside
   * - ``rst_sample_n``
     - capture registers and FIFO write side
     - core flushes its FIFO side and declares an input gap
     - samples ignored, the frame in reception is lost, gap on the next
       packet of each channel
   * - ``rst_core_n``
     - all core state: front end, deinterleaver pairs, decoder, gap-pending
       bits, counters, configuration shadow
     - sample side drops samples, output side sees it on the second or third
       edge of its clock, finishes the bytes loaded by then and flushes the
       buffer, register side abandons any open handshake and keeps the last
       status copy
     - stored frames and buffered packets are lost, sequence numbers restart
       at 0, the first packet of each channel carries gap = 1, configuration
       reloaded before the front end starts
   * - ``rst_out_n``
     - output buffer read side and output register
     - core abandons the packet in progress, clears its side, sets every
       gap-pending bit and stalls until the restart
     - ``out_valid`` low at once, buffered packets lost, ``OUTPUT_FLUSHED``
   * - ``rst_reg_n``
     - register file and every register
     - core and output keep running on their last configuration copy, stop
       controllers see both requests cleared, core takes a fresh copy of the
       reset values afterwards
     - no ``reg_ack`` during reset, registers at reset values

A core reset alone clears the gap-pending bits with the rest of the core. The
output side, which saw the link running, records the lost core and reports it
when the link restarts, and the core then sets every gap-pending bit as for an
output flush, without ``OUTPUT_FLUSHED``. At power-up the link has never run,
so the first packet of each channel carries gap = 0.

``out_valid`` stays low and ``reg_ack`` is never given while the logic behind
the port is in reset. Every control output (``out_valid``, ``out_sop``,
``reg_ack``) comes from a flop with a reset, ``out_sop`` resetting to 0, so
none is unknown after reset. ``make x-check`` runs the RTL and the synthesized
netlist from an unknown state and checks the control outputs at every cycle
after reset, and ``out_data``, ``out_channel`` and ``reg_rdata`` while their
byte or access is valid.

Crossings
---------

Every control bit and every Gray pointer bit that crosses a domain goes
through its own ``sync_cell`` (two flops). Data words cross without
synchronizers, held stable by the pointer or handshake that qualifies them.
Every crossing path has ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. A Gray pointer bus is
bounded by the smaller of its two periods, so that consecutive steps cannot
overtake each other in the bus. Handshake-qualified data and single control
bits are bounded by one destination period.

.. list-table:: Crossings
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
     - Max delay
   * - FIFO write pointer
     - sample, core
     - Gray
     - 8.4918 ns
   * - FIFO read pointer
     - core, sample
     - Gray
     - 8.4918 ns
   * - FIFO words
     - sample, core
     - qualified by the write pointer
     - 8.4918 ns
   * - Sample toggle
     - sample, core
     - single bit
     - 8.4918 ns
   * - Output buffer write pointer
     - core, out
     - Gray
     - 8.4918 ns
   * - Output buffer read pointer
     - out, core
     - Gray
     - 8.4918 ns
   * - Configuration shadow
     - register, core
     - request and acknowledge, data held
     - 8.4918 ns
   * - Status copy
     - core, register
     - request and acknowledge, data held
     - 20.0 ns
   * - Stop requests
     - register, core and out
     - single bits
     - 8.4918 ns, 37.037 ns
   * - Stop acknowledges, output events
     - core and out, register
     - single bits
     - 20.0 ns
   * - Active flags
     - every pair, both ways
     - single bits, four-phase
     - one destination period
   * - Output buffer core lost
     - out, core
     - single bit
     - 8.4918 ns
   * - Sample loss reset
     - core, sample
     - asynchronous assertion, released by the sample synchronizer
     - 69.444 ns

Recovery and removal are timed on every asynchronous reset pin at both corners,
with no exception on reset release.

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - 40 ns (25 MHz) on all four, 1.2 ns setup uncertainty

In test mode every clock gate is forced on, the reset synchronizers pass the
reset pins straight through, and the sample clock monitor and stop controllers
are held idle. The block has full scan. There are eight chains, each inside one
domain, so that no shift path crosses domains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Domain
   * - 0 to 4
     - core, flops shared evenly
   * - 5
     - sample
   * - 6
     - output
   * - 7
     - register

Chains are stitched by location after global placement. A chain never ends on
a synchronizer's first stage. The SRAMs and the root gate latches are not in
any chain.


Floorplan
=========

Outline
-------

The plan's first estimate was 790,000 um2 of standard cells after tree and
repair (32,000 cells at about 24.7 um2 each) and 534,965 um2 of SRAM,
1,325,000 um2 in total. At 56% utilization, counting cells and macros over the
core area, that needs 2,366,000 um2. The plan took the outline from the macro
stack, which comes within 1% of that. The core width was the 1,095 um front
end plus a 784.48 um survivor bank, and the height the top of deinterleaver
banks 2 and 3 at 1,249.78 um. So the planned core was 1,880 x 1,250 um inside
a 1,940 x 1,310 um die. The first full pass used that outline
(``runs/first_pass.rst``).

At RTL freeze we resized the outline from the routed cell area of that pass.
It routed 720,712 um2 of cells beside the 534,965 um2 of SRAM, 1,255,677 um2
in all and 53.4% of the planned core. At 56% this needs 2,242,000 um2, which is
1,834 x 1,223 um at 1.5:1 (``runs/outline.rst``). The fine-grain clock gates
then raised the routed cell area to 733,600 um2 (56.65% of that core), so the
core grew once more, by 20 sites and 2 rows. The first whole sign-off run then
routed 730,868 um2 of cells, and the die goal of the specification's limits
(2,448,600 um2) took four sites back off the east side.

.. list-table:: Outline as built
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,901.68 x 1,287.56 um (2,448,527 um2)
   * - core
     - 1,841.76 x 1,228.50 um (3,837 sites x 325 rows, ratio 1.499)
   * - core origin
     - (29.76, 30.24) um, on the Metal1 to Metal5 track grid and a whole
       number of rows from the die edge
   * - routed utilization
     - 55.94% in release 1.0 (``runs/closure_run.rst``), 55.95% with the
       memory test in release 1.1 (``runs/memory_test.rst``), 55.99% with the
       spare cells in release 1.2 (``runs/spares.rst``), 55.69% with the
       flywheel and the power recovery in release 1.4
       (``runs/power_recovery.rst``), 55.86% with the hand-off corrections
       in release 1.5 (``runs/corrections_1_5.rst``)

The macro stack still fits the outline. The survivor banks end 0.32 um inside
the east edge of the core and banks 2 and 3 end 2.18 um below its north edge.

Macros
------

SRAM pins all lie on one long edge, on Metal2, and the SRAMs block Metal1 to
Metal4. Every SRAM therefore sits in a horizontal strip at R0 or MX with its
pins facing a logic channel, and none is rotated. Positions are the lower-left
corner of the placed outline in core coordinates, as built after snapping to
sites and rows. They keep the plan's arrangement, moved with the smaller
outline so that the right-hand SRAMs stay on the east edge and the top row on
the north edge.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macro
     - Position (um)
     - Orientation
     - Pins face
   * - deinterleaver bank 2, bank 3
     - (0, 1107.54), (436.80, 1107.54)
     - R0
     - south, into the deinterleaver channel
   * - deinterleaver bank 0, bank 1
     - (0, 790.02), (436.80, 790.02)
     - MX
     - north, into the deinterleaver channel
   * - survivor 1
     - (1056.96, 0)
     - MX
     - north, into the Viterbi channel
   * - survivor 0
     - (1056.96, 642.60)
     - R0
     - south, into the Viterbi channel
   * - output buffer
     - (1155.84, 1005.48)
     - R0
     - south, into the output band

Every macro keeps a halo of 20 um, and the rows are cut back by it. This keeps
cells off the pin edge and leaves the Metal2 pin escapes free. The gap between
banks 2 and 3 (and between banks 0 and 1) is 20.16 um. No placement blockage
was needed. The global router left only a few edges one track over capacity,
in the Viterbi channel between the ACS slots, and the detailed router resolved
them with no violation (``runs/outline.rst``).

Regions
-------

The extents are those of the built floorplan (``runs/outline.rst``). The
logic and density figures are the plan's estimates, made on the planned
outline with the average cell area of 24.7 um2. Since then the front end has
narrowed from 1,095 to 1,056.96 um, the Viterbi channel has dropped from 551
to 523.8 um in height, and synthesis gave a larger demodulator and a smaller
decoder than estimated, so the densities are a guide only. No run record
gives the density by region. The placement density map (``make image``) shows
it.

.. list-table:: Regions
   :header-rows: 1
   :widths: 20 28 24 14 14

   * - Region
     - Extent as built (um)
     - Contents
     - Logic, plan (um2)
     - Density after halos, plan
   * - Front end
     - x 0 to 1,056.96, y 0 to 790.02
     - capture, FIFO, monitor, demodulator, frame synchronizer, clock control
     - 381,000
     - about 45%
   * - Deinterleaver channel
     - x 0 to 853.44, y 901.24 to 1,099.98 (198.7 um high)
     - bank control, depuncturer, branch metrics
     - 49,000
     - 36 to 48%
   * - Viterbi channel
     - x 1,056.96 to 1,841.76, y 118.78 to 642.60 (523.8 um high)
     - ACS array, path metrics, control, traceback
     - 205,000
     - 51 to 55%
   * - Output band
     - x 1,056.96 to 1,841.76, y 761.38 to 1,005.48
     - packetizer, output buffer control, ``clk_out`` domain
     - 62,000
     - 39 to 49%
   * - Register file
     - x 853.44 to 1,056.96 from y 790.02 up, and x 1,056.96 to 1,155.84
       from y 1,005.48 up
     - register file, under the north pin window
     - 74,000
     - about 65%, spreading south into the front end

The samples enter low on the west edge, and the DSP chain runs east and north
to the frame synchronizer below the deinterleaver stack. The all-to-all
path-metric exchange stays inside the Viterbi channel on Metal1 to Metal4 and
never crosses an SRAM. SRAM hold padding (see the budgets) falls mostly in the
Viterbi and deinterleaver channels.

Pins
----

Pin windows and positions are in um from the core origin, measured along the
edge.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Count
     - Ports
     - Placement
   * - west
     - 21
     - ``sample_i``, ``sample_q``, ``sample_valid``
     - window 40 to 240, beside the capture registers
   * - east
     - 15
     - ``out_data``, ``out_sop``, ``out_channel``, ``out_valid``,
       ``out_ready``
     - window 790 to 970, within the output band (761.38 to 1,005.48)
   * - north
     - 79
     - ``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_write``, ``reg_rdata``,
       ``reg_ack``
     - window 854 to 1,157, between bank 3 and the output buffer, pitch
       about 3.6 um
   * - south
     - 26
     - clocks, resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west of survivor bank 1 (0 to 1,056.96), as listed below

.. list-table:: South edge
   :header-rows: 1

   * - Pins
     - Position
   * - ``clk_sample``, ``rst_sample_n``
     - 40, 56
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - window 120 to 800
   * - ``rst_core_n``, ``clk_core``
     - 964, 980
   * - ``rst_reg_n``, ``clk_reg``
     - 996, 1,008
   * - ``rst_out_n``, ``clk_out``
     - 1,020, 1,032

``clk_sample`` enters beside the capture registers. ``clk_core`` enters near
the middle of its domain, and ``clk_out`` and ``clk_reg`` at the east end of
the free stretch, nearest the output band and the register file.

Release 1.0 placed the pins inside these windows by the pin placer. The chip
holds the 1.0 abstract, so from release 1.1 on every signal pin keeps its 1.0
place, read from ``flow/pin_places.txt``, which ``scripts/pin_places.py``
wrote from the final DEF of release 1.0.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - one row
     - followpins along the rows
   * - Metal5
     - horizontal
     - 1.6
     - 90.72 (24 rows)
     - core straps, midway between two rails
   * - Metal5
     - horizontal
     - 1.0
     - 40
     - SRAM straps across the Metal4 supply pins
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - straps over the full core height, the block's supply pins

The core Metal5 straps lie midway between two rails, because a strap over a
rail would block that rail's via stack to TopMetal1. Over the SRAMs the Metal5
straps are kept narrow and sparse, because Metal5 is the only signal layer
there. The block's supply pins (VDD and VSS) are the TopMetal1 straps, and
nothing of the block lies on TopMetal2, which is left to the chip. Signals use
Metal1 to Metal5.

The grid is fed at the points where the chip's TopMetal2 straps cross the
block's TopMetal1 straps. The block's IR analysis places its sources there,
taking the chip's straps to run east to west every 150 um, VDD at y = 100,
400, 700 and 1,000 um and VSS at y = 250, 550, 850 and 1,150 um. A net is
fed only where its own straps cross.


Portrait derivative
-------------------

``wigeon_demod_portrait`` is the same netlist hardened for a portrait slot.
It keeps the landscape core area on its side, with the landscape margins on
each axis, so its die stays within the specification's die goal. Everything
else in this section holds for it, except the outline, the macro places, the
regions and the pin places below. ``make OUTLINE=portrait`` builds it from
``flow/portrait.mk`` into ``build/portrait``.

.. list-table:: Portrait outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,288.72 x 1,899.92 um (2,448,465 um2)
   * - core
     - 1,228.80 x 1,840.86 um (2,560 sites x 487 rows), origin (29.76,
       30.24) um as in the landscape block
   * - long edges
     - west and east

The data runs from south to north. The front end fills the full width below
y 539, the deinterleaver banks stand against the west edge with their channel
between the rows, and the survivor banks stand above them with the ACS channel
between. The output band lies east of the Viterbi stack, and the output buffer
takes the north-east corner, against the north and east core edges with its
pins facing south. Nothing is rotated. A strip of eleven rows (41.6 um between
the halos) runs under the buffer's whole pin edge, joined to the output band
on its east and to the register file on its west, because 147 of the buffer's
pins lie above survivor bank 0.

.. list-table:: Portrait macro placement (core coordinates, as built)
   :header-rows: 1

   * - Macro
     - Position (um)
     - Orientation
     - Pins face
   * - deinterleaver bank 0, bank 1
     - (0, 559.44), (436.80, 559.44)
     - MX
     - north, into the deinterleaver channel
   * - deinterleaver bank 2, bank 3
     - (0, 876.96), (436.80, 876.96)
     - R0
     - south, into the deinterleaver channel
   * - survivor 1
     - (0, 1,039.50)
     - MX
     - north, into the ACS channel
   * - survivor 0
     - (0, 1,417.50)
     - R0
     - south, into the ACS channel
   * - output buffer
     - (542.88, 1,617.84)
     - R0
     - south, into the strip and the output band

.. list-table:: Portrait regions (core coordinates)
   :header-rows: 1

   * - Region
     - Extent (um)
   * - front end
     - y 0 to 539.44 across the full width, and x 853.44 to 1,228.80 up to
       y 1,019.50 (frame synchronizer and quantizer)
   * - deinterleaver channel
     - x 0 to 853.44, y 678.22 to 876.96 (198.7 um high)
   * - ACS channel
     - x 0 to 784.48, y 1,158.28 to 1,417.50 (259.2 um high)
   * - output band
     - x 784.48 to 1,228.80, y 1,019.50 to 1,556.28, and the strip under the
       output buffer
   * - register file
     - x 0 to 542.88 from y 1,556.28 up, under the north pins

The core's centre falls inside deinterleaver bank 3, so the core reset
synchronizer sits in the deinterleaver channel just below that bank's halo,
at (614.4, 846.7) um.

Every interface keeps its edge and its pin order. ``scripts/outline_pins.py``
writes ``flow/portrait_pin_places.txt`` from the landscape table. The west
pins keep their places. The output stream moves 525 um north, to 1,480 to
1,495 um beside the output band, and the register port 720 um west, to 141
to 431 um over the register file. The south edge is scaled by 0.63 about the
core origin with the pitch kept, which puts ``clk_sample`` at 25 um near the
south-west corner and ``clk_core`` at 617 um near the middle.

The grid keeps its layers, widths and pitches. The chip's TopMetal2 straps
are taken to run east to west every 150 um as over the landscape block, VDD
at y = 100, 400, ... 1,600 um and VSS at y = 250, 550, ... 1,750 um.


Budgets
=======

Core cycle
----------

The core period is 8.4918 ns. Setup uncertainty (0.255 ns) leaves 8.237 ns.
With 5% OCV (late derate on launch clock and data, early on capture clock) and
up to 2.4 ns of clock path below the common root, the clock paths cost up to
0.24 ns more. After flop setup, about 7.5 ns remain for logic and wire at the
slow corner (1.08 V, 125 C), including scan muxes and clock gates. At
placement the slow-corner WNS must be within 5% of the period (0.42 ns) before
routing starts.

ACS loop
--------

Each add-compare-select completes in one core cycle, because its result feeds
the next step. The loop is two 10-bit adds in parallel, a 10-bit compare and a
select, plus the metric exchange wire across the Viterbi channel. We estimate
about 6 ns at the slow corner, which leaves about 1.5 ns of the 7.5 ns.

Carrier loop
------------

The Costas correction reaches the derotator at most eight core cycles after the
phase detector sees the symbol. That is within one sample period (8.18 core
cycles). An RTL assertion checks it.

Sample FIFO
-----------

Samples arrive every 8.18 core cycles, so the 16-entry FIFO fills in about 131
core cycles when the core stops reading. The core pops at most one sample every
8 core cycles, which covers a sample clock up to 14.72 MHz with valid on every
cycle.

Core reset
----------

The core reset release must reach every core register within one cycle at the
slow corner (recovery) and meet removal at the fast corner (1.32 V, -40 C). The
synchronizer is placed near the die center and drives a buffered tree. The far
flops lie up to about 1.5 mm (Manhattan) from the center, and we estimate the
release at about 2 ns at the slow corner, well inside 8.2 ns. Removal needs
the release to arrive after the capture clock. With up to 0.6 ns of skew and
50 ps of uncertainty, the shortest release branch must be about 0.75 ns at the
fast corner, so near flops may need padding on their branch.

Clock trees
-----------

The core insertion delay must be at most 2.7 ns, to balance with the SoC's
other core-clock blocks, and the skew at most 0.6 ns within each domain, SRAM
clock pins included. The core's far sinks lie about 2.2 mm (Manhattan) from
``clk_core`` at 980 um on the south edge. Grown outward from the pin, the
tree would leave the sinks near the pin at least 0.5 ns ahead of the far
corners, most of the skew limit, before any local imbalance. The plan
therefore gave the core tree a hand-built trunk on the upper signal layers from
the pin to the die center (about 0.7 mm), with balanced branches of at most
about 1.6 mm from there.

.. list-table:: Core insertion delay at the slow corner (plan's estimate)
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - root gate
     - 0.3
   * - trunk and branch wire, 2.2 mm buffered
     - 0.55
   * - four buffer levels
     - 1.0
   * - fine-grain gate
     - 0.3
   * - leaf wire
     - 0.2
   * - total
     - 2.35

We did not build the trunk. The tree builder, bounded for skew, gave the core
tree 1.633 ns of insertion at most against the 2.7 ns limit on the routed
layout (``runs/outline.rst``), and every domain's skew stayed inside 0.6 ns. A
hand-built trunk would have added a flow step and bought margin that was not
needed. That layout predates the fine-grain clock gates, which add a gate
level in front of most sinks, so the sign-off run measures the trees again.

.. list-table:: Clock trees as routed, SRAM clock pins included (``runs/outline.rst``)
   :header-rows: 1

   * - Clock
     - Insertion (ns)
     - Skew (ns)
   * - ``clk_core``
     - 1.211 to 1.633
     - 0.422
   * - ``clk_sample``
     - 0.891 to 0.899
     - 0.008
   * - ``clk_out``
     - 0.890 to 1.233
     - 0.342
   * - ``clk_reg``
     - 0.979 to 1.002
     - 0.023

The SRAM clock pins arrive earliest in the core and output domains and set
their skew.

The stop controllers' twin gates keep their flops on the same tree depth (R4 in
``doc/design_review.rst``). Insertion and skew are measured by ``make
clock-report`` on the routed layout, over every sink of each domain.

SRAM hold
---------

The SRAM data and address inputs need about 0.85 to 0.91 ns of hold at the
slow corner, about 1.0 ns with skew and uncertainty. So up to 280 inputs need
delay cells, one or two of about 0.6 ns each (roughly 9,000 um2), which the
area estimate carries.

Ports
-----

The port budgets are wide against their periods. They leave the following
room inside the block.

.. list-table:: Port budgets (func)
   :header-rows: 1

   * - Interface
     - External delay
     - Room inside the block
   * - samples
     - input 4 ns min, 30 ns max after ``clk_sample`` at its pin
     - about 37 ns plus the sample tree's insertion for setup. Hold needs the
       sample insertion at the fast corner below about 3.5 ns.
   * - ``out_data``, ``out_sop``, ``out_channel``, ``out_valid``
     - output 15 ns
     - 20.9 ns for insertion, clock-to-output and wire
   * - ``out_ready``
     - input 17 ns
     - 18.9 ns plus insertion to the first register
   * - ``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_write``
     - input 10 ns
     - 9.4 ns plus insertion to the first register
   * - ``reg_rdata``, ``reg_ack``
     - output 9 ns
     - 10.4 ns for insertion, clock-to-output and wire

Every input is registered in its own domain before any logic, and every output
comes straight from a flop.

IR drop
-------

The static drop must stay within 2.5% of the supply on each rail (30 mV of
the nominal 1.2 V), with the grid fed at the TopMetal1 straps where the chip's
TopMetal2 straps cross them. This limit is the block's share of the chip's
budget, since the drops of the two levels add.


Compact derivative
==================

``wigeon_demod_compact`` is the same design with denser memories, for a later
chip that wants the block smaller at the same function. It keeps the top
module ``wigeon_demod``, its ports, register map, clocks, modes and every
target of this specification, and holds the soft symbols and survivors in
two large single-port SRAMs instead of six small ones. The define
``WIGEON_COMPACT``, which ``design_compact.json`` sets for the RTL and for the
bench, selects the compact units at the top (``deinterleaver_compact``,
``viterbi_decoder_compact``, ``traceback_compact``, ``memory_test_compact``
and the wrappers ``sram_1p_1024x32`` and ``sram_1p_512x64``). Its limits are
in ``signoff/wigeon_demod_compact.limits.toml``. The landscape and portrait
builds are unchanged.

Memories
--------

.. list-table:: Compact SRAMs
   :header-rows: 1
   :widths: 20 18 26 14 22

   * - Logical memories
     - Instance
     - Macro
     - Size (um)
     - Address
   * - deinterleaver banks 0 to 3
     - ``u_deint/store``
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 416.64 x 336.46
     - bank = ``address[9:8]``, word = ``address[7:0]``
   * - survivor banks 0 and 1
     - ``u_viterbi/survivors``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - survivor = ``address[8]``, step = ``address[7:0]``
   * - output buffer
     - ``u_outbuf/ram``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - as in the landscape block

Each logical bank keeps its use, its word layout and its number in the
register map, so software and the bench see the same memories. The three
macros cover 440,936 um2 against 534,965 um2 for the seven.

The deinterleaver holds the first three symbols of every word in 24 flops
and writes the whole word with the fourth, so a frame takes 512 writes
instead of 2,048. A survivor word is written whole, as in the landscape
block since release 1.4.

Port sharing
------------

One port now serves what two banks served at once. Neither memory ever
serves two requests to the same word in one cycle, because the decoder reads
only a full bank pair while the synchronizer writes the other, and the
traceback reads the half of the survivor memory that the ACS array is not
writing.

- Deinterleaver. A decoder read takes the port first. A word write that meets
  a read waits in a one-entry buffer (its address and fourth symbol) for the
  first cycle without a read. The depuncturer issues at most four reads back
  to back (its FIFO depth), so a write waits at most four cycles. Symbols
  arrive at least eight core cycles apart (16.4 on average at 7.2 Msym/s), so
  the word is written before the next symbol could overwrite its held bytes.
  The decoder never waits, and ``read_valid`` still follows ``read_request``
  by four cycles.
- Survivors. The ACS array's whole-word write takes the port in one cycle of
  each eight-cycle trellis step and never waits. The traceback reads the
  other half of the memory one word a cycle and pauses in the write's cycle,
  so a 224-step traceback takes at most 256 cycles plus its pipeline. It runs
  beside the ACS array's next block of at least 1,024 cycles (8S).

RTL assertions hold that a deinterleaver write never waits past the next
symbol (``write_before_next_symbol``), that its buffer never overflows
(``write_buffer_free``) and that a survivor read and write never share a
cycle (``read_and_write_apart``). Bench run ``workload`` on the compact
build measured 14.0 Mbit/s and a decode margin of 5,724 cycles, the same as
the landscape block (run record "Bench of release 1.6").

Read timing
-----------

The slow-corner access from ``A_CLK`` to ``A_DOUT`` is 7.25 ns for the
1024x32 and 6.42 ns for the 512x64 at the Liberty table's smallest slew and
load, and about 7.32 ns for the 1024x32 at a 0.19 ns clock slew and a 5 fF
load. The 256-word macros take 5.13 and 5.15 ns. Every read of the two new
macros, functional or self-test, is therefore captured in a register at
``A_DOUT`` with no logic before it: the 32 flops of ``u_deint/capture`` and
the 64 of ``u_viterbi/u_traceback/capture``. The memory test compares from
these registers a cycle later. Output buffer reads are compared straight
from the macro, as in the landscape block.

With 5% OCV on 7.32 ns, 0.255 ns of uncertainty and about 0.15 ns of setup
and wire, the 1024x32 capture keeps about 0.40 ns (8.4918 - 0.255 - 1.05 x
7.32 - 0.15). That is less than the specification's skew limit of 0.6 ns.
The clock tree must keep the macro's clock pin and its 32 capture registers
on one leaf driver, or in a skew group of their own, within about 0.15 ns of
each other, and the path is read after the tree and after routing. If it
still fails, the capture registers take a later clock within the domain's
skew limit, since their outputs feed only the byte select and the memory
test's comparator. The built tree does the latter: behind their own clock
gate the capture flops are clocked 0.31 to 0.45 ns after the SRAM's clock
pin, and the read has +0.646 ns at sign-off (``runs/compact_floorplan.rst``,
"Read timing").

Memory test
-----------

The algorithm, data backgrounds, mask pass and register fields are those of
the landscape block. March C- runs over each whole macro, so an address bit
that splits two logical banks is tested across them.

- The 1024x32 and the 512x64 run in parallel, one operation a cycle. The
  512x64 takes part in addresses 0 to 511 of each element and sits out the
  upper half.
- The output buffer then runs through port A, and last comes the read pass
  through port B.
- A failure is reported against the logical bank of its address (bank =
  ``address[9:8]``, survivor = ``address[8]``) with the address within that
  bank, in the same fields of ``MEMTEST_STATUS`` and ``MEMTEST_FAIL``.

Three passes of 10N operations over the 1,024 words, three over the output
buffer's 512 and the port-B pass take 3 x 10 x 1024 + 3 x 10 x 512 + 512 =
46,592 cycles, of which 46,080 come ahead of the port-B pass. The test ends
within 47,000 core cycles of the configuration copy that carries ``START``.
That bound is the operation count rounded up to the next thousand, as the
landscape's 24,000 is. Bench run ``registers`` on the compact build saw
``DONE`` 46,624 core cycles (396 us) after the ``START`` write (run record
"Bench of release 1.6"). The three planted faults are planted again in the compact
build (a stuck data-out bit in bank 1's words, an address decoder fault in
survivor 1's half, a port-B stuck bit), and each fails the test on its own
memory alone.

The test takes twice as long as in the landscape block, so the four frames of
the case can all have passed when bench run ``registers`` turns reception on
again. The run then repeats its case up to the first frame still ahead. Where
the test ends follows the decoder's speed, so the frame found is frame 4 at 8
and 16 units and frame 3 at 32.

Power
-----

The larger macros spend more energy an access. From the typical-corner
Liberty we estimate a survivor step at about 149 pJ in the 512x64 against
113 pJ in the 256x64, about +0.33 mW over the workload, and the deinterleaver
accesses at about 1.8 times the landscape's, about +0.6 mW. From the
landscape's 19.68 mW on the workload that gives about 20.6 mW, and the
whole-word deinterleaver writes take about 0.3 mW of it back. These were the
plan's estimates. Sign-off's power check of the routed compact gave
18.910 mW on the workload: the survivor SRAM 0.124 mW above the two 256x64,
the deinterleaver SRAM 0.328 mW below the four 256x32, and the smaller die's
clock tree 0.52 mW below the landscape's (``runs/compact_floorplan.rst``,
"Power"). The specification's goal of at most 21.0 mW on the workload holds
for it.

Floorplan
---------

The plan's first estimate follows. The built layout keeps its arrangement
on a core of 3,650 sites by 310 rows (1,752.00 x 1,171.80 um) in a die of
1,811.92 x 1,230.86 um (2,230,220 um2), sized from the compact's own routed
cells, at 55.69% (``runs/compact_floorplan.rst``). In the estimate standard
cells are taken at the landscape's 729,000 um2: the memory test
loses four of its seven comparators and the deinterleaver its bank
multiplexer, and the compact gains the two port arbiters and the capture
path. With 441,000 um2 of SRAM that is about 1,170,000 um2, which at 56%
needs a core of at least 2,089,000 um2. A core of 3,690 sites by 313 rows
(1,771.20 x 1,183.14 um, ratio 1.50) reads 55.8%, and with the landscape's
margins the die is about 1,831 x 1,242 um (2,274,600 um2), 7.1% below the
landscape die and within the specification's die goal of 2,305,000 um2.

.. list-table:: Compact macro placement (plan)
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
     - Pins face
   * - deinterleaver (1024x32)
     - north-west, against the north core edge, x 0 to 417 um
     - R0
     - south, into the deinterleaver channel above the front end
   * - survivors (512x64)
     - south-east, against the south and east core edges, x 987 to 1,771 um
     - MX
     - north, into the Viterbi region
   * - output buffer
     - north-east, against the north and east core edges, x 1,086 to 1,771 um
     - R0
     - south, into the output band

The data still flows from west to east, with the landscape's edges and pin
orders. The east side stacks, from the south, the survivor macro, the
Viterbi region (about 784 x 530 um), the output band (about 685 x 200 um)
and the output buffer, with 20 um halos. The front end takes the west and
south-west, and the register file the north pin window between the
deinterleaver and the output buffer. Two arrangements were compared at
placement and global route, this one and the east stack turned over, and this
one was routed.
