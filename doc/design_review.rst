=============
Design review
=============

The plan was reviewed before design work against the block's requirements
alone. Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that could be shown with a failing case were kept.
Findings R1 to R11 changed the plan. A second review of the corrected plan
found six more cases (S1 to S6), and each changed it again. The specification
holds the result. Revision 1.1, which adds the memory test, was reviewed the
same way against its section of the plan, and its four findings (R12 to R15)
changed that section. Revision 1.2, which adds spare cells, was reviewed in
turn, and its five findings (R16 to R20) changed its section. Revision 1.3, the
frame synchronizer flywheel as a metal-only change, was reviewed next, and its
five findings (R21 to R25) changed its section. Revision 1.4, the power
recovery on a new base with the flywheel rolled in, was reviewed last, and its
five findings (R26 to R30) changed its section. Revision 1.5, the portrait
derivative and the hand-off corrections to both outlines, was reviewed next,
and its four findings (R31 to R34) changed its section. Revision 1.6, the
compact derivative with one 1024x32 and one 512x64 SRAM, was reviewed last,
and its four findings (R35 to R38) changed its section.

Runs named "bench run" are runs of the top-level testbench
(``tb/tb_wigeon_demod.sv``, selected with ``+test=NAME``). Runs named "1.3 bench
run" were made in release 1.3 with the 1.3 changes applied as patches to the
testbench and the RTL. From release 1.4 that testbench is ``tb/`` and the
flywheel is in ``rtl/``. In it the output reset run of R3 and R15 is part of
the ``flywheel`` run. Positions and sizes
in the rows are those of the planned outline. The specification gives the
built floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A block of 256 coded bits gave 122, 164 or 165, 186, 207 and 218
       information bits for the five rates, none of them whole bytes, and at
       2/3 the 256th bit was an X whose Y is never sent. The model and the RTL
       would disagree on the last byte of every packet.
     - high
     - Fixed step counts S = 128, 170, 192, 213, 224, a payload of
       floor((S - 6) / 8) = 15, 20, 23, 25, 27 bytes, zero pad bits ahead of
       the tail, and a 2/3 filler bit that the decoder ignores.
     - bench run ``rates`` against the model, bench run ``workload``
   * - R2
     - A core stop longer than 131 cycles overflowed the 16-entry sample FIFO.
       The monitor never fired because ``clk_sample`` kept running, so the
       dropped samples shifted every later channel slot of the frame with the
       gap flag clear.
     - high
     - The FIFO drops on full and raises a sticky overrun, handled as a gap.
       The core declares its input a gap before it grants a stop.
     - bench run ``stop_restart`` with core stops shorter and longer than 131
       cycles, bench run ``sample_loss``
   * - R3
     - A reset of one domain alone left the two halves of a crossing apart.
       ``rst_out_n`` alone with 300 bytes written and 290 read sent entries 0
       to 299 again, 290 of them already delivered. ``rst_core_n`` alone
       showed more entries pending than the buffer holds. A short
       ``rst_sample_n`` let the core read stale entries. A core reset left the
       decoder on reset rates while the register file read back others.
     - high
     - Both sides of a crossing restart together from 0 (in the form settled
       by S2), contents are flushed and marked as a gap, no port accepts a
       transfer in reset, and the core reloads its configuration after reset.
     - bench runs ``reset_core``, ``reset_sample``, ``reset_out``,
       ``reset_reg``, each in mid-traffic with an access in the first cycle
       after the reset
   * - R4
     - The stop controllers ran on the ungated root clock, about 0.1 ns after
       the pin, while gated sinks sat behind the root gate, three or more
       buffer levels and a fine-grain gate (1.2 to 2.0 ns). Core skew would be
       about 1.9 ns and ``clk_out`` skew about 1.6 ns, against 0.6 ns.
     - high
     - Each controller is clocked through an always-enabled twin of its root
       gate, so its flops are ordinary leaves of the domain's tree.
     - ``make clock-report`` on the routed layout, every domain
   * - R5
     - Decoding runs a frame behind reception. A rate change applied at once
       decoded the previous frame's 128-step block as 224 steps, and a change
       landing mid-block ended the block early, so traceback no longer started
       at the tail. Both gave wrong packets with the gap flag clear.
     - medium
     - Rates and enables are latched into a frame descriptor at each UW and
       travel with the bank pair. A write that reaches the core before the UW
       of frame F applies from F.
     - bench run ``config_midframe``
   * - R6
     - After a retune the synchronizer could lock while the decoder still held
       both pairs. The new frame overwrote symbols of a frame still being
       decoded, with the gap flag clear.
     - medium
     - The partial frame is discarded without decoding and its pair is freed
       at once. A new frame goes only into a free pair. Each channel has a
       gap-pending bit.
     - bench run ``stop_restart`` with sample stops during decoding, bench
       run ``sample_loss``
   * - R7
     - With ``out_ready`` held low, the output buffer filled partway through a
       packet. The header and part of the payload were stored, the packet left
       short with the gap flag clear, and later losses went unmarked.
     - medium
     - A packet enters the buffer only when all of it fits, and the decoder
       stalls until it does. Each channel has a gap-pending bit. The rule for
       a frame that finds no free pair is settled by S5.
     - bench run ``backpressure``
   * - R8
     - Gray pointers were bounded by one destination period. The output
       buffer write pointer can step every 8.49 ns but was allowed 37.04 ns
       into ``clk_out``, so a capture could see a pointer several steps wide
       and read an entry before it was written. The FIFO read pointer into
       ``clk_sample`` had the same fault.
     - medium
     - Every Gray pointer bus is bounded by the smaller of its two periods.
       Handshake-qualified data keeps one destination period.
     - the SDC, sign-off's ``constrained``, ``exceptions`` and ``crossings``
       checks
   * - R9
     - The throughput figure could not show that the decoder covers the
       stream. Timed at the output port it can never reach 12.6 Mbit/s, since
       the stream carries less payload than that. A busy-cycle rate passed
       even when stalls pushed decoding past the point where the next frame
       needs the pair.
     - medium
     - ``decode_mbps`` is the worst frame's payload bits over its decode
       cycles. The run also prints ``decode_margin_cycles`` and fails on any
       negative margin.
     - bench run ``workload``, sign-off's ``goals`` check
   * - R10
     - The Viterbi channel held about 205,000 um2 of logic in 290,000 to
       322,000 um2 after halos (64 to 71%) before SRAM hold padding. The
       deinterleaver channel was 53 to 83% full while the output band was at
       23%. The placer would push ACS cells out of their channel.
     - medium
     - Survivor 0 moved to y 670 (Viterbi channel 551 um high), banks 0 and 1
       to y 812 (deinterleaver channel 200 um high), and SRAM hold padding was
       added to the area estimate.
     - ``make check-floorplan`` in CI, placement density map
   * - R11
     - The setup uncertainty of ``clk_sample`` and ``clk_out`` was 2.083 and
       1.111 ns, below 3% of their periods (2.0833 and 1.1111 ns).
     - low
     - Set to 2.084 and 1.112 ns.
     - sign-off's ``sdc`` check
   * - not taken
     - The size limit should be 32,000 cells, and skew and insertion delay
       should be bars in the limits file.
     - none
     - Not a fault. The cell limit is a ceiling at twice the estimate,
       because synthesis settings alone move the count by about half. The
       design is sized toward 32,000 cells through ``ACS_UNITS``, and the
       README reports the count. Skew and insertion delay are measured by
       ``make clock-report`` over every sink, SRAM clock pins included, which
       sign-off's clock figures leave out.
     - sign-off's ``size`` check, ``make clock-report``
   * - S1
     - The gap flag came out of order with the loss. Pending bits were set at
       the moment of the loss, so the frame then being decoded (received whole
       before the loss) sent its packets with ``gap = 1`` and cleared the bits.
       The first packets after the lost frame came out clean.
     - high
     - A loss is recorded in the descriptor of the next frame stored
       (``loss_before``), and the gap-pending bits are set only when decoding
       of that frame begins.
     - bench runs ``sample_loss`` and ``stop_restart``
   * - S2
     - A foreign reset cleared a running partner asynchronously. ``rst_core_n``
       alone cleared ``out_valid`` and the read pointer at any point of a
       ``clk_out`` cycle. A byte being taken could be lost or taken twice, the
       clear could not be timed against ``clk_out``, and the two pointers still
       restarted at different times.
     - high
     - A foreign reset is a request that the running partner handles
       synchronously. Each side of a crossing has an ``active`` flag seen by
       the other. The running side clears its own half, holds a presented byte
       until it is taken, and restarts through a four-phase handshake. Only the
       sample domain on clock loss is reset asynchronously, because its clock
       has stopped.
     - bench runs ``reset_core``, ``reset_sample``, ``reset_out``,
       ``reset_reg``, sign-off's ``crossings`` check
   * - S3
     - An output stop repeated a byte or never acknowledged. If the gate closed
       with a byte presented, the transport decoder could take it at the last
       edge and see it again after the restart. If new bytes kept being loaded,
       or ``out_ready`` fell, idle was never reached.
     - high
     - After the request no new byte is loaded, and idle is tested only then.
       The transport decoder keeps ``out_ready`` high until the acknowledge.
     - bench run ``stop_restart`` with output stops inside packets, bench run
       ``registers``
   * - S4
     - Old samples completed a UW after a core stop. Samples held in the FIFO
       from before the stop, and the filter and correlator history, joined the
       samples after the restart. The correlator could score a UW across the
       join and store a frame at a false position with a clean descriptor.
     - high
     - Every core restart flushes the FIFO and clears the filter and
       correlator history. An overrun stores a discontinuity bit with the
       first sample accepted after the drop, which the core treats as an input
       gap.
     - bench runs ``stop_restart`` and ``sample_loss``
   * - S5
     - Two rules conflicted when both pairs were occupied. One dropped a new
       frame that found no free pair, the other dropped the remaining blocks of
       a draining frame when the next frame needed its pair. With one pair
       stalled on a full output buffer and the other full, a UW met both.
     - medium
     - The new frame is dropped whole and the stalled frame finishes. Blocks
       are never dropped.
     - bench run ``backpressure``
   * - S6
     - The stop-restart run could pass with no packet decoded. Stops at random
       phase, 20 of each clock in 100,000 core cycles (about 2.9 frames),
       abort every frame in reception, so nothing is compared and nothing can
       fail.
     - medium
     - The run follows a schedule. Whole frames are received undisturbed,
       and the stops fall while their blocks are decoded and sent. The run
       fails unless at least 16 packets are compared across stops of each
       clock.
     - bench run ``stop_restart``
   * - R12
     - The memory test's area did not fit the 1.0 outline at 56%. The 1.0
       core at 55.94% had about 1,400 um2 left, and a first estimate of
       30,000 um2 gave 57.3%, before hold padding of 666 newly timed BIST
       inputs that each need about 0.85 to 1.05 ns at the slow corner.
     - high
     - Data and masks reach each macro on two nets (even and odd bits), so
       padding goes once a net and not once a pin. The outline stays, and the
       area is recovered in the flow to hold 56%.
     - ``make utilization`` on the routed 1.1 layout, and sign-off's goals
       check on the die (``runs/memory_test.rst``)
   * - R13
     - After ``START`` a poll returned the previous test's result, or the
       start was lost. The status copy is up to 1 us old, so the first polls
       read ``DONE = 1`` with the old fail bits. A self-clearing ``START`` was
       lost while a handshake was open or ``CORE_STOP_REQ`` was set, and
       neither ``BUSY`` nor ``REFUSED`` ever appeared.
     - high
     - ``START`` is held until a copy carries it, the core echoes a 4-bit
       start number, the register file reads ``BUSY`` until the echo
       matches, and after a reset the core adopts the number without
       starting.
     - bench run ``registers``: a start directly after a ``CONTROL`` write
       with polls at once, and a start written while ``CORE_STOP_REQ`` is set
       and the core clock is stopped
   * - R14
     - Port B's read under test had no timing arc and would have been
       declared false. The Liberty relates ``B_DOUT`` to ``B_CLK`` only, so
       with ``B_BIST_CLK`` on ``clk_core`` the read (6.62 ns at the slow
       corner, 6.95 ns with OCV, against 8.24 ns) showed only as a ``clk_out``
       to ``clk_core`` path.
     - medium
     - The path from ``B_DOUT`` to the comparator is bounded by one core
       period less uncertainty for setup and by the hold uncertainty for
       hold, which times the access through the ``B_CLK`` arc without clock
       latency. An own check adds the derated ``clk_core`` latencies of
       ``B_BIST_CLK`` and of each comparator flop to both slacks at the slow
       and fast corners.
     - the constraints (section "Memory test read of port B"), sign-off's
       timing, exceptions and crossings checks, and ``make port-b-read``
       (``runs/timing_1_7.rst``)
   * - R15
     - A core stop waited behind a running test. A stop requested just after
       ``START`` was granted after 23,040 core cycles (196 us), 39 times the
       interface's 5 us bound, and ``ABORT`` could not reach the core while
       the stop request blocked the configuration copy.
     - medium
     - A core stop request ends a running test as ``ABORT`` does and sets
       ``ABORTED``, before the stop controller tests for idle.
     - bench run ``stop_restart`` (core stop in mid-test, acknowledged 240 ns
       after the request, and an output stop cleared in the port-B pass),
       bench runs ``reset_core``, ``reset_out``, ``reset_sample`` and
       ``reset_reg`` (each domain's reset in mid-test), bench run
       ``registers`` (``ABORT`` in mid-test)
   * - R16
     - The area budget of the spares left out their tie cells, and the
       fallback could not meet both area and spread. Each group has about 23
       tied inputs, and repair gives tie loads a cell by location, about one
       per pin in 1.0, so 40 groups would bring up to 920 tie cells
       (6,677 um2) beside 5,734 um2 of gates, with 1,161 um2 left at 56%.
     - high
     - Each group has its own tie cells, ``dont_touch`` with their nets. The
       kit's fanout of 8 makes them two of each level for the group's 26
       tied inputs. The count is set from the area recovered, with at least
       one group per logic region, channel and non-core clock.
     - ``make utilization`` on the routed 1.2 layout (55.99% with 33 groups),
       ``make spare-report`` for the count per region, and the floorplan
       check's tie fanout test (``runs/spares.rst``)
   * - R17
     - Nothing showed that an ECO's base equals the released base. The GDS was
       written with time stamps, so two builds never matched, and a tool
       update that moved one cell a site went unseen, since an ECO's frozen
       check compares with the same rebuild that it edits.
     - high
     - The release records digests of the final DEF, the GDS and every
       instance in ``runs/``, the GDS is written without time stamps, and
       the layout runs at a fixed thread count. ``make base-check`` rebuilds
       the base and stops unless the digests and tool versions match.
     - two builds of the 1.2 commit from clean checkouts compared in the
       release record, and ``make base-check-bad`` (one cell moved one site)
       failing (``runs/base_record.rst``)
   * - R18
     - A spare flop taken into use would leave the block without full scan. A
       plain ``dfrbp_1`` cannot become a scan flop by metal, and a scan check
       that knows spares by name passes a status bit that is held in no chain.
     - medium
     - The spare flop is ``sdfrbp_1`` with scan data and enable tied low, so
       an ECO can link it into a chain of its domain by metal. The scan check
       knows spares by their connections.
     - ``make scan-check`` on the 1.2 layout (6,298 flops in chains, 33
       spare), ``make scan-check-spare-bad`` (a spare flop with its data tied
       high) and the floorplan check
   * - R19
     - A group could not pad hold into an SRAM input. A register stage ahead
       of a bank's ``A_ADDR`` needs 0.45 to 0.6 ns more at the slow corner,
       plain gates give 0.11 to 0.17 ns a stage, and the flow's delay cell is
       a base-layer cell.
     - medium
     - One ``dlygate4sd3_1`` in every group.
     - ``make spare-report`` (cell list of every group) and the floorplan
       check, which holds each group to the planned cells
   * - R20
     - A regular grid could miss the deinterleaver channel. The channel between
       the bank rows is 158 um high with halos, and grid rows at
       y = 100 + 200k fell inside banks 0 and 1 and the halo of banks 2 and 3,
       so the bank control, depuncturer and branch metrics had no group
       nearer than about 300 um, across SRAMs that block Metal1 to Metal4.
     - medium
     - Groups also stand on the centre line of every logic channel that the
       grid misses, and the floorplan check counts groups per region and
       channel. The 1.2 grid (230 um from y = 150) meets the channel, which
       holds four groups.
     - ``make check-floorplan`` in CI, and ``make check-floorplan-spare-bad``
       (one group of the channel removed) failing
   * - R21
     - A coasted frame would be decoded and sent whatever the next unique word
       showed. In the backpressure run the stream restarts after a 48-symbol
       tail, the tail gives a miss and the frame coasts, and the restarted
       unique word arrives 368 symbols off the expected place where nothing
       searched for it. 32 packets from misaligned symbols would leave with
       the gap flag clear.
     - high
     - A coasted frame's end is held until the next decision. It is released
       if that unique word is accepted and aborted (pair freed, loss marked)
       if it misses or a halt comes first. While coasting the correlator also
       checks every other position, and a score at ``UW_THRESHOLD`` aborts the
       coasted frame and locks there.
     - 1.3 bench runs ``backpressure`` (restart after a short tail, relock,
       sequence numbers 5 and 6), ``flywheel`` (a fade with the sample clock
       running) and ``config_midframe``, each with
       ``FIGURE unconfirmed_packets 0``, bounded by a goal of the 1.3
       configuration
   * - R22
     - The weak-case figures of 1.2 did not support the change. A weak draw
       holds four unique words, so most draws that lost a frame or a byte
       must have had another cause, such as decoder error events.
     - medium
     - The losses were measured and sorted first, on the model over 2,000
       frames at each level and on 38 RTL draws, and the goals count from the
       first lock of each run.
     - ``runs/weak_signal.rst`` (``make weak-model``, ``make weak-draws``), before
       and after the change
   * - R23
     - The spare report, the scan check and the floorplan check would fail on
       any ECO that uses a spare: a taken flop is in no chain of the base and is
       no longer a spare by its connections, and a taken group no longer holds
       the planned cells.
     - medium
     - The ECO stage writes its own chain list and the list of spare cells it
       took, and the three checks read both.
     - ``make eco-scan-check``, ``eco-spare-report`` and ``eco-check-floorplan``
       on the ECO layout, and each of their ``-bad`` variants (one taken flop
       left off the list) failing
   * - R24
     - Nothing would clear the miss count on a new lock, and a halt could not
       reach it. After a fade to ``UW_LOST`` and a relock, one more missed
       unique word would be the third miss and lose its frame.
     - low
     - The count is cleared by every lock from search and at ``UW_LOST``, and
       its hold multiplexers select on a decision or a halt.
     - 1.3 bench run ``flywheel`` (a fade to ``UW_LOST``, relock, then frame 8 at
       a score of 40 coasts and is released) and the reset runs with a halt
       and each domain's reset while frame 1 coasts. The clear by a halt alone
       cannot be seen at the ports, because every halt ends in a search, and
       the model's rule check covers it.
   * - R25
     - Register meanings change. ``FRAME_COUNT`` and ``SEQ`` count coasted
       frames, and ``UW_LOST`` comes up to two frames later, but the interface
       document was not part of the change. The weak run would read
       ``FRAME_COUNT`` 5 where it expects 4.
     - low
     - The interface document and the specification state how a coasted frame
       is counted, that the synchronizer stays locked while it coasts, and when
       ``UW_LOST`` is reported, with the release.
     - the register checks of the 1.3 bench runs ``weak_signal``,
       ``backpressure``, ``sample_loss`` and ``config_midframe``
   * - R26
     - The survivor SRAM's power was put down to unused accesses. At
       ``ACS_UNITS`` = 8 a trellis step is eight masked part-word writes and
       one traceback read, every access is used, and the SRAM charges a whole
       write whatever the mask, so enabling the macro only in used cycles saves
       nothing.
     - high
     - Fewer writes a step: the decisions of groups 0 to 6 are held in 56
       flops and written with group 7's as one whole word. One fine-grain gate
       per ACS group for the path metrics, which were clocked every cycle.
     - ``make power-table`` and ``make power-activity`` on the 1.3 layout
       (``runs/power_1p3.rst``) and on the 1.4 layouts before and after each
       change (``runs/power_recovery.rst``), and sign-off's power check and
       goal of the 1.4 run
   * - R27
     - The roll-in as written would fail CI and drop the flywheel's checks. The
       locked bench was the 1.2 bench, the run list still named ``reset_out``,
       and the flywheel goals lived only in the 1.3 configuration.
     - high
     - The lock holds the 1.3 bench. The RTL, bench, model and run list roll
       in together in one commit, and the flywheel goals move into the base's
       configuration. Earlier releases, rebuilt from their commits, fail
       ``lock`` against today's bench, and their release records stand.
     - CI's lock, design and bench checks on the roll-in, the goals check of
       the 1.4 sign-off run, and ``signoff run --only lock`` on each release
       commit from 1.0 to 1.3 (``runs/release.rst``)
   * - R28
     - There was no area budget. Utilization at 56% left 212 um2 in the 1.2
       die, against about 4,000 to 5,000 um2 of additions.
     - medium
     - An area budget paid for in the flow from shared tie cells, repair
       buffers and clock buffers, with the outline kept.
     - ``make utilization`` and ``make check-floorplan`` on the routed 1.4
       layout, and sign-off's placement and goals checks
   * - R29
     - A gate whose enable is only a rate strobe misses loads that the function
       needs: a clear on a decision, an ACS slot's initial load at block start,
       a reset value in the two-state activity run.
     - medium
     - A gate's enable is its registers' whole load condition, and each new or
       changed enable carries an RTL assertion that no load of its registers
       falls outside it.
     - the bench runs ``reset_sample``, ``sample_loss``, ``stop_restart`` and
       ``flywheel`` on the 1.4 RTL and netlists, the assertions in every bench
       run, and ``make gate-enables-bad`` with each enable narrowed
   * - R30
     - The Liberty views change with the clock trees, though the plan said the
       chip's abstract does not.
     - low
     - The LEF is unchanged. The Liberty views are issued again and their
       differences from release 1.2 at every port are reported beside the LEF
       pin comparison.
     - ``make views-compare`` against the netlist and the comparison with the
       1.2 views and LEF (``runs/views_1_4.rst``)
   * - R31
     - The plan kept release 1.4 as the landscape build and also changed it.
       The ``scan_en`` port buffer, the reset trees' drive and the spacing of
       the reset roots change the landscape layout, so ``make base-check``
       would fail against the 1.4 record and a metal-only change for a chip
       that carries 1.4 could not be made from main.
     - high
     - The landscape layout of release 1.5 is a new all-layer base with its
       own record. A metal-only change on release 1.4 is made from the 1.4
       release commit 5c6bc32, whose ``make`` rebuilds that base and compares
       it with its record. The corrections as a metal-only change on 1.4 were
       not taken, because the slew margin needs resized cells.
     - ``make base-check`` against the new landscape record in ``make
       signoff``; ``make base-check`` on a clean checkout of 5c6bc32, which
       passed (``runs/release.rst``)
   * - R32
     - In the portrait outline the output buffer does not fit beside the
       register file, and 147 of its pins (x 545 to 804 um) lie above survivor
       bank 0 with two halos and no rows between. The memory test's read of
       ``A_DOUT`` has about 1.3 ns after the 6.93 ns access.
     - medium
     - The buffer stands against the north and east core edges, the register
       file ends at x 543 um, and a strip of eleven rows (41.6 um) under the
       buffer's whole pin edge joins the output band. The output pins sit
       beside the output band. The worst paths of that corner were read at
       placement.
     - ``make check-floorplan OUTLINE=portrait`` (macro places and halos), the
       placement picture and ``make stage-paths`` (``A_DOUT`` +0.067 ns at
       placement, ``runs/portrait_floorplan.rst``), and sign-off's slack
       check of the portrait
   * - R33
     - Shadow registers by the 1.3 load condition cannot check the 56 holding
       flops, which have no 1.3 counterpart, and a register narrowed on
       purpose would differ from a 1.3 shadow in every normal run.
     - medium
     - The ACS path metrics, delay line and decisions are compared with
       shadows that load by the 1.3 conditions. The holding flops are checked
       through each survivor word written, against the word that 1.3's eight
       masked writes would leave at that address. A register narrowed on
       purpose would be compared only in the cycles that use its value.
     - ``make gate-enables-bad`` (each comparison failing with its enable
       narrowed, in CI) and every bench run on the RTL, in sign-off's bench
       and coverage checks
   * - R34
     - The planned portrait die of 1,289 x 1,900 um is 2,449,100 um2, 500 um2
       over the locked 2,448,600 um2, and margins of 30 um all round would be
       973 um2 over.
     - low
     - The portrait keeps the landscape's margins on each axis, 59.92 and
       59.06 um, for a die of 1,288.72 x 1,899.92 um (2,448,465 um2).
     - sign-off's goals check on ``die_area_um2`` for
       ``wigeon_demod_portrait``
   * - R35
     - From the south on the east side of the compact, the survivor SRAM to
       y 191.34 um, a 20 um halo, a 700 um Viterbi region, the output band, a
       20 um halo and the output buffer from y 963.37 um leave the band 32 um
       (about 22,000 um2), where the packetizer and output buffer control
       alone need about 57,000 um2 and the port-B read is the worst path.
     - medium
     - The band gets 200 um under the buffer's whole width (784.8 x 200 um as
       built) and the Viterbi region about 785 x 517 um, close to the
       landscape's ACS channel and no longer claimed larger.
     - ``make check-floorplan OUTLINE=compact``; the arrangement comparison
       at placement and global route with its routing demand picture and
       worst paths (``runs/compact_floorplan.rst``); sign-off's slack check
       of the compact
   * - R36
     - The 1024x32 read has about 0.40 ns left at a 0.19 ns clock slew and a
       5 fF load (8.4918 - 0.255 - 1.05 x 7.32 - 0.15 ns), less than the
       0.6 ns of skew that the core tree may have, and it was to be read only
       at placement with ideal clocks.
     - medium
     - Every read of the two new SRAMs is captured at ``A_DOUT`` by a register
       with no logic before it (the clock gate alone loads it), and the
       memory test compares from it a cycle later. The capture path is read
       after the tree, after routing and at sign-off; the tree clocks the
       capture registers later than the SRAM, within the domain's skew limit,
       which is the plan's fallback.
     - ``make stage-paths`` on the tree's database with propagated clocks,
       the flow's reports after routing, ``make clock-report
       OUTLINE=compact`` and sign-off's slack check
       (``runs/compact_floorplan.rst``, "Read timing")
   * - R37
     - The compact's memory-test figures change the bench, so with the 1.3
       bench locked, ``lock`` fails for every build on the first landing,
       although the landscape's runs print the same lines.
     - medium
     - The bench leaves the lock for this revision and is locked again, as
       changed, at its release. It differs from release 1.5's only in the
       compact's figures under ``WIGEON_COMPACT``, and against the new lock
       releases 1.4 and 1.5 fail ``lock`` alone.
     - the bench diff and the line-by-line comparison of the landscape's 36
       run logs (``runs/bench_1_6.rst``); sign-off's ``lock`` check at the
       release
   * - R38
     - The denser SRAMs take more energy an access (149 against 113 pJ a
       survivor step, about 1.8 times for the deinterleaver), about 1 mW more
       on the workload with no line in the power budget.
     - low
     - The plan gets a power line, and the compact's deinterleaver writes one
       whole word every fourth symbol from 24 held flops, 512 writes a frame
       instead of 2,048.
     - sign-off's power and goals checks on the compact, and the power table
       by cell kind against the landscape's (``runs/compact_floorplan.rst``,
       "Power")
