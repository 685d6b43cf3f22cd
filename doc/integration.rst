==================
Integration notes
==================

``wigeon_demod`` is one flat hard block in IHP SG13G2, with seven SRAMs inside.
Its die is 1,901.68 x 1,287.56 um and its core 1,841.76 x 1,228.50 um, with the
core origin at (29.76, 30.24) um. Signals use Metal1 to Metal5 and the supply
grid Metal5 and TopMetal1, so only TopMetal2 is free for the chip over the
block. From release 1.5 the same netlist is also hardened in a portrait
outline, ``wigeon_demod_portrait``, for a portrait slot, with its own views
(see "Portrait derivative" at the end), and from release 1.6 a compact
derivative, ``wigeon_demod_compact``, with denser SRAMs in a smaller die (see
"Compact derivative"). The block is signed off only where its run record in
``runs/`` says so.
Every figure below that is not a limit of the specification names the run that
gave it.

Views
=====

Release 1.5 is a new all-layer base of the landscape block: the sources are
those of release 1.4, and the layout changes with the hand-off corrections
(a port buffer on ``scan_en``, short and spaced reset roots, and reset trees
of ``buf_8``). Its hand-off views are written by ``make views`` from the
base's database. The die and pins are those of release 1.2, and ``make
views-lef-pins`` holds the LEF's pins equal to the 1.2 LEF's. The Liberty
views differ from release 1.4's with the new trees (see "Views against
releases 1.2 and 1.4" below), so a chip that carries release 1.4 must time
them again. The register meanings that changed with the flywheel
(``FRAME_COUNT``, ``SEQ``, ``UW_LOST`` and ``FRAME_LOCK`` while coasting) are
in the interface document. A later metal-only change writes its views with
``make eco-views`` from its own database into ``build/eco/views``. A
metal-only change for a chip that carries release 1.4 is made from the 1.4
release commit 5c6bc32, whose ``make base-check`` rebuilds the 1.4 base and
compares it with the 1.4 record.

``make views`` builds every view from a clean checkout into ``build/views``.
None is committed. ``make views-read`` then opens them as the chip team would
(``runs/release.rst`` records what it read).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``wigeon_demod.gds``
     - full layout, SRAMs merged
   * - LEF
     - ``wigeon_demod.lef``
     - abstract: outline, pins, supply pins on TopMetal1, and obstructions over
       the whole outline on Metal1 to TopMetal1
   * - Liberty
     - ``wigeon_demod_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the ``func`` mode at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each written in a
       session of its own corner, with the clock ports undriven and no clocked
       arc on the reset pins
   * - netlist
     - ``wigeon_demod.v``
     - final gate-level Verilog, scan chains stitched, fill cells left out
   * - SPEF
     - ``wigeon_demod_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the final layout for each corner, with the slow corner's
       capacitance 12% above the extraction and the fast corner's 12% below
   * - SDC
     - ``wigeon_demod_func.sdc``, ``wigeon_demod_shift.sdc``
     - constraints of each mode as read on the layout with the three corners
       and their parasitics loaded. The source is
       ``constraints/wigeon_demod.sdc``, which selects the mode by ``MODE``.

The ``func`` constraints count the port budgets from the mean clock arrival at
the block's registers (``-reference_pin`` on internal clock pins), so they
serve timing of the block alone. The source constraints pick that register when
they are read, and sign-off picks it at each corner with the corner's own
parasitics. The hand-off SDC must hold one register for all three corners, so
it is written with every corner and its parasitics loaded, and names the
register whose arrival lies nearest the mean at all three. A port's slack then
differs from sign-off's by the distance between the two registers, which was
at most 6.7 ps in ``shift`` (``scan_out[6]`` at the slow corner, where the
output clock has few registers near its mean). At the top level the Liberty models stand for
the block, with setup and hold arcs at every functional input but the resets
and clock-to-output arcs at every output.

Timing models against the flat netlist
--------------------------------------

``make views-compare`` sets every Liberty view against the flat netlist at the
same corner. For each corner one session reads the hand-off netlist
with that corner's SPEF and the ``func`` constraints, and another reads the
view alone, as the one cell of a small netlist, the way the chip's timer will.
Both sides are timed at one operating point:

- clock pins undriven, as the views are written, and clocks propagated
- every other input at 0.1 ns slew with no driving cell, and at zero delay from
  its clock at the clock pin
- every output at the 15 fF of the constraints
- no clock uncertainty, which the chip adds itself

