Fine-grain clock gates
======================

The statement of work asks for clock gating throughout, and the plan
had synthesis infer fine-grain gates behind each domain's root gate.
Synthesis inferred none:

::

   [SEQ-011] module wigeon_demod: 0 clock gates for 0 bits, of which 0 keep a
   multiplexer; no gate for 0 bits in small sets and 526 with a late or untimed enable

About thirty trial builds (``tools/log_excerpts.rst``) showed the cause:
synthesis gates no register whose clock passes an instantiated cell,
and every register sits behind its root gate. No setting and no
synthesis-only constraint changed the count. With the root gate reduced
to a wire it gated only 151 configuration bits.

We therefore instantiated the fine-grain gates in the RTL through the
``clock_gate`` wrapper: 21 in the demodulator and 61 in the other units,
82 in all, in front of about 4,600 of the 6,116 flops. Each register
keeps its own enable, and each gate's test enable is ``test_mode``. The
bench passed all runs with unchanged figures (decode_mbps 14.0,
decode_margin_cycles 5,724).

.. list-table::
   :header-rows: 1

   * - Figure
     - Root gates only
     - With fine-grain gates
   * - synthesized cells
     - 37,756
     - 37,790
   * - setup WNS after routing (ns)
     - +1.756
     - +1.598
   * - hold WNS after routing (ns)
     - +0.061
     - +0.075
   * - core insertion, max (ns)
     - 1.633
     - 1.829
   * - core skew (ns)
     - 0.422
     - 0.521
   * - output skew (ns)
     - 0.342
     - 0.381
   * - utilization after routing
     - 56.19%
     - 56.65%

The extra level of gating adds about 0.2 ns of core insertion and 0.1 ns
of core skew. The skew is still set by the SRAM clock pins, which arrive
first (output buffer port A at 1.308 ns), against the latest flop at
1.829 ns (``u_clock.core_enable``, on the twin gate). It stays inside
the 0.6 ns limit with 79 ps to spare. On this layout the sign-off groups
design, bench, size, structure, crossings, equivalence and gate-level
simulation passed; the whole run is recorded separately.
