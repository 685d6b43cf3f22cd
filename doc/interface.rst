=======================
Wigeon-DEMOD interface
=======================

The block has three data interfaces, each on its own clock and die edge. The
tuner drives samples on the west edge with a forwarded clock, the transport
decoder takes a valid/ready byte stream on the east edge, and the host reaches
the register map on the north edge. Clocks, resets and test pins are on the
south edge. The four clocks are mutually asynchronous.

Every port is sampled or launched on the rising edge of its clock. Every input
is registered in its own domain before any logic, and every output comes
straight from a flop. The constraints assume an ``sg13g2_buf_4`` driver and a
15 fF load on every port. Block-level behaviour that these protocols rest on
(frame format, gaps, clock stop and resets) is specified in
``doc/specification.rst``.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Timing (``func``) and use
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - 8.4918 ns (117.76 MHz), SoC PLL
   * - ``clk_sample``
     - in
     - 1
     -
     - south
     - 69.444 ns (14.4 MHz nominal), forwarded by the tuner
   * - ``clk_out``
     - in
     - 1
     -
     - south
     - 37.037 ns (27 MHz), from the transport decoder
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - 20.0 ns (50 MHz), from the host
   * - ``rst_core_n``, ``rst_sample_n``, ``rst_out_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - south
     - active low, asserted asynchronously, released through the domain's
       synchronizer
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - shift
     - south
     - chain inputs. In ``shift`` input delay 1 ns min, 10 ns max.
   * - ``scan_out``
     - out
     - 8
     - shift
     - south
     - chain outputs, output delay 10 ns in ``shift``. Driven 0 in the RTL,
       connected when the chains are stitched.
   * - ``sample_i``, ``sample_q``
     - in
     - 10 each
     - ``clk_sample``
     - west
     - two's complement. Input delay 4 ns min, 30 ns max after
       ``clk_sample`` at its pin.
   * - ``sample_valid``
     - in
     - 1
     - ``clk_sample``
     - west
     - as ``sample_i``
   * - ``out_data``
     - out
     - 8
     - ``clk_out``
     - east
     - output delay 15 ns
   * - ``out_sop``
     - out
     - 1
     - ``clk_out``
     - east
     - output delay 15 ns
   * - ``out_channel``
     - out
     - 4
     - ``clk_out``
     - east
     - output delay 15 ns
   * - ``out_valid``
     - out
     - 1
     - ``clk_out``
     - east
     - output delay 15 ns
   * - ``out_ready``
     - in
     - 1
     - ``clk_out``
     - east
     - input delay 17 ns
   * - ``reg_addr``
     - in
     - 12
     - ``clk_reg``
     - north
     - byte address, word aligned. Input delay 10 ns.
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - north
     - input delay 10 ns
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``clk_reg``
     - north
     - input delay 10 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - north
     - output delay 9 ns
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - output delay 9 ns

In ``shift`` mode all four clocks run at 40 ns (25 MHz). ``test_mode`` and
``scan_en`` must be 0 in functional operation.


Sample input
============

A sample is taken at a rising edge of ``clk_sample`` at which ``sample_valid``
is 1. ``sample_i`` and ``sample_q`` are 10-bit two's complement. The
``LOOP_GAINS`` presets serve symbols of amplitude 45 to 300 at the input, where
the shaped signal stays within full scale. A larger input needs larger shifts.
The tuner
sends two samples per symbol (14.4 Msample/s nominal) and may hold
``sample_valid`` low in any cycle. There is no back-pressure. The core takes at
most one sample every 8 core cycles, so the average rate must stay at or below
14.72 Msample/s. Above that the sample FIFO overruns and the lost samples are
marked as a gap.

Samples are discarded, and become part of a marked gap, while any of these
holds:

- The sample domain or the core is in reset, or the crossing has not yet
  restarted after such a reset.
- The core is stopped, or a core stop is requested. The FIFO fills in about
  131 core cycles and then drops samples.