The setup value of an input is how long before the clock edge at the clock pin
the data must be at the input pin, so the input delay that just meets setup is
one period less that value. In the flat netlist it is the period less the setup
slack at zero input delay, and the hold value is the hold slack at zero input
delay with its sign turned. Clock-to-output is the latest and the earliest
arrival at an output after the clock edge at the pin. Each value is taken for a
rising and a falling input or output, against the clock of the port's delay in
the constraints (the chain's clock for ``scan_out``).

The setup and hold arcs of the views hold the block's own 5% derates. Their
clock-to-output arcs are written without derates, and the comparison applies
the constraints' derates to them, as the chip's own 5% derates on cell delays
will. A chip that times the block without a cell derate reads its
clock-to-output 5% short at max and 5% long at min. With ideal clocks, OpenSTA
also takes each model's clock tree path off its arcs, so the block's ports must
be judged with propagated clocks.

An arc fails when view and flat netlist differ by more than 10 ps, and so does a
port that has an arc on one side only, a session that does not finish and any
input that cannot be read. Interpolation between the grid points of the views'
tables, and the output wire that the view lumps into its pin load, account for
the few picoseconds seen. A view from the wrong corner or session differs by
tens to hundreds of picoseconds (the slow view given as the fast one missed on
every arc, by up to 2.8 ns). The 10 ps are a fifth of the hold uncertainty.
``make views-compare-bad`` raises the hold arc of ``out_ready`` by 50 ps in a
copy of the fast view and must fail on it.

.. list-table:: Worst difference, view less flat netlist (ns), and its port
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output
   * - slow
     - -0.0004, ``out_ready`` falling
     - +0.0001, ``out_ready`` rising
     - -0.0026, ``scan_out[3]`` falling, min
   * - typical
     - -0.0003, ``out_ready`` rising
     - +0.0001, ``reg_addr[2]`` rising
     - +0.0026, ``scan_out[2]`` falling, max
   * - fast
     - -0.0003, ``out_ready`` falling
     - -0.0001, ``reg_addr[4]`` falling
     - +0.0018, ``scan_out[3]`` rising, max

These are ``make views-compare`` on the landscape layout of release 1.7, in
the clean-checkout sign-off run of that release, with the views written as
described here, and every arc passed. On the portrait and compact layouts of
the same run the worst difference was 5.5 and 2.8 ps. In the same run ``make
views-read`` read every slack of both modes within 4.2 ps of sign-off's slack
check (1.3 ps on the portrait, 1.0 ps on the compact). At each corner 121
ports were compared (66 inputs and 55 outputs). Besides the clocks and
resets, ``test_mode``, ``scan_en`` and the eight ``scan_in`` are held by case
analysis in ``func`` and ``reg_addr[1:0]`` load nothing, so neither side gives
them an arc. The report is ``build/views/reports/timing_compare.txt``.

Views against releases 1.2 and 1.4
----------------------------------

The chip holds the LEF abstract of release 1.2, and its LEF and Liberty views
are kept in ``tests/cases/views_1_2``, with the views of release 1.4 in
``tests/cases/views_1_4``. ``make views-lef-pins`` holds the LEF's outline
and every pin (direction, use and shapes by layer) equal to the 1.2 LEF, and
notes changed antenna figures. ``make views-lib-compare`` sets each Liberty
view against the 1.4 view of its corner. It pairs every pin, bus and
timing arc (by related pin, timing type and the early group with an
``sdf_cond``) and fails on one that is on one side only, on a changed
direction or clock role, on a library unit or operating point that differs,
and on any line that it cannot read. Every other value is compared at each
point of the new view's tables, where the 1.2 table is read at the same
index or, where its index differs, between its own points. Each difference is
listed with both values in ``build/views/reports/liberty_1_4.txt``. These
differences are expected, since the clock and reset trees change. In release
1.5 the largest are the clock-to-output arcs (up to +0.485 ns at the slow
corner, ``scan_out[2]``), which follow the core tree's insertion, and the
register port's setup (+0.392 ns) and hold (-0.347 ns) at ``reg_wdata``
(``runs/views_1_5.rst``). The bad inputs are
copies of the 1.2 views with ``out_valid`` removed (LEF and slow view), the
hold arc of ``out_ready`` moved to the falling clock edge (typical view) and a
line of no Liberty form (fast view), and ``make views-lef-pins-bad`` and
``make views-lib-compare-bad`` must fail on each.

From release 1.5 ``scan_en`` drives a port buffer beside the pin, which
drives the block's scan enable tree, and the pin loads 0.0058 pF at the slow
corner, an ordinary input's load (0.156 pF in release 1.4, 0.028 pF in
release 1.2, ``runs/corrections_1_5.rst``).

Pins
====

