Base record for metal-only changes
==================================

Release 1.5 is the base of later metal-only ECOs on the landscape block, as
release 1.4 was until the hand-off corrections changed its layout, and the
portrait derivative has a base of its own. An ECO must start from the layout
that is on the wafers: on a chip that carries release 1.4 it starts from the
1.4 release commit 5c6bc32, whose ``make`` rebuilds that base. At release we record digests of the final
DEF, the GDS and every instance in ``runs/``, and an ECO first rebuilds the
base from its commit and stops on any difference from the record or from the
tool versions in the tool notes (``tools/README.rst``).

Two things make a rebuild repeat exactly:

- Every layout stage runs at ``LAYOUT_THREADS`` (4, in the ``Makefile``),
  whatever ``THREADS`` is on the make line. ``THREADS`` still sets synthesis,
  simulation and the checks. The thread count is part of each stage's
  ``.sum`` record, so before this a ``make signoff THREADS=8`` after a plain
  ``make`` laid the whole block out again.
- The GDS is written with its library and structure dates at zero
  (``flow/gds.py``), so one DEF always gives the same bytes.

Record
------

``make base-record`` writes two generated files from
``build/flow/6_final.def`` and ``build/flow/6_final.gds``, and each says so
in its first line. ``make base-record OUTLINE=portrait`` writes
``runs/portrait_base_digests.txt`` and ``runs/portrait_base_instances.txt``
from the portrait layout in ``build/portrait/flow``, and ``make base-check
OUTLINE=portrait`` compares against them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``runs/base_digests.txt``
     - the layout thread count; the SHA-256 of the DEF, and of each DEF section
       with its declared count; the SHA-256 and size of the GDS; the SHA-256 of
       the instance table; the instance count by placement status and by
       master; the SHA-256 of the instance list below
   * - ``runs/base_instances.txt``
     - the first 8 hex digits of the SHA-256 of each instance line, sorted

