Flywheel patch of release 1.3 on the 1.2 netlist
================================================

The flywheel of revision 1.3 (the plan, section "Revision 1.3: frame
synchronizer flywheel") is made from spare cells alone. ``eco/flywheel.eco``
lists 33 spare gates, the two spare flops of the miss count and 16 moved pins
of existing cells. ``scripts/apply_eco_netlist.py`` applies it to the routed
1.2 netlist for the equivalence checks, and the layout stage applies the same
file to the database.

This record is of the first patch. Laid out, it missed setup by 0.154 ns in
the stage's own timing, and the released patch builds the same function with
48 gates so that the late nets stay near the decision logic
(``runs/eco_flywheel.rst``). The method and the checks below are unchanged.

Patch
-----

We keep the 1.2 frame control and change what it sees. Every load of
``found`` moves to ``continued`` (``found`` or, in lock, a verified score or
fewer than two misses), and every load of ``decide`` to a decide that also
takes a found unique word away from the expected position while coasting.
The 1.2 logic then loads the descriptor, the frame count, the position and
the lock on the new conditions. New logic drives the D pins of
``frame_start``, ``frame_end`` and ``frame_abort``, gates the rotation load
with a passing score, and counts the misses. The halt term of
``frame_abort`` keeps its 1.2 gate, whose ``position[11]`` input moves to
``position[11]`` and not coasting.

The verify comparison needs no adder. A score of 48 or more, or 16 or less,
is the complement of a score from 17 to 47, and the 1.2 netlist already holds
two nets for each score whose AND is that range. Every base net that the
patch names was first proved equal to its RTL expression by a SAT check of
its cone in Yosys. That check was a working step and is not kept in the
project. The equivalence checks below stand for it.

.. list-table:: Spare cells
   :header-rows: 1

   * - Kind
     - Used
     - In four groups
   * - nand2
     - 8
     - 8
   * - nor2
     - 8
     - 8
   * - inv
     - 7
     - 8
   * - mux2
     - 4
     - 4
   * - a21oi
     - 3
     - 4
   * - o21ai
     - 3
     - 4
   * - xor2, dlygate4sd3
     - 0
     - 4 each
   * - flop
     - 2
     - 4

Four groups hold the patch, and their delay cells stay free for hold. A flop
is taken only from a group whose flop hangs on the root-gated core clock.
The netlist script took ``deinterleaver_4``, ``register_file_1``,
``front_end_14`` and ``deinterleaver_3``, ranked by distance from the centroid
of the frame synchronizer's cells. Note that the frame control sits at about
(796, 958) um in the deinterleaver region: the nearest front-end group is
345 um from it, and only ``deinterleaver_4`` (158 um) lies within the plan's
265 um. With the script's choice the new and moved nets add about 22 mm of
half-perimeter wire, and the longest spans 938 um.

Proofs
------

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - Golden
     - Candidate
     - Result
     - Wall time
   * - ``eco-equiv-netlist``
     - patched RTL, synthesized alone
     - patched 1.2 netlist
     - exit 0, equivalent
     - 42 s
   * - ``eco-equiv-synth``
     - patched RTL
     - patched RTL, synthesized alone
     - exit 0, equivalent
     - 19 s
   * - ``eco-equiv-bad``
     - patched RTL, synthesized alone
     - patch with the data inputs of ``window_closed_mux`` swapped
     - exit 1, not equivalent
     - 114 s
   * - ``eco-equiv-rtl``
     - patched RTL
     - patched 1.2 netlist
     - exit 2, no answer
     - 832 s
   * - ``eco-netlist-bad``
     - 
     - a patch with a missing net, instance, kind and pin, and one mux2 too many
     - refused, nothing written
     - 

The two passes carry the patch to the RTL. Both are one-way claims in which
registers are paired by their behaviour rather than by name, so the spare
flops stand for ``misses``, with the scan enable held low and glitches on
clocks and resets not looked for. The comparison of netlists also holds every
unknown of the golden to one value. The tool's lines for these runs are in
``tools/log_excerpts.rst``.

The direct comparison with the RTL (run on the first ordering of the lines,
the same logic on other spares) found no partner for the two spare flops among
the reference's registers and ended without an answer. A copy of its job with
the four resets named and held for 4 cycles, run by hand, was stopped after
26 minutes without an answer. The bad patch left the same two flops without a
partner and differed at 126 points, the descriptor registers first.

The wall times are the checker's own, from the runs of these targets on the
final patch at 4 threads.

Not checked
-----------

- The layout stage's own netlist. It must pass ``eco-equiv-netlist`` again
  with ``ECO_NETLIST`` at the stage's output, since it places the cells, adds
  hold delay cells and links the two flops into a scan chain.
- Scan shift through the two flops, and timing. The decision path gains four
  gate levels from ``found`` to the 1.2 logic, and the wire above.
- A simulation of the patched netlist.