.. list-table:: Signal pins, as read from the LEF
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
     - Span from the core origin (um)
   * - west
     - 21
     - Metal3
     - sample bus
     - 223 to 240
   * - east
     - 15
     - Metal3
     - output byte stream
     - 956 to 970
   * - north
     - 79
     - Metal2
     - register port
     - 861 to 1,151
   * - south
     - 26
     - Metal2
     - clocks and resets (40 to 56 and 964 to 1,032), scan and test (120
       to 800)
     - 40 to 1,032

The specification gives each clock and reset position under "Floorplan".

Clocks
======

The four clocks are asynchronous to each other and enter on the south edge.
Each passes a root gate in ``u_clock`` before its tree. The core and output
gates have always-enabled twins that clock their stop controllers.

.. list-table:: Clocks and insertion delay, SRAM clock pins included
   :header-rows: 1

   * - Clock
     - Period, func
     - Root gate
     - Slow, min to max (ns)
     - Fast, min to max (ns)
     - Skew, slow / fast (ns)
   * - ``clk_core``
     - 8.4918 ns (117.76 MHz)
     - ``u_core_gate``, twin ``u_core_twin``
     - 1.757 to 2.329
     - 0.709 to 0.924
     - 0.572 / 0.215
   * - ``clk_sample``
     - 69.444 ns
     - ``u_sample_gate``
     - 1.103 to 1.159
     - 0.449 to 0.485
     - 0.055 / 0.037
   * - ``clk_out``
     - 37.037 ns
     - ``u_out_gate``, twin ``u_out_twin``
     - 1.048 to 1.448
     - 0.446 to 0.618
     - 0.400 / 0.172
   * - ``clk_reg``
     - 20.0 ns
     - ``u_reg_gate``
     - 1.488 to 1.550
     - 0.593 to 0.629
     - 0.061 / 0.035

The insertion figures are ``make clock-report`` on the landscape layout of
release 1.7 (final DEF ``70690f60``, the layout of the base record), one
corner a session with that corner's SPEF of the views. An antenna diode on a core clock wire is no
sink and is counted apart. The core tree's sinks include the seven ``A_CLK`` pins, the
memory test's seven ``A_BIST_CLK`` pins and ``B_BIST_CLK``, and the spare
flops of their domains (27 core, 2 on each other clock). The specification bounds the ``clk_core`` insertion at 2.7 ns, for
balancing with the chip's other core-clock blocks, and the skew of every domain
at 0.6 ns. The SRAM clock pins arrive first in the core and output domains and
set their skew. In ``shift`` mode all four clocks run at 40 ns (25 MHz).

Port timing
===========

.. list-table:: Port budgets in ``func``, from the constraints
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Counted from
   * - ``sample_i``, ``sample_q``, ``sample_valid``
     - ``clk_sample``
     - input valid 4 ns (min) to 30 ns (max) after the clock
     - the ``clk_sample`` pin
   * - ``out_data``, ``out_sop``, ``out_channel``, ``out_valid``
     - ``clk_out``
     - output delay 15 ns max, 0 ns min
     - mean arrival at the registers
   * - ``out_ready``
     - ``clk_out``
     - input delay 17 ns max, 0 ns min
     - mean arrival at the registers
   * - ``reg_addr``, ``reg_wdata``, ``reg_req``, ``reg_write``
     - ``clk_reg``
     - input delay 10 ns max, 0 ns min
     - mean arrival at the registers
   * - ``reg_rdata``, ``reg_ack``
     - ``clk_reg``
     - output delay 9 ns max, 0 ns min
     - mean arrival at the registers
   * - ``rst_core_n``, ``rst_sample_n``, ``rst_out_n``, ``rst_reg_n``
     - own domain
     - release within one period of the domain, to its reset synchronizer
       alone
     - the pin
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - chain's domain
     - 10 ns each way in ``shift``; inputs held at 0 in ``func``
     - mean arrival at the registers

Every input, clocks included, is driven by ``sg13g2_buf_4`` in the constraints,
and every output loads 15 fF. The timing models leave the clock ports
undriven, so that the chip's own tree is not timed twice, and their input arcs
count from the pin, so the chip's driver delay is its own. The sample interface is source synchronous: the chip must route
``clk_sample`` and the sample bus from the tuner with matched delays.
``reg_addr[1:0]`` select a byte within a word and load nothing, so the
Liberty models give them no arcs.

Reset pins at the chip
----------------------