- ``CONTROL.RX_ENABLE`` is 0.
- The sample clock has been declared lost and its reset is not yet released.

The sample clock may stop at any time without notice. The core declares the
loss within 64 core cycles, and recovers when edges return.


Output stream
=============

The output is a byte stream under valid/ready rules. A byte is transferred at a
rising edge of ``clk_out`` at which ``out_valid`` and ``out_ready`` are both 1.
Once ``out_valid`` is 1 it stays 1, and ``out_data``, ``out_sop`` and
``out_channel`` stay unchanged, until the byte is transferred. The only
exception is a reset of the output domain. ``out_valid`` does not depend on
``out_ready`` in the same cycle. The block sends at most one byte a cycle.

A packet is presented only once all of it is in the output buffer. Inside a
packet, the next byte is on the port at the edge after a transfer, so
``out_valid`` stays 1 from the header to the last byte while ``out_ready`` is
1. Only an output stop request or a reset of the core or output domain leaves
``out_valid`` low inside a packet. Between packets ``out_valid`` may be low for
any number of cycles.

Each decoded block leaves as one packet.

.. list-table:: Packet
   :header-rows: 1

   * - Byte
     - ``out_sop``
     - ``out_data``
     - ``out_channel``
   * - 0 (header)
     - 1
     - ``{gap, seq[6:0]}``
     - channel
   * - 1 to P
     - 0
     - payload, first decoded bit in bit 7 of byte 1
     - channel

P is 15, 20, 23, 25 or 27 for rates 1/2, 2/3, 3/4, 5/6 and 7/8, taken from the
channel's rate in the descriptor of the packet's frame. A packet has no end
marker, and its length follows from that rate.

