Hand-off views of the 1.4 base against sign-off and release 1.2
===============================================================

We built the layout of commit e235541 (``make final``, then ``make views``)
and ran sign-off's slack check on it alone (``signoff run
signoff/wigeon_demod.toml --only slack``). Its figures were setup +0.425 ns
and hold +0.055 ns in ``func``. ``make views-read`` was then run against that
report, and the LEF and Liberty views were compared with those of release 1.2.

Port slack of the views against sign-off
----------------------------------------

The first reading failed on the output timing in ``shift``:

::

   shift  slow  setup    26.7250   26.7380   -0.0130  output_setup/shift/slow_1p08V_125C
   MISS: shift slow setup slack 26.7250 ns differs from sign-off's 26.7380 ns by more than 0.010 ns

Driving cells, loads, derates, clock propagation and the parasitics were the
same on both sides, and ``func`` agreed within 0.1 ps at every corner. The
difference lay in the register that each port delay counts from. The source
constraints name it when they are read, as the register nearest the mean
clock arrival of the port's domain. Sign-off reads them at each corner after
the corner's parasitics, and chose for ``clk_reg`` the register
``u_regs.decode_cycles_reg[24]`` at the slow corner,
``u_regs.config_transfer[79]`` at the typical and ``u_regs.rdata_reg[9]`` at
the fast one. The hand-off SDC was written in a session of the typical corner
alone and before any parasitics, and named ``u_regs.channel_cfg1_reg[0]``,
whose clock arrives 7.2 ps before the mean at the slow corner. The same held
for ``clk_out``, where the chosen register lay 12.7 ps early at the slow
corner.

The SDC of each mode is now written with the three corners and their hand-off
parasitics loaded before the constraints are read, so that the chosen register
lies near the mean at every corner. With several corners loaded the SDC
writer names the first corner's library on each driving cell, which a session
of another corner lacks, so the library is taken out of those lines. The
timing models are still written one corner a session.

.. list-table:: Port slack of the views less sign-off's (ps), at the slow / typical / fast corner
   :header-rows: 1

   * - Port, check, mode
     - Before
     - After
   * - ``scan_out[7]``, setup, ``shift``
     - -7.6 / -5.7 / -3.5
     - +0.7 / -0.9 / -0.5
   * - ``scan_out[6]``, setup, ``shift``
     - -13.3 / -9.0 / -5.9
     - -6.7 / -2.4 / 0.0
   * - ``scan_out[0]`` to ``[4]``, setup, ``shift``
     - +3.3 / +5.6 / +4.6
     - +0.9 / -0.9 / 0.0
   * - worst setup, ``shift`` (views-read)
     - -13.0 / -9.5 / -5.6
     - -6.4 / -2.9 / +0.3
   * - worst setup and hold, ``func`` (views-read)
     - 0.0
     - 0.0

Hold differs by the same amounts with the sign turned. The register that the
views name for ``clk_reg`` is now ``u_regs.channel_cfg0_reg[3]``, within 0.8 ps
of the mean at every corner. The output clock reaches few registers near its
mean, and no register lies within 6 ps of it at all three corners, so
``scan_out[6]`` keeps 6.7 ps at the slow corner. That is the least that one
SDC for all corners allows. The worst port in ``shift`` is ``scan_out[6]`` on
this layout, whereas release 1.3 had ``scan_out[7]``. After the change
``make views-read`` passed:

::

   shift  slow  setup    26.7316   26.7380   -0.0064  output_setup/shift/slow_1p08V_125C
   shift  typ   setup    27.5891   27.5920   -0.0029  output_setup/shift/typ_1p20V_25C
   shift  fast  setup    28.0723   28.0720   +0.0003  output_setup/shift/fast_1p32V_m40C
   timing views check: PASS

``make views-compare`` on the same views passed with the worst difference
3.0 ps (slow), 2.1 ps (typical) and 1.9 ps (fast). ``views-read`` now runs a
slack check of its own on the layout when no report is named, and is among
the own checks of ``make signoff``.

Views against release 1.2
-------------------------

The 1.2 views in ``tests/cases/views_1_2`` were checked first. The GDS
beside them has the digest of the 1.2 base record, and the comparison of
``make views-compare`` on the 1.2 views, netlist and parasitics gave the
figures of release 1.2 again (worst 3.2, 1.5 and 1.1 ps).