An instance line holds the name, master, placement status, place and
orientation, with fill, decap, tie and antenna cells included. The
instance table is these lines sorted by name. The DEF digest leaves out comment lines
(first character other than a blank is ``#``), where DEF writers put dates
and their own versions, and the record counts them. The 1.1 DEF holds none,
and its ``VERSION 5.8`` line is the DEF syntax and stays in.

The instance list takes about 1.1 MB for the 121,938 instances of the 1.4
layout. It carries no names, so that it stays that small, and the check
names the instances of the rebuilt base instead.

The committed record was written from the routed layout of commit 871fbcd,
whose layout inputs release 1.4 keeps:

::

   layout_threads = 4
   def_sha256 = 62734cc913391a2d94d31e2aa63271f0a7768cd0283c39eacb11befd80f1e519
   def_section COMPONENTS = 48d6146bcfea... 121938
   def_section NETS = 4a81554c711d... 41718
   gds_sha256 = a94a84203d6a688f0faa4204cd892eea3c2a6d9e76e9aba63b208eade1912a4f
   gds_bytes = 52684862
   instances_sha256 = 23167f4ada01e5e5d4637c80499f6e287aad39cce313b4ea45c2ea846d298425
   instances = 121938

The record of release 1.2 (a32fcf8, 124,097 instances, DEF
``678e2e1d6af4...``) stays in the history of these files at 392268b.

Comparison
----------

``make base-check`` rebuilds synthesis and the layout through the GDS where
their inputs changed, lists the installed tool versions
(``make tool-versions``), and compares both with the record and the tool
notes. Every difference prints a ``MISS:`` line and the check ends with
``base check: PASS`` or ``base check: FAIL``, and exits non-zero on a fail.
A missing file, an unreadable record line or a tool notes file without its
Versions table also fails. A rebuilt instance that matches no recorded instance is named with its
master and place, the first ten in name order. Recorded instances that are
missing from the rebuild are counted.

``make base-check-bad`` records the current build in ``build/base/bad``,
moves the clock gate ``u_viterbi.u_traceback.u_gate_capture1.u_cell`` one
site (0.48 um) in a copy of the DEF, and adds a word to the first tool
version. It passes only when the check fails on that version and on that
gate. Its lines other than the version were:

::

   MISS: def_sha256 = 945add49f169..., the record gives a621c1f87845...
   MISS: def_section COMPONENTS = f65cb36ef0ca... 124693, the record gives cdde5c7c2893... 124693
   MISS: instances_sha256 = 0f746b95ef93..., the record gives c0ae0357a937...
   MISS: instance u_viterbi.u_traceback.u_gate_capture1.u_cell sg13g2_slgcp_1 PLACED 1520640 192780 FS is not in the record
   MISS: 1 recorded instances are not in the rebuilt base
   base check: FAIL (6 differences; 1 instances differ)

The sixth difference is the version line. These lines are from the 1.1
layout, on which the check was written.

Repeatability
-------------

We first measured on the 1.1 layout, before the spare cells, from the synthesis
netlist (SHA-256 ``dbe0f813...``) to the GDS. Each run had a build folder of
its own, and the first two ran at the same time. Every stage database and
DEF from ``1_floorplan`` to ``6_final`` was byte-identical across all runs
and with the earlier 1.1 build at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout threads
     - Final DEF
     - GDS
     - Wall time
   * - earlier 1.1 build
     - 4
     - ``a621c1f87845...``
     - not comparable, written with dates
     - n/a
   * - 1
     - 4
     - ``a621c1f87845...``
     - ``b9346d59fde4...``
     - 1 min 51 s
   * - 2
     - 4
     - ``a621c1f87845...``
     - ``b9346d59fde4...``
     - 1 min 50 s
   * - 3
     - 8
     - ``a621c1f87845...``
     - ``b9346d59fde4...``
     - 1 min 33 s
   * - 4
     - 1
     - ``a621c1f87845...``
     - ``b9346d59fde4...``
     - 3 min 51 s

The wall time includes the GDS merge, about 14 s. A ``make base-check``
in the folder of run 4 then laid the block out again at four threads and
passed against a record written from run 1. Synthesis at 4 and at 8
threads wrote the same netlist as the earlier build. The thread count has
not changed the layout with the tool versions of the tool notes, and it is
pinned all the same, because nothing promises that for another version.

The GDS merge was run twice on the same DEF before and after the change. The
two old files differed in 1,620 bytes, the dates of the library and of its
404 structures. The two new files are byte-identical, and record by record
they differ from an old one only in those dates.

Release 1.2 from clean checkouts
--------------------------------

The committed record is of the working tree's layout. ``make signoff`` and
then ``make base-check`` on two clean clones, of b75e26d and of 0621de0
(the same layout inputs), each with an empty home folder, rebuilt synthesis
and the layout, and both passed:

::

   base check: PASS (124097 instances, DEF, GDS and tool versions as recorded)

Release 1.4 from a clean checkout
---------------------------------

The 1.4 record was written from the working tree's layout at 871fbcd. The
clean clone of 871fbcd in which ``make signoff`` ran for the release rebuilt
synthesis and the layout, and its final DEF and GDS are byte-identical to the
working tree's (``cmp``), so they give the recorded digests. ``make
base-check`` in the working tree passed against the record:

::

   base check: PASS (121938 instances, DEF, GDS and tool versions as recorded)

Release 1.5
-----------

The landscape record was written again from the layout of the corrections
(final DEF ``d55ff5f8``, 121,540 instances), and the portrait record from the
portrait layout (119,247 instances), both in the working tree at 7301453.
``make base-check`` of each outline runs among the own checks of ``make
signoff`` (``release.rst``).

The 1.4 base stays reproducible from its release commit. On a clean checkout
of 5c6bc32 with an empty home folder, ``make base-check`` rebuilt synthesis
and the layout and passed against the 1.4 record:

::

   base check: PASS (121938 instances, DEF, GDS and tool versions as recorded)

Not checked
-----------

- Only one machine was used.
- The sign-off DRC and LVS were not run on a GDS with zero dates.
- The versions of KLayout and the PDK are not compared. A change that
  alters the layout shows in the DEF or GDS digest.
- A difference in the routing alone is reported by DEF section (``NETS``,
  ``SPECIALNETS``), without the net's name.
- The short digests can let a changed instance match another recorded one
  (about one chance in 34,000 for each changed instance at this size), so
  that it goes unnamed. The instance table's own digest still fails.
- The hand-off views (LEF, Liberty, SPEF) are not part of the record.