The four reset pins are asynchronous. Each reaches only its own domain's reset
synchronizers, which assert the domain's reset at once and release it on the
domain's clock. ``rst_sample_n`` reaches two of them: that of the activity
toggle, and that of the sample capture and the FIFO's write side, which it
reaches through the gate by which the core also resets the sample domain while
the sample clock is lost. The block's constraints bound the path from the pin
to each synchronizer's flops at one period of the domain, clock latency left
out, and check no removal there, because the source has no timing relation to
the clock. The Liberty views therefore give the reset pins no setup, hold,
recovery or removal arc. The chip must time them as follows:

- no input delay on the reset pins, and no check against any clock of the
  block (a false path from the reset source to each pin, or the pins left
  unconstrained)
- each reset asserted for at least two cycles of its clock, as the interface
  specification requires under "Resets", and free of glitches, since a
  glitch resets the domain
- no bound on the release edge, which may come at any time and in any order
  among the four resets

A release that meets a clock edge leaves reset one cycle later at most. The
block meets its own bound at every corner. ``make views-compare`` checks that no
view has a clocked arc on a reset pin, that the flat netlist has no hold or
removal check from one, and that every check that a reset pin reaches is
bounded from the pin. It reports the release from pin to synchronizer with the
flop's recovery time. The table gives the landscape block, from the
clean-checkout sign-off run of release 1.7. The portrait's and the compact's
releases are at most 3.088 ns (portrait, ``rst_out_n``, slow).

.. list-table:: Release from pin to synchronizer, recovery included (ns)
   :header-rows: 1

   * - Pin
     - Synchronizer
     - Bound
     - Slow
     - Typical
     - Fast
   * - ``rst_core_n``
     - ``u_core_reset``
     - 8.492
     - 0.811
     - 0.507
     - 0.333
   * - ``rst_sample_n``
     - ``u_sample_pin_reset`` (activity toggle)
     - 69.444
     - 1.397
     - 0.864
     - 0.573
   * - ``rst_sample_n``
     - ``u_sample_reset`` (capture and FIFO write side)
     - 69.444
     - 1.972
     - 1.221
     - 0.798
   * - ``rst_out_n``
     - ``u_out_reset``
     - 37.037
     - 1.445
     - 0.895
     - 0.593
   * - ``rst_reg_n``
     - ``u_reg_reset``
     - 20.0
     - 0.880
     - 0.552
     - 0.368

Reset and clock stop
====================

Each domain has its own active-low asynchronous reset, and each may be reset
alone. The core and output clocks are stopped through a request and an
acknowledge in the register map. The chip stops a source clock only after the
acknowledge, and starts it again before it clears the request. The sequences,
the ``STOP_REQUEST`` and ``STOP_STATUS`` registers with the rest of the
register map, and the behaviour of every port in reset are specified in
``doc/interface.rst`` under "Register port", "Clock stop and restart" and
"Resets".

Memory test
===========

The block tests its seven SRAMs itself, over the register port, with no port of
its own. The host's sequence, the registers and the outcome of every request
that can meet a running test are in ``doc/interface.rst`` under "Memory test".
The test destroys the memories' contents, so it runs only with reception
disabled and the data path drained, and a start is refused otherwise.

- Wafer sort. The tester runs the block in ``func`` with ``clk_core`` at
  117.76 MHz and ``clk_reg`` running, writes ``STOP_REQUEST.OUT_STOP_REQ = 1``
  and waits for ``OUT_STOP_ACK`` (``clk_out`` may then stop), writes
  ``MEMTEST_CONTROL.START = 1`` and polls ``MEMTEST_STATUS``. The memories
  pass with ``DONE = 1``, ``FAIL = 0`` and ``PORT_B_SKIPPED = 0``.
  ``MEMTEST_FAIL`` gives the first failing memory, address, pass and element
  for diagnosis.
- Power-up. The host runs the same sequence after reset, before it sets
  ``RX_ENABLE``. With the output clock left running, port B is skipped and
  ``PORT_B_SKIPPED`` reads 1, while port A covers every output buffer word.
- Time. The March operations take 23,552 core cycles (200 us). From the copy
  that carries ``START`` a full test takes at most 24,000 core cycles
  (204 us), and the bench saw ``DONE`` 23,590 core cycles after the ``START``
  write (bench run ``registers``). Reception must be off for that time, and
  the first packet of every channel after the test carries ``gap = 1``.

What the test covers:

- Every bit of every word of the seven arrays, through the macros' BIST
  inputs and data outputs, with March C- over solid and checkerboard data and
  a pass with alternating bit-write masks.
