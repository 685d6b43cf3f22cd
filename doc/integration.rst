==================
Integration notes
==================

``wigeon_demod`` is one flat hard block in IHP SG13G2, with a die of about
1,940 x 1,310 um and seven SRAMs inside. The outline is an estimate until it is
resized from the routed cell area at RTL freeze. The block is not signed off
until its run records in ``runs/`` say so, and every figure below that is not
a limit of the specification is an estimate until a run record gives it.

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
     - block timing model, one for each sign-off corner: slow (1.08 V,
       125 C) and fast (1.32 V, -40 C)
   * - netlist
     - final gate-level Verilog, scan chains stitched
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

All views are built by the Makefile from a clean checkout. None is committed.

Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports
   * - west
     - 21
     - sample bus
   * - east
     - 15
     - output byte stream
   * - north
     - 79
     - register port, in the window x 854 to 1,194 um of the core
   * - south
     - 26
     - clocks, resets, test and scan

The LEF gives each pin's layer and position. Signals inside the block use
Metal1 to Metal5, and its grid uses Metal5 and TopMetal1. Only TopMetal2 is
free for the chip over the block.

Power
=====

The block's supply pins (VDD and VSS) are its vertical TopMetal1 straps, which
run the full height of the core. The chip's TopMetal2 straps should run east to
west across the block and cross every TopMetal1 strap, with vias at each
crossing. The block's IR analysis feeds the grid at those crossings.
A coarser TopMetal2 pitch over the block than the one assumed there raises the
block's drop, and the block must then be rechecked.

The block's limit is 2.5% of the supply on each rail, static. That is its
share of the chip's IR budget, because the chip's own drop down to the feed
points adds to it.

Clocks and timing
=================

The four clocks are asynchronous to each other and enter on the south edge.
Each has a root gate inside the block.

- ``clk_core`` has a target insertion delay of at most 2.7 ns, from its pin to
  every sink (SRAM clock pins included), for balancing with the SoC's other
  core-clock blocks. The measured value for balancing is in the run record of
  the clock tree, not in this note.
- Skew is at most 0.6 ns within each domain. The other three clocks have no
  insertion target.
- The sample interface is source synchronous. Its budget (data 4 ns min,
  30 ns max after ``clk_sample``) is taken at the block pins, so the chip must
  route ``clk_sample`` and the sample bus from the tuner with matched delays.
- The output budget is 15 ns for the outputs and 17 ns for ``out_ready`` on
  ``clk_out``. The register port budget is 10 ns for inputs and 9 ns for
  outputs on ``clk_reg``.

In functional mode ``test_mode`` and ``scan_en`` are tied to 0. In ``shift``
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
