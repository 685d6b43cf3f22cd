Hand-off views of release 1.5
=============================

Release 1.5 changes the landscape layout (the corrections of
``corrections_1_5.rst``), so it is a new all-layer base, and adds the
portrait derivative. ``make views`` wrote the views of each outline from its
final database, one Liberty view a session of its own corner, and the checks
below read them.

Landscape against releases 1.2 and 1.4
--------------------------------------

``make views-lef-pins`` found the 143 pins of the LEF and its outline equal to
the release 1.2 abstract that the chip holds, with 109 pins carrying other
antenna figures. ``make views-lib-compare`` set each Liberty view against the
release 1.4 view of its corner (``tests/cases/views_1_4``) at every pin, arc
and table point. Every pin and arc pairs up (0 misses), and about 30,000
values differ at each corner, all listed in
``build/views/reports/liberty_1_4.txt``. The largest of each kind at the slow
corner:

::

   slow: largest clock-to-output difference +0.48496 at scan_out[2] clk_core rising_edge early cell_rise [input_net_transition=2.5031 total_output_net_capacitance=0.108]: reference 4.50926, view 4.99422 (interpolated)
   slow: largest setup difference +0.39218 at reg_wdata[31] clk_reg setup_rising fall_constraint [...]: reference -0.45873, view -0.06655 (interpolated)
   slow: largest hold difference -0.34725 at reg_wdata[31] clk_reg hold_rising fall_constraint [...]: reference 0.83404, view 0.48679 (interpolated)
   slow: largest clock tree difference +0.33126 at clk_core - min_clock_tree_path cell_rise [input_net_transition=2.5031]: reference 1.94227, view 2.27353 (interpolated)
   slow: largest capacitance difference -0.15020 at pin scan_en capacitance: reference 0.15600, view 0.00580
   slow: largest period difference +0.11722 at clk_reg clk_reg minimum_period fall_constraint [scalar]: reference 6.63574, view 6.75296
   slow: largest pulse width difference -0.07103 at clk_out clk_out min_pulse_width fall_constraint [...]: reference 0.38155, view 0.31052 (interpolated)
   slow: largest area difference -29.18100 at cell wigeon_demod area: reference 2113047.67900, view 2113018.49800

.. list-table:: Largest differences from the 1.4 views by corner
   :header-rows: 1

   * - Kind
     - Slow
     - Typical
     - Fast
   * - clock-to-output (``scan_out[2]``)
     - +0.485 ns
     - +0.296 ns
     - +0.188 ns
   * - setup at ``reg_wdata[31]``
     - +0.392 ns
     - +0.286 ns
     - +0.215 ns
   * - hold at ``reg_wdata[31]``
     - -0.347 ns
     - -0.255 ns
     - -0.193 ns
   * - ``clk_core`` insertion (clock tree arc)
     - +0.331 ns
     - +0.202 ns
     - +0.127 ns
   * - ``scan_en`` capacitance
     - 0.1560 to 0.0058 pF
     - 0.1430 to 0.0056 pF
     - 0.1301 to 0.0054 pF

The clock-to-output and clock tree arcs grow with the core tree, whose
insertion rose from 2.155 to 2.306 ns at the slow corner with the reset
trees of ``buf_8`` beside it. The register port's setup and hold move the
other way because its capture clock now arrives earlier. A chip that carried
release 1.4 must time the new views again, and the register port gains hold
margin at the chip.

``scan_en`` now loads one ``buf_2`` at the pin, 0.0058 pF at the slow corner,
against 0.156 pF in release 1.4 and 0.028 pF in release 1.2.

Portrait
--------

The portrait outline is new, so its views have no earlier release to match.
In the clean-checkout run of 5495dc5, ``make views-compare OUTLINE=portrait``
found every Liberty view within 6.0 ps of the flat netlist at all three
corners, and ``make views-read OUTLINE=portrait`` read its LEF alone over the
technology LEF, with every pin on its planned edge and window, and every
slack of both modes within 1.1 ps of sign-off's slack check. The portrait's
pin table, read from its LEF, is in the integration notes. Its ``scan_en``
loads the same port buffer as the landscape block's.