- The output buffer's port B read path, from the array through the port B
  sense amplifiers and output latch to ``B_DOUT``, by one read of every word
  of a checkerboard, clocked by ``clk_core`` through ``B_BIST_CLK``. Each bit
  of ``B_DOUT`` is read as 0 and as 1. The SRAM's Liberty times ``B_DOUT``
  from ``B_CLK`` alone, so ``make port-b-read`` adds the derated ``clk_core``
  latencies of ``B_BIST_CLK`` and of each comparator flop to the read's
  bounded slack. In the clean-checkout run of release 1.7 the read had
  +0.399, +0.338 and +0.358 ns of setup at the slow corner (landscape,
  portrait, compact) and at least 2.178 ns of hold at the fast corner.

What it does not cover: the macros' functional inputs (address, data, mask
and enables on ``A_*`` and ``B_*``), which the macros' own multiplexers
replace by the BIST inputs during the test, and port B's ``B_CLK`` path. These
are exercised only by traffic through the data path. The macros stay outside
the scan chains.

Scan
====

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Scan in
     - Scan out
   * - 0 to 4
     - ``clk_core``
     - 1,057 or 1,058
     - ``scan_in[0]`` to ``scan_in[4]``
     - ``scan_out[0]`` to ``scan_out[4]``
   * - 5
     - ``clk_sample``
     - 390
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``clk_out``
     - 71
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``clk_reg``
     - 609
     - ``scan_in[7]``
     - ``scan_out[7]``

The tester shifts at 25 MHz on every clock with ``test_mode = 1`` and
``scan_en = 1``, and holds the four resets released. ``test_mode = 1`` opens
every clock gate and bypasses the reset synchronizers. In functional operation
``test_mode``, ``scan_en`` and every ``scan_in`` are 0. Chains are stitched by
location within one domain each, so no chain crosses clocks and none needs a
lockup latch. ``make scan-check`` shifts every chain of the final netlist
intact, with all clocks and with each clock alone. Capture with
``scan_en = 0`` under ``test_mode = 1`` is not a signed-off timing mode.
The spare flops of revision 1.2 are in no chain (see "Spare cells"). Release
1.3 took two of them for the frame synchronizer's miss count and linked them
into core chain 4. From release 1.4 the miss count is in the RTL, every spare
flop is free again, and the chains hold the 56 survivor word holding flops
and the flywheel's registers, 1,057 or 1,058 flops a core chain.

Spare cells
===========

From revision 1.2 the block carries groups of spare cells, so that a fix
after the base layers are frozen needs new metal masks only. The groups add
no function and no timing path, and the die, pins and SRAM places stay those
of release 1.0.

Group
-----

.. list-table:: Cells of one group (205.0 um2)
   :header-rows: 1

   * - Cell
     - Count
     - Connections
   * - ``sg13g2_sdfrbp_1``
     - 1
     - ``CLK`` on the root-gated clock of its domain, ``D``, ``SCD`` and
       ``SCE`` tied low, ``RESET_B`` tied high, ``Q`` and ``Q_N`` open
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - inputs tied low, output open
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - inputs tied low, output open
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - inputs tied low, output open
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - input tied low, output open
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 2 each
     - the group's own ties, which hold every tied input of the group, at
       most 8 each

The flop is the design's own scan flop kind, so an ECO that takes it into
use can link it into a chain of its domain by metal alone. The delay cell
pads hold into an SRAM input, which plain gates would do only a few stages
at a time. The gates, the tie cells and their nets are ``dont_touch``, so that repair
leaves the group's own ties instead of a tie cell per pin. The group has 26
tied inputs and the kit's fanout limit of 8 holds tie outputs too, so it has
two tie cells of each level. The gate inputs are dealt over the four tie nets
in turn.
The flop is not, because the tree builder must hang it on a clock buffer.
Its clock is therefore balanced as an ordinary sink of its domain, and an
ECO that uses it touches no clock net.

Cells are named ``spare_<region>_<n>_<cell>`` (``spare_viterbi_3_flop``,
``spare_viterbi_3_nand2_a``, ``spare_viterbi_3_tie_low_1``), with the tie
nets ``spare_<region>_<n>_low_1``, ``_low_2``, ``_high_1`` and ``_high_2``. The checks do not rely on these
names. A flop counts as spare only while its ties and open outputs say so.

Placement
---------

Stage ``3_spares`` (``flow/spares.tcl``) adds the groups to the legal
placement of stage ``3_place`` and legalizes them. It runs as a stage of its
own, so the placement of the logic is not redone and a new pitch reruns only
this stage. Its settings are in ``flow/config.mk``.

- Groups stand on a square grid of ``SPARE_PITCH`` from ``SPARE_OFFSET`` in
  core coordinates, at every point that lies on a row and outside every SRAM
  and its halo.