- ``seq`` is the 7-bit sequence number of the packet's frame. It counts every
  frame opened from 0 after a core reset, so frames that were dropped show as
  skipped numbers. From release 1.3 a coasted frame takes a number too (see the
  specification's frame format), and one that is aborted shows as a skipped
  number.
- ``gap`` is 1 on the first packet of a channel after anything of that channel
  was lost (see the specification's gap rules). After a core or output reset
  the first packet of every channel carries ``gap = 1``.
- Packets leave in frame order, and within a frame in channel order 0 to 15.
  Disabled channels send nothing. Packets of two frames never interleave.
- A packet is never cut short in normal operation or by a clock stop. It can be
  cut short only by a reset of the core or output domain, and every channel's
  next packet then carries ``gap = 1``.


Register port
=============

Transfer
--------

The host raises ``reg_req`` with ``reg_addr``, ``reg_write`` and, for a write,
``reg_wdata``, and holds them all stable until ``reg_ack``. ``reg_ack`` is 1
for exactly one ``clk_reg`` cycle, at most four cycles after the first edge
that samples ``reg_req`` high. For a read, ``reg_rdata`` is valid in that
cycle. Its value in other cycles is not specified. The host then drops
``reg_req`` for at least one cycle before the next transfer. Addresses are
word aligned (``reg_addr[1:0] = 0``).

A register access never waits on ``clk_core`` or ``clk_out``. The register file
copies the whole configuration into the core by a handshake, and copies the
core's status back the same way. While the core clock runs, a completed write
reaches the core within 1 us, and a read returns core state at most 1 us old.
Only the latest value of a register is copied, so the core may never see a
value that was overwritten within that time.

The host may stop ``clk_reg`` between transfers. A core reset while it is
stopped takes effect at once, and the core takes a fresh configuration copy,
and starts, once ``clk_reg`` runs again.

Register map
------------

Unused bits read 0 and ignore writes. Writes to read-only registers and to
unused addresses are ignored, reads of unused addresses return 0, and every
transfer is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57440001
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - [0] ``RX_ENABLE``, [1] ``STATUS_CLEAR``
   * - 0x008
     - ``STOP_REQUEST``
     - RW
     - 0x00000000
     - [0] ``CORE_STOP_REQ``, [1] ``OUT_STOP_REQ``
   * - 0x00C
     - ``STOP_STATUS``
     - RO
     - 0x00000000
     - [0] ``CORE_STOP_ACK``, [1] ``OUT_STOP_ACK``
   * - 0x010
     - ``CHANNEL_CFG0``
     - RW
     - 0x88888888
     - channels 0 to 7, channel ``c`` in ``[4c+3:4c]``
   * - 0x014
     - ``CHANNEL_CFG1``
     - RW
     - 0x88888888
     - channels 8 to 15, channel ``c`` in ``[4(c-8)+3:4(c-8)]``
   * - 0x018
     - ``CARRIER_FREQ``
     - RW
     - 0x00000000
     - the input's carrier offset per sample, 2^32 is one turn, positive
       when the constellation turns from I towards Q. The derotator turns by
       its negative.
   * - 0x01C
     - ``TIMING_STEP``
     - RW
     - 0x80000000
     - timing NCO step per sample, 2^32 is one symbol (0x80000000 is two
       samples per symbol)
   * - 0x020
     - ``LOOP_GAINS``
     - RW
     - 0x0000C3C6
     - [3:0] carrier Kp shift, [7:4] carrier Ki shift, [11:8] timing Kp
       shift, [15:12] timing Ki shift
   * - 0x024
     - ``UW_THRESHOLD``
     - RW
     - 0x0000003A
     - [6:0] UW score threshold (58 of 64)
   * - 0x028
     - ``STATUS``
     - RO
     - 0x00000000
     - [0] ``FRAME_LOCK``, [1] ``SAMPLE_CLOCK_PRESENT``, [2]
       ``CORE_ACTIVE``, [3] ``OUT_ACTIVE``, [14:8] last ``SEQ``
   * - 0x02C
     - ``EVENTS``
     - RO, sticky
     - 0x00000000
     - [0] ``FIFO_OVERRUN``, [1] ``SAMPLE_CLOCK_LOSS``, [2]
       ``FRAME_DROPPED``, [3] ``UW_LOST``, [4] ``OUTPUT_FLUSHED``, [5]
       ``CORE_RESTARTED``
   * - 0x030
     - ``FRAME_COUNT``
     - RO
     - 0x00000000
     - frames opened, coasted frames included (release 1.3)
   * - 0x034
     - ``PACKET_COUNT``
     - RO
     - 0x00000000
     - packets written into the output buffer
   * - 0x038
     - ``DECODE_CYCLES``
     - RO
     - 0x00000000
     - core cycles from the start of the last decoded frame's first block to
       its last packet written
   * - 0x03C
     - ``DECODE_BITS``
     - RO
     - 0x00000000
     - payload bits of that frame, 8P for each enabled block. A frame with
       no channel enabled is not decoded and leaves both unchanged.
   * - 0x040
     - ``DECODE_MARGIN``
     - RO
     - 0x7FFFFFFF
     - least margin, in signed core cycles, from the cycle in which the
       decoder frees a frame's bank pair, after reading its last block, to
       the UW that next takes that pair. The reset value means that nothing
       has been measured.
   * - 0x044
     - ``MEMTEST_CONTROL``
     - WO
     - 0x00000000
     - [0] ``START``, [1] ``ABORT``. Both read 0.
   * - 0x048
     - ``MEMTEST_STATUS``
     - RO
     - 0x00000000
     - [0] ``BUSY``, [1] ``DONE``, [2] ``REFUSED``, [3] ``ABORTED``,
       [10:4] ``FAIL``, one bit a memory, [11] ``PORT_B_SKIPPED``,
       [15:12] ``START_NUMBER``
   * - 0x04C
     - ``MEMTEST_FAIL``
     - RO
     - 0x00000000
     - first failure: [8:0] ``ADDRESS``, [14:12] ``MEMORY``, [17:16]
       ``PASS``, [22:20] ``ELEMENT``, [31] ``VALID``

Fields
------

.. list-table:: ``CONTROL``
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``RX_ENABLE``
     - 1 runs the front end. 0 holds it as an input gap: samples are
       discarded, the partial frame is aborted and no new frame is stored.
       Stored frames are still decoded and sent.
   * - 1
     - ``STATUS_CLEAR``
     - writing 1 clears every ``EVENTS`` bit. It clears itself and reads 0.

A write to ``CONTROL`` also writes ``RX_ENABLE``, so the host writes its
current value with every clear. Likewise a write to ``STOP_REQUEST`` sets both
requests, so the host keeps the other request's current value.

.. list-table:: Channel field (4 bits a channel)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 3
     - ``ENABLE``
     - 1 decodes and sends the channel
   * - 2:0
     - ``RATE``
     - 0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6, 4 = 7/8. 5 to 7 behave as 7/8.

Rates and enables are latched per frame at its UW. A write whose copy reaches
the core before the UW of frame F applies from frame F, so a write in mid-frame
applies from the next UW. A write completed less than 1 us before a UW may
apply from that frame or the next one. ``CARRIER_FREQ``, ``TIMING_STEP``,
``LOOP_GAINS`` and ``UW_THRESHOLD`` take effect when their copy arrives.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``FRAME_LOCK``
     - the frame synchronizer is locked to the UW, also while it coasts over
       a missed UW (release 1.3)
   * - 1
     - ``SAMPLE_CLOCK_PRESENT``
     - the sample clock monitor sees edges
   * - 2
     - ``CORE_ACTIVE``
     - the core is out of reset and its root gate open. It reads 0 from the
       stop acknowledge until the restart, also while ``clk_core`` runs.
   * - 3
     - ``OUT_ACTIVE``
     - the output domain is out of reset and its root gate open. It reads 0
       from the stop acknowledge until the restart, also while ``clk_out``
       runs.
   * - 14:8
     - ``SEQ``
     - sequence number of the last frame opened, coasted frames included
       (release 1.3)

.. list-table:: ``EVENTS`` (each bit set by its cause, cleared by ``STATUS_CLEAR``)
   :header-rows: 1

   * - Bit
     - Name
     - Cause
   * - 0
     - ``FIFO_OVERRUN``
     - the sample FIFO dropped a sample because it was full
   * - 1
     - ``SAMPLE_CLOCK_LOSS``
     - the monitor declared the sample clock lost. The monitor sees no edges
       while the sample domain is held in reset, so a sample reset longer
       than about 40 core cycles, and at power-up a sample pin released after
       the core's, can set it too.
   * - 2
     - ``FRAME_DROPPED``
     - no bank pair was free at a UW, and the frame was dropped whole
   * - 3
     - ``UW_LOST``
     - the expected UW was missed three times in a row, and the synchronizer
       returned to search (release 1.3; release 1.2 reports the first miss)
   * - 4
     - ``OUTPUT_FLUSHED``
     - the output buffer was flushed by a reset of the output domain. A core
       reset alone does not set it.
   * - 5
     - ``CORE_RESTARTED``
     - the core restarted after a stop

``STATUS``, ``EVENTS`` causes from the core, and the counters (``FRAME_COUNT``
to ``DECODE_MARGIN``) arrive with the status copy. The counters restart from
their reset values on a core reset. After a register reset they read their
reset values until the next copy arrives, which then shows the core's counts.
``DECODE_MARGIN`` keeps the least margin measured since the core reset, so a
later read never gives a larger value than an earlier one without a core or
register reset between them.
During a core stop the FIFO fills and may overrun. Whether ``FIFO_OVERRUN`` is
set then is not specified, because the whole input is already a gap.


Memory test
===========

The block tests its seven SRAMs with a March C- self-test in the core domain.
The test is started and read over the register port, and takes no port of its
own. It is destructive, so the host runs it only while no data is held: at
wafer sort, at power-up, or with reception disabled.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 34

   * - ``MEMORY``
     - Memory
     - Words x bits
     - Ports tested
   * - 0 to 3
     - deinterleaver banks 0 to 3
     - 256 x 32
     - the single port
   * - 4, 5
     - survivor banks 0 and 1
     - 256 x 64
     - the single port
   * - 6
     - output buffer
     - 512 x 32
     - port A, and port B by a read pass

``MEMTEST_STATUS.FAIL`` bit ``4 + m`` is the fail bit of memory ``m``.

Sequence
--------

1. Write ``CONTROL.RX_ENABLE = 0``. Frames already stored are still decoded
   and sent.
2. To test port B of the output buffer as well, write
   ``STOP_REQUEST.OUT_STOP_REQ = 1`` and read ``STOP_STATUS`` until
   ``OUT_STOP_ACK = 1``.
3. Write ``MEMTEST_CONTROL.START = 1``.
4. Read ``MEMTEST_STATUS`` until ``BUSY = 0``. A poll may follow the write at
   once.
5. Read the outcome. Exactly one of ``DONE``, ``REFUSED`` and ``ABORTED`` is
   1. The memories pass when ``DONE = 1`` and ``FAIL = 0``.
   ``PORT_B_SKIPPED = 1`` means that port B was not read.
   ``MEMTEST_FAIL`` gives the first failure.
6. Write ``OUT_STOP_REQ = 0`` if it was set, and ``CONTROL.RX_ENABLE = 1``.

A start is refused (``REFUSED = 1``) unless, when the start reaches the core,
``RX_ENABLE`` is 0 in the same configuration copy, no frame is being received,
stored or decoded, no packet is being written and the output buffer is empty.
A frame still being received when the copy arrives counts as held. The memories are then not touched. A host that meets a
refusal waits for the output to drain and starts again.

The test runs on the core clock at 117.76 MHz. The six 256-word memories are
tested in parallel, then the output buffer through port A, then port B. The
compact derivative (``wigeon_demod_compact``) holds deinterleaver banks 0 to 3
in one 1024 x 32 SRAM and survivor banks 0 and 1 in one 512 x 64 SRAM, and
tests these two in parallel over their whole address range before the output
buffer, so its test takes about twice as long.

.. list-table:: Memory test duration (core cycles)
   :header-rows: 1

   * - Figure
     - Landscape and portrait
     - Compact
   * - March operations
     - 23,552 (200 us)
     - 46,592 (396 us)
   * - operations ahead of the port-B pass
     - 23,040 (196 us)
     - 46,080 (391 us)
   * - end of the test, at most, from the configuration copy that carries
       ``START``
     - 24,000 (204 us)
     - 47,000 (399 us)

A failure in the compact derivative is reported against the logical bank of
its address, with the address within that bank, so ``MEMORY``, the fail bits
and the fields of ``MEMTEST_FAIL`` read as in the other builds. The duration
is the only difference that software sees between the builds.

Algorithm
---------

Each pass is March C-, one operation a cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``ELEMENT``
     - Order
     - Operations
   * - 0
     - up
     - write D0
   * - 1
     - up
     - read D0, write D1
   * - 2
     - up
     - read D1, write D0
   * - 3
     - down
     - read D0, write D1
   * - 4
     - down
     - read D1, write D0
   * - 5
     - up
     - read D0

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - ``PASS``
     - Name
     - Data
   * - 0
     - solid
     - D0 is all zeros and D1 all ones.
   * - 1
     - masks
     - As solid, but the writes of elements 1 to 4 each enable half of the
       bits: element 1 sets the even bits, element 2 the odd bits, element 3
       clears the even bits and element 4 the odd bits. Masked bits are
       driven with the inverse of their stored value. Each read expects the
       word that the earlier writes left, so a masked bit that was written
       fails.
   * - 2
     - checkerboard
     - Bit ``b`` of word ``a`` is ``(a + b) mod 2`` in D0, and D1 is its
       inverse.
   * - 3
     - port B
     - One upward read of every output buffer word through port B, which
       expects the checkerboard D0 that pass 2 left. This pass has one
       element, numbered 0.

Every even bit of a word is written and expected alike, and so is every odd
bit. A read that differs from the expected word sets the memory's fail bit.
The first failure is kept in ``MEMTEST_FAIL``: the word address, the memory,
the pass and the element. Memories that fail in the same cycle are recorded
by the lowest ``MEMORY`` number.

Pass 3 needs the output clock stopped. It runs only if, when pass 3 begins,
the output root gate is closed for a stop and no byte fetched from the buffer
waits to be loaded onto the port. Otherwise it is skipped, and
``PORT_B_SKIPPED`` is set. A byte fetched ahead waits in the SRAM's port B
output latch, which the pass would overwrite. It is there only when the stop
came while the last bytes were leaving, and a host that meets
``PORT_B_SKIPPED`` restarts the output, lets it drain and runs the test
again. If ``OUT_STOP_REQ`` is cleared, or the output
domain is reset, during pass 3, the pass ends and ``PORT_B_SKIPPED`` is set.

Status
------

Every write with ``START = 1`` and ``ABORT = 0`` counts a start, and
``START_NUMBER`` in the register file counts them modulo 16. The start is held
in the register file until a configuration copy carries it to the core, and the
core echoes the number of the start that it took in its status.
``MEMTEST_STATUS`` reads ``BUSY = 1`` and 0 in every other result field while
the echo in the last status copy differs from the number of the last start
written. A poll therefore never shows the result of an earlier test. An
outcome bit can show a few cycles before ``BUSY`` falls, so the outcome is
read once ``BUSY = 0``.
``START_NUMBER`` always reads the echo.

``ABORT = 1`` ends a running test. ``ABORT`` is held and carried like
``START``, and does nothing if no test runs when it reaches the core. A write
with both bits set is an ``ABORT`` alone. An ``ABORT`` written after a
``START`` that no copy has carried yet ends that start with ``ABORTED = 1``.

A ``START`` that reaches the core while a test runs restarts the test from its
first operation, or ends it with ``REFUSED = 1`` if the new start is refused.
The result then belongs to the new start.

A test that ends early sets ``ABORTED`` with ``DONE = 0``. ``FAIL`` and
``MEMTEST_FAIL`` then show what was found up to the end.

While a test runs, the front end is held as an input gap whatever
``RX_ENABLE`` is, and every memory serves the test alone. When a test ends,
done or aborted, the front end, deinterleaver, decoder and output buffer start
again as after a core reset. The frame synchronizer searches for the UW, and
the first packet of every channel carries ``gap = 1``. The counters,
``EVENTS`` and the frame sequence numbers go on across a test. A refused start
changes nothing.

A core reset ends a running test. If the register file's last status copy
showed a test running or a start not yet echoed, ``MEMTEST_STATUS`` then
reads ``ABORTED = 1`` until the next ``START``, whatever the echo. After a core reset the core
holds no result, and it adopts the number of its first configuration copy as
its echo without starting a test. The core does the same with its first copy
after a register reset, whose count restarts at 0. A start that such a first
copy carries is not run, and reads ``ABORTED = 1``. A register reset does not
end a running test. After a register reset ``MEMTEST_STATUS`` reads 0 until
the first status copy arrives, so a host that polls after a register reset
waits for ``BUSY`` or an outcome bit before it reads the result.

In ``shift`` mode every memory enable and every self-test enable is held
inactive, so shifting reads and writes no memory.


Clock stop and restart
======================

The core and output clocks can each be stopped by the SoC. The block closes
its own root gate first, so the source clock is stopped only when nothing is in
flight across a crossing.

Core
----

1. Write ``STOP_REQUEST.CORE_STOP_REQ = 1``.
2. Read ``STOP_STATUS`` until ``CORE_STOP_ACK = 1``. Before it closes the gate,
   the core halts its input and declares a gap, completes any packet it has
   started and lets any open register handshake finish. The acknowledge
   follows within 5 us of the write.
3. Stop ``clk_core`` at its source if wanted.
4. To restart, start ``clk_core`` at its source first.
5. Write ``CORE_STOP_REQ = 0``.
6. ``CORE_STOP_ACK`` returns to 0 once the gate has opened. The core flushes
   the sample FIFO, clears the front-end history, sets
   ``EVENTS.CORE_RESTARTED`` and searches for the UW. Decoding of stored frames
   continues where it stopped.

Samples from the request to the restart are lost, with the frame then in
reception, and marked as a gap. No decoded byte is lost or repeated.

Output
------

1. Write ``STOP_REQUEST.OUT_STOP_REQ = 1``. The transport decoder keeps
   ``out_ready`` high until the acknowledge.
2. Read ``STOP_STATUS`` until ``OUT_STOP_ACK = 1``. After the request no new
   byte is loaded. Once the byte on the port has been taken, ``out_valid``
   falls and the gate closes. With ``out_ready`` high the acknowledge
   follows within 1 us of the write.
3. Stop ``clk_out`` at its source if wanted.
4. To restart, start ``clk_out`` at its source first.
5. Write ``OUT_STOP_REQ = 0``.
6. ``OUT_STOP_ACK`` returns to 0 and the stream resumes with the next byte,
   inside a packet if the stop fell there.

While the output is stopped the core keeps decoding until the output buffer is
full and then stalls. If the stop lasts until both bank pairs are full, new
frames are dropped whole and marked as a gap.

If ``out_ready`` stays low after the request, the acknowledge waits. The byte
on the port is never dropped or repeated.


Resets
======

At power-up all four resets are asserted. They may be released in any order,
each after at least two cycles of its clock. A domain leaves reset on the
second or third rising edge of its clock after its pin rises, so a domain whose
clock is not running stays in reset until the clock starts. The block starts
once the core, sample and register domains are out of reset and the core holds
its first configuration copy. The output domain may follow at any time.

The effect of each domain's reset alone is given in the specification under
"Resets". At the ports it looks as follows.

.. list-table:: Ports while the logic behind them is in reset
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - In reset
     - After the reset ends
   * - samples
     - Ignored while the sample domain or the core is in reset, and until the
       crossing has restarted.
     - Samples are taken again from the first cycle after the crossing has
       restarted. The frame synchronizer searches for the UW, and the first
       packet of each channel carries ``gap = 1``.
   * - output
     - ``rst_out_n``: ``out_valid`` is 0, ``out_ready`` is ignored and the
       buffer is flushed. ``rst_core_n``: the output side sees the reset on
       the second or third rising edge of its clock after the pin falls, or
       after the restart if the output is stopped. Until then it goes on
       loading bytes of buffered packets, a new header too, so up to three
       more bytes can be presented. The byte on the port is then held until
       it is taken, and ``out_valid`` stays 0.
     - ``out_valid`` stays 0 until a new whole packet has been written.
   * - register
     - ``rst_reg_n``: no ``reg_ack`` is given and requests wait. A core or
       output reset does not affect the port.
     - A request raised during the reset, or in the first cycle after it,
       is acknowledged within four cycles after the domain leaves reset.
       Every register reads its reset value.

A register reset clears both stop requests. A stopped domain then shows
``*_STOP_ACK = 1`` again once the acknowledge has been synchronized, and it
restarts as in step 6 above as soon as its clock runs. A core or output reset
leaves the stop requests as written. The domain's acknowledge reads 0 during
its reset, and a domain whose stop is still requested stops again once it
leaves reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Register write while a core stop is pending or the core is stopped
     - Accepted and acknowledged as usual. No configuration copy is started
       while a core stop is requested, so the value reaches the core after the
       restart.
   * - Status read while the core is stopped or in reset
     - Returns the last copy taken before the stop or reset. ``CORE_ACTIVE``
       reads 0.
   * - Configuration write in mid-frame
     - Applies from the next UW. Within 1 us before a UW, it applies from
       that frame or the next one.
   * - Two writes to one register within 1 us
     - The core may see only the later value.
   * - ``out_ready`` falls while ``out_valid`` is 1
     - The byte, ``out_sop`` and ``out_channel`` are held until
       ``out_ready`` returns.
   * - Output stop request during a packet
     - The packet pauses after the byte on the port is taken, and resumes
       with its next byte after the restart.
   * - Core stop request while a packet is being written
     - The packet is completed before the gate closes, or is not started.
       Decoding resumes after the restart.
   * - Both stop requests together, in one write or one after the other
     - Each is granted on its own conditions. The acknowledges may come in
       either order, and the restarts may be done in either order.
   * - A stop request cleared before its acknowledge, by a write or a
       register reset
     - The request is withdrawn. The gate stays open, or opens again at
       once, and the acknowledge may pulse. A withdrawn core stop still costs
       the input gap and a restart.
   * - ``STATUS_CLEAR`` in the same cycle as a new event
     - The event wins, and its bit reads 1 after the clear. Bits without a
       new event read 0.
   * - ``EVENTS`` read in the same cycle as a new event
     - The order is free. The read may show the bit either way, and a later
       read shows it set.
   * - ``rst_reg_n`` during a register transfer
     - The transfer is lost. No ``reg_ack`` is given, or the acknowledge is
       cut short. Registers hold their reset values, and the host repeats the
       transfer after the reset.
   * - ``rst_core_n`` or ``rst_out_n`` during a register transfer
     - The transfer completes normally.
   * - ``rst_out_n`` while a byte is presented
     - ``out_valid`` falls at once. A byte is transferred only at an edge at
       which ``out_valid`` is still 1. The rest of the buffer is lost, and
       ``OUTPUT_FLUSHED`` is set.
   * - ``rst_core_n`` while a byte is presented
     - The output side sees the reset on the second or third rising edge of
       its clock after the pin falls, or after the restart if the output is
       stopped. Until then it goes on loading bytes of buffered packets, a
       new header too, so up to three more bytes can be presented. The byte
       on the port is then held until it is taken, and ``out_valid`` stays
       0. The packet on the port ends early, and the first packet of every
       channel after the reset carries ``gap = 1``.
   * - ``rst_sample_n`` or ``rst_core_n`` while samples arrive
     - The samples are dropped as part of the gap.
   * - ``START`` while reception runs or data is held
     - Refused (``REFUSED = 1``). The memories and the data are not touched.
   * - ``START`` directly after a ``CONTROL`` write, with a poll at once
     - The copy that carries ``START`` also carries ``RX_ENABLE``, so the
       start is judged on the value just written. The poll reads
       ``BUSY = 1`` until the result of this start has been copied back.
   * - ``START`` while ``CORE_STOP_REQ`` is set or the core is stopped
     - The start is held, and ``BUSY`` reads 1. It reaches the core with the
       first copy after the restart, and is taken or refused then.
   * - ``CORE_STOP_REQ`` set while a test runs
     - The test ends at once with ``ABORTED = 1``, and the stop is then
       granted as usual, within 5 us of the write.
   * - ``OUT_STOP_REQ`` set or cleared while a test runs
     - The test goes on. Pass 3 runs only if the output stop is acknowledged
       when it begins, and a clear during pass 3 ends that pass with
       ``PORT_B_SKIPPED = 1``.
   * - ``ABORT`` while a test runs
     - The test ends with ``ABORTED = 1`` once the copy reaches the core,
       within 2 us of the write.
   * - ``rst_core_n`` while a test runs
     - The test ends. ``MEMTEST_STATUS`` reads ``ABORTED = 1`` until the next
       ``START``.
   * - ``rst_out_n`` while a test runs
     - The test goes on. During pass 3 it ends that pass with
       ``PORT_B_SKIPPED = 1``, since the reset opens the output gate.
       ``OUTPUT_FLUSHED`` is not set, since the buffer is empty.
   * - ``rst_sample_n`` while a test runs
     - The test goes on.
   * - ``rst_reg_n`` while a test runs
     - The test goes on, and its result is read as usual once the core has
       adopted the new count.
   * - Register writes while a test runs
     - Copied as usual. ``RX_ENABLE = 1`` takes effect when the test ends.
