==================
Integration notes
==================

``wigeon_demod`` is one flat hard block in IHP SG13G2, with a die of
1,903.6 x 1,287.56 um and seven SRAMs inside. The core is 1,843.68 x 1,228.50 um
with its origin at (29.76, 30.24) um. The outline was resized for 56%
utilization at RTL freeze (``runs/outline.rst``). The block is signed off only
when its run record in ``runs/`` says so, and every figure below that is not a
limit of the specification names the run that gave it.

Views
=====

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, SRAMs merged
   * - LEF
     - abstract with pins, obstructions on Metal1 to TopMetal1, and the
       supply pins
   * - Liberty
     - block timing model in the ``func`` mode, one for each corner: slow
       (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - final gate-level Verilog, scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints of each mode as read on the layout, ``func``
       (``wigeon_demod_func.sdc``, written with the timing model) and
       ``shift`` (``wigeon_demod_shift.sdc``). The source constraints are
       ``constraints/wigeon_demod.sdc``, which selects the mode by ``MODE``.

``make views`` builds all of them from a clean checkout into ``build/views``.
None is committed.

Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - west
     - 21
     - sample bus, in the window 40 to 240 um
   * - east
     - 15
     - output byte stream, in the window 790 to 970 um
   * - north
     - 79
     - register port, in the window 854 to 1,157 um
   * - south
     - 26
     - clocks and resets at 40 to 56 um and 964 to 1,032 um, test and scan
       in the window 120 to 800 um

Windows are measured along the edge from the core origin. The specification
lists each clock and reset position under "Floorplan", "Pins". The LEF gives
each pin's layer and position. Signals inside the block use Metal1 to Metal5,
and its grid uses Metal5 and TopMetal1. Only TopMetal2 is free for the chip
over the block.

Power
=====

The block's supply pins (VDD and VSS) are its vertical TopMetal1 straps,
2.2 um wide at a 75.6 um pitch, which run the full height of the core. The
chip's TopMetal2 straps should run east to west across the block and cross
every TopMetal1 strap, with vias at each crossing. The block's IR analysis
feeds the grid at those crossings, taking TopMetal2 straps every 150 um,
VDD at y = 100, 400, 700 and 1,000 um and VSS at y = 250, 550, 850 and
1,150 um (96 VDD and 100 VSS feed points, written into the sign-off
configuration by ``scripts/feed_points.py``). A coarser TopMetal2 pitch over the block
than the one assumed there raises the block's drop, and the block must then be
rechecked.

The block's limit is 2.5% of the supply on each rail, static. That is its
share of the chip's IR budget, because the chip's own drop down to the feed
points adds to it.

Clocks and timing
=================

The four clocks are asynchronous to each other and enter on the south edge.
Each has a root gate inside the block.

- ``clk_core`` has a target insertion delay of at most 2.7 ns, from its pin to
  every sink (SRAM clock pins included), for balancing with the SoC's other
  core-clock blocks. The routed layout of ``runs/outline.rst`` gave 1.211 to
  1.633 ns, before the fine-grain clock gates were added. The value to balance
  against is the one in the sign-off run's record.
- Skew is at most 0.6 ns within each domain. The other three clocks have no
  insertion target.
- The sample interface is source synchronous. Its budget (data 4 ns min,
  30 ns max after ``clk_sample``) is taken at the block pins, so the chip must
  route ``clk_sample`` and the sample bus from the tuner with matched delays.
- The output budget is 15 ns for the outputs and 17 ns for ``out_ready`` on
  ``clk_out``. The register port budget is 10 ns for inputs and 9 ns for
  outputs on ``clk_reg``.

In functional mode ``test_mode``, ``scan_en`` and every ``scan_in`` are tied
to 0. In ``shift``
mode all four clocks run at 25 MHz, and the eight chains map to domains as the
specification lists.

Reset and clock stop
====================

Each domain has its own active-low asynchronous reset, and each may be reset
alone. The core and output clocks are stopped through a request and
acknowledge in the register map. The SoC stops a source clock only after the
acknowledge, and restarts it before it clears the request. The register bits,
the sequences and the behaviour of every port in reset are given in
``doc/interface.rst`` under "Clock stop and restart" and "Resets".