- Each channel of ``SPARE_CHANNELS`` that the grid misses gets groups on its
  centre line, midway between the halos below and above it, at the grid's
  columns. At 200 um the grid rows (y = 100 + 200k) fall into deinterleaver
  banks 0 and 1 and into the halo of banks 2 and 3, so the deinterleaver
  channel (158.7 um between halos) is served this way.
- A region of ``SPARE_REGIONS`` that still has no group gets one at the cell
  nearest the centroid of its logic.
- A group's flop takes the domain with the most flops within half a pitch of
  the group, and ``clk_core`` where none lies near. A domain with fewer groups
  than ``SPARE_DOMAIN_GROUPS`` (two each for ``clk_sample``, ``clk_out`` and
  ``clk_reg``) takes over the core groups with most of its flops near, and
  gets an added group at its own flops where no core group has any.

The regions are those of the specification's floorplan, cut at the SRAM
edges. The stage writes ``build/flow/reports/3_spares.txt``, and
``make spare-report`` lists every group of the routed layout with its cells
and its flop's clock insertion at the slow and fast corners
(``build/flow/reports/6_final_spares_slow.txt`` and ``_fast.txt``).

Pitch and count
---------------

The rows outside the SRAMs and their halos cover 1,578,220 um2, so a pitch
``p`` gives about 1,578,220 / p\ :sup:`2` grid groups. A logic cell lies at
most about ``p`` (Manhattan) from a grid point, more at the edge of an SRAM
whose grid point falls inside the SRAM or its halo. The rule asks for at
least one group in every region and channel and two on each non-core clock,
which eight groups would meet.

The count is set from the area. At 56% the core holds 1,267,057 um2 of cells
and SRAM. Without spares the routed 1.2 netlist takes 723,145 um2 of cells
(55.60%), which leaves 8,947 um2. A group takes 205 um2 of cells and, in the
routed layout, about 265 um2 with the clock buffers of its flop and the
cells that legalization and repair move. The 200 um pitch (39 groups) read
56.06%. A 230 um pitch gives 30 to 33 groups, depending on the offset, and
the offset of (115, 150) um gives 33 groups and the smallest spread of the
nine offsets tried at this pitch. Its grid rows meet the deinterleaver
channel, so the channel's four groups are grid groups.

.. list-table:: Groups of release 1.2 (pitch 230 um, offset (115, 150) um)
   :header-rows: 1

   * - Region or channel
     - Groups
     - ``clk_core``
     - ``clk_sample``
     - ``clk_out``
     - ``clk_reg``
   * - front end
     - 15
     - 12
     - 2
     - 0
     - 1
   * - deinterleaver channel
     - 4
     - 4
     - 0
     - 0
     - 0
   * - register file
     - 2
     - 1
     - 0
     - 0
     - 1
   * - Viterbi channel
     - 9
     - 9
     - 0
     - 0
     - 0
   * - output band (channel)
     - 3
     - 1
     - 0
     - 2
     - 0
   * - total
     - 33
     - 27
     - 2
     - 2
     - 2

The 33 groups (528 cells, 6,766 um2) are fewer than the 40 that a 200 um
pitch would give, and every logic cell lies within 265 um of a group
(``make spare-report`` on the routed layout), against about 260 um at
200 um. ``runs/spares.rst`` records the area recovered, the pitches tried and
the layout's figures.

Checks
------

- ``make check-floorplan`` (in CI) reads the layout of stage ``3_spares``.
  It finds the groups by their connections, holds each group to the planned
  cells, each region and channel to its count in ``SPARE_GROUPS``, every
  non-core clock to two spare flops, and every logic cell to within
  ``SPARE_SPREAD`` (280 um) of a group. A flop in no chain must be a spare
  by its connections. ``make check-floorplan-spare-bad`` removes one group of
  the deinterleaver channel and unties the ``D`` pin of one spare flop, and
  must fail on both.
- ``make scan-check`` counts the flops in the chains and the spare flops, and
  fails on a flop that is neither. ``make scan-check-spare-bad`` ties the
  ``D`` of one spare flop high and must fail.
- ``make clock-report`` counts the spare flops among each domain's sinks and
  fails on a spare flop that no clock reaches
  (``make clock-report-spare-bad``).

Power
=====

The supply pins VDD and VSS are the block's vertical TopMetal1 straps, 2.2 um
wide at a 75.6 um pitch over the full height of the core. The chip's
TopMetal2 straps should run east to west across the block, cross every
TopMetal1 strap and have vias at each crossing. The LEF obstructs TopMetal1 over
the whole outline, pins included, so the chip's router must be allowed to drop
those vias onto pins under the obstruction.