``make views-lef-pins`` passed: 143 of 143 pins equal in outline, direction,
use and shapes, and 100 pins with other antenna figures.

``make views-lib-compare`` passed with no miss. At each corner it paired 141
pins and 258 arcs (4 clock tree arcs of each kind, 4 pulse width, 4 period, 66
setup, 66 hold and 110 clock-to-output, early and late) and compared about
29,200 table points. About 30,100 values a corner differ, and every one is
listed in ``build/views/reports/liberty_1_2.txt``. The largest differences at
points that both views hold:

.. list-table:: Largest change from 1.2 (ns or pF), view less 1.2
   :header-rows: 1

   * - Kind
     - Slow
     - Typical
     - Fast
     - Where
   * - clock-to-output
     - -0.580
     - -0.334
     - -0.194
     - ``scan_out[1]``, 1.263 ns clock slew
   * - setup
     - +0.353
     - +0.203
     - +0.156
     - ``reg_wdata[15]`` (``[4]`` at fast)
   * - hold
     - -0.337
     - -0.193
     - -0.144
     - ``reg_wdata[15]`` (``[4]`` at fast)
   * - clock tree path of ``clk_core``
     - -0.296
     - -0.181
     - -0.122
     - 1.263 ns clock slew
   * - minimum period
     - +0.284 (``clk_out``)
     - +0.163 (``clk_out``)
     - -0.102 (``clk_reg``)
     -
   * - pin capacitance
     - +0.112
     - +0.101
     - +0.090
     - ``scan_en``, 0.028 pF in 1.2

The clock trees are shorter, so the clock-to-output and clock tree arcs fall
and the register port's setup rises where its hold falls. The capacitance of
``scan_en`` grew fivefold, to 0.140 pF at the slow corner, which the chip's
scan enable driver must be told. The area grew by 8.2 um2.

Bad inputs
----------

``make views-lef-pins-bad`` failed as it should on a copy of the 1.2 LEF
without ``out_valid`` (``MISS: pin out_valid of the reference is missing``).
``make views-lib-compare-bad`` failed with its four misses: ``out_valid``
missing from a copy of the slow view, the hold arc of ``out_ready`` missing
and a falling-edge hold arc added in the typical view, and a line of no
Liberty form in the fast view.

Not checked
-----------

The layout is that of e235541, before the power changes of 1.4, so the figures
of the comparison with 1.2 will move again with those. The GDS, SPEF and
netlist views were not compared with release 1.2. The whole sign-off and
``make signoff`` were not run.

On the release layout
---------------------

``make signoff`` on a clean checkout of 871fbcd, the release layout with the
power changes, ran every view check again among its own checks, and all
passed. ``make views-compare`` gave 3.4, 3.1 and 1.8 ps at the slow, typical
and fast corners, ``make views-read`` read every slack within 1.8 ps of the
slack check, and ``make views-lef-pins`` found 143 of 143 pins equal to 1.2's.
``make views-lib-compare`` paired 141 pins and 258 arcs at each corner with no
miss, and listed about 30,200 values that differ from 1.2 at the slow corner.
The largest at the slow corner:

::

   slow: largest clock-to-output difference -0.98673 at scan_out[7] clk_reg rising_edge cell_fall [input_net_transition=0.3294 total_output_net_capacitance=0.0036163]: reference 3.59197, view 2.60524 (interpolated)
   slow: largest setup difference -0.91420 at out_ready clk_out setup_rising fall_constraint [related_pin_transition=1.263 constrained_pin_transition=2.50711]: reference 2.10902, view 1.19482 (interpolated)
   slow: largest period difference +0.76582 at clk_sample clk_sample minimum_period fall_constraint [scalar]: reference 6.75127, view 7.51709
   slow: largest capacitance difference +0.12820 at pin scan_en capacitance: reference 0.02780, view 0.15600

The scan enable pin now loads 0.156 pF at the slow corner against 0.028 pF in
release 1.2, since the port drives the first inverter of its own tree. The
chip's scan enable driver must be sized for it. The sample clock's minimum
period grew to 7.52 ns, far inside its 69.4 ns.