The sign-off IR analysis feeds the grid at those crossings, taking TopMetal2
straps every 150 um, VDD at y = 100, 400, 700 and 1,000 um and VSS at y = 250,
550, 850 and 1,150 um (96 VDD and 100 VSS points, written into the sign-off
configuration by ``scripts/feed_points.py``). In the whole sign-off run of
release 1.7 (clean checkout of eb07a44, ``runs/release.rst``) the static drop
was at most 0.057% at 19.4 mW on the workload, against the block's share of
2.5%.

The memory test draws more than the workload while the six 256-word macros
run together. ``make memtest-ir`` runs sign-off's power and IR checks on bench
run ``registers`` over that phase: 36.9 mW, of which 26.4 mW in the macros,
and a static drop of 0.125% on VDD (at deinterleaver bank 2) and 0.101% on
VSS (at survivor bank 1), in the same run.

Portrait derivative
===================

``wigeon_demod_portrait`` is the same synthesized netlist hardened in a
portrait outline, for a chip that has a portrait slot. Its function, ports,
modes, clocks, registers and port budgets are those of the landscape block,
and everything in these notes holds for it except the outline, the pin
places, the clock figures and the feed points below. Its cell and module name
stay ``wigeon_demod``, since the netlist is the same, so a chip holds one
outline or the other. ``make views OUTLINE=portrait`` writes its views into
``build/portrait/views``, and ``make signoff`` signs off both outlines
(``signoff/wigeon_demod_portrait.toml``).

.. list-table:: Portrait outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,288.72 x 1,899.92 um (2,448,465 um2), long edges west and east
   * - core
     - 1,228.80 x 1,840.86 um, origin (29.76, 30.24) um
   * - layers
     - as the landscape block: signals on Metal1 to Metal5, supply pins on
       TopMetal1, TopMetal2 free for the chip
   * - base record
     - ``runs/portrait_base_digests.txt``, compared by ``make base-check
       OUTLINE=portrait``

Every interface keeps its edge and its pin order. The sample pins keep their
landscape places on the west edge, the output stream sits on the east edge
beside the output band, the register port on the north edge over the
register file, and the clocks, resets and test pins on the south edge, with
``clk_sample`` near the south-west corner and ``clk_core`` near the middle
(``flow/portrait_pin_places.txt``).

.. list-table:: Portrait signal pins, as read from its LEF
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
     - Span from the core origin (um)
   * - west
     - 21
     - Metal3
     - sample bus
     - 223 to 240
   * - east
     - 15
     - Metal3
     - output byte stream
     - 1,480 to 1,495
   * - north
     - 79
     - Metal2
     - register port
     - 141 to 431
   * - south
     - 26
     - Metal2
     - clocks, resets, scan, test
     - 25 to 650

.. list-table:: Portrait clocks, insertion delay with SRAM clock pins (``make clock-report OUTLINE=portrait`` in the clean-checkout run of release 1.7)
   :header-rows: 1

   * - Clock
     - Slow, min to max (ns)
     - Fast, min to max (ns)
     - Skew, slow / fast (ns)
   * - ``clk_core``
     - 2.034 to 2.496
     - 0.823 to 1.020
     - 0.462 / 0.198
   * - ``clk_sample``
     - 1.105 to 1.154
     - 0.456 to 0.486
     - 0.049 / 0.030
   * - ``clk_out``
     - 1.007 to 1.319
     - 0.425 to 0.558
     - 0.312 / 0.133
   * - ``clk_reg``
     - 1.854 to 1.966
     - 0.758 to 0.810
     - 0.112 / 0.052

The core insertion is 0.17 ns longer than the landscape block's, because the
core domain spans the full height of the portrait core. A chip that balances
the block's core clock against its other blocks must use these figures, or
the portrait Liberty views, which carry them.

The portrait grid has the landscape's layers, widths and pitches. Its IR
analysis takes the chip's TopMetal2 straps to run east to west every 150 um as
over the landscape block, VDD at y = 100, 400, ... 1,600 um and VSS at
y = 250, 550, ... 1,750 um, which gives 96 VDD and 102 VSS feed points
(``scripts/feed_points.py`` on the portrait DEF). In the clean-checkout
sign-off run of release 1.7 the static drop was at most 0.069% at 19.7 mW on
the workload, and 0.108% at 37.1 mW under the memory test (``make memtest-ir
OUTLINE=portrait``).

The portrait carries 39 spare groups on a 200 um grid, in every logic region
and channel, with two flops on each non-core clock (``make spare-report
OUTLINE=portrait``).

Compact derivative
==================

``wigeon_demod_compact`` holds the four deinterleaver banks in one
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` and the two survivor banks in one
``RM_IHPSG13_1P_512x64_c2_bm_bist``, beside the same output buffer, in a die
8.9% smaller than the landscape block's. Its ports, modes, clocks, registers,
register map and port budgets are those of the landscape block, and
everything in these notes holds for it except the outline, the pin places,
the clock figures, the feed points and the memory test's duration below. It
has its own synthesized netlist (``design_compact.json``), but its module
name stays ``wigeon_demod``, so a chip holds one build or another. ``make
views OUTLINE=compact`` writes its views into ``build/compact/views``
(``signoff/wigeon_demod_compact.toml``).

.. list-table:: Compact outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,811.92 x 1,230.86 um (2,230,220 um2), long edges north and south
   * - core
     - 1,752.00 x 1,171.80 um, origin (29.76, 30.24) um
   * - SRAMs
     - deinterleaver north-west, survivors south-east, output buffer
       north-east, none rotated (``flow/compact.mk``)
   * - layers
     - as the landscape block: signals on Metal1 to Metal5, supply pins on
       TopMetal1, TopMetal2 free for the chip
   * - base record
     - ``runs/compact_base_digests.txt``, compared by ``make base-check
       OUTLINE=compact``

Every interface keeps its edge and its pin order. The sample pins keep their
landscape places on the west edge, the output stream sits on the east edge
beside the output band, the register port on the north edge between the
deinterleaver SRAM and the output buffer, and the clocks, resets and test pins
on the south edge, west of the survivor SRAM (``flow/compact_pin_places.txt``).

.. list-table:: Compact signal pins, as read from its LEF (``scripts/lef_pin_table.py``)
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
     - Span from the core origin (um)
   * - west
     - 21
     - Metal3
     - sample bus
     - 223 to 240
   * - east
     - 15
     - Metal3
     - output byte stream
     - 834 to 848
   * - north
     - 79
     - Metal2
     - register port
     - 606 to 896
   * - south
     - 26
     - Metal2
     - clocks, resets, scan, test
     - 36 to 949

.. list-table:: Compact clocks, insertion delay with SRAM clock pins (``make clock-report OUTLINE=compact`` in the clean-checkout run of release 1.7)
   :header-rows: 1

   * - Clock
     - Slow, min to max (ns)
     - Fast, min to max (ns)
     - Skew, slow / fast (ns)
   * - ``clk_core``
     - 1.551 to 1.993
     - 0.621 to 0.807
     - 0.442 / 0.186
   * - ``clk_sample``
     - 1.123 to 1.158
     - 0.449 to 0.485
     - 0.035 / 0.036
   * - ``clk_out``
     - 1.051 to 1.395
     - 0.436 to 0.579
     - 0.345 / 0.143
   * - ``clk_reg``
     - 1.534 to 1.613
     - 0.607 to 0.658
     - 0.079 / 0.051

The core insertion is 0.34 ns shorter than the landscape block's, since the
die is smaller. A chip that balances the block's core clock against its other
blocks must use these figures, or the compact's Liberty views, which carry
them.

The compact grid has the landscape's layers, widths and pitches, and each
new SRAM has Metal5 straps across its supply pins. Its IR analysis takes the
chip's TopMetal2 straps to run east to west every 150 um, VDD at y = 100, 400,
700 and 1,000 um and VSS at y = 250, 550, 850 and 1,150 um, which gives 92
feed points on each net (``scripts/feed_points.py`` on the compact DEF). In
the clean-checkout sign-off run of release 1.7 the static drop was at most
0.260% at 19.1 mW on the workload, and 0.114% at 20.5 mW under the memory
test (``make memtest-ir OUTLINE=compact``).

For software the compact differs only in the memory test's duration. Its
March operations take 46,592 core cycles (396 us), of which 46,080 precede
the port-B pass, and a full test ends within 47,000 core cycles of the copy
that carries ``START`` (``doc/interface.rst``, "Memory test"). Failures are
reported against the same logical banks and addresses as in the landscape
block. The compact carries 42 spare groups on a 200 um grid, in every logic
region and channel, with two flops on each non-core clock (``make
spare-report OUTLINE=compact``).

Not checked
===========

- The SRAMs are black boxes to the DRC and LVS decks, which check only their
  boundaries and pins. Their insides are the kit's.
- The IR figure depends on the assumed TopMetal2 grid. A coarser TopMetal2
  pitch over the block raises the drop, and the block must then be checked
  again with the chip's real feed points.
- The timing models were compared with the flat netlist at one point of their
  tables (clock pins at zero slew, inputs at 0.1 ns, outputs at 15 fF). The
  rest of each table, and the pulse width, minimum period and clock tree path
  arcs, were not compared.
- Sign-off's DRC run did not check metal density.
