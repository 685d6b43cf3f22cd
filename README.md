# Wigeon-DEMOD

Wigeon-DEMOD is the QPSK demodulator and punctured Viterbi decoder of a
satellite radio receiver, built as one flat block (`wigeon_demod`) in IHP
SG13G2 at 117.76 MHz. It takes 10-bit I and Q samples at two per symbol
(7.2 Msym/s), recovers carrier, symbol timing and the TDM frame, deinterleaves
16 channels through four 256x32 SRAM banks, decodes each channel's block with
a K=7 Viterbi decoder (rates 1/2 to 7/8, survivors in two 256x64 SRAMs) and
hands the decoded bytes to the transport decoder through a two-port 512x32
buffer. It runs in four asynchronous clock domains (core, sample, output and
register), each with its own root clock gate and reset synchronizer, has
full scan in eight chains, and tests its seven SRAMs with a March C-
self-test started over the register port. From release 1.2 it carries 33
groups of spare cells for metal-only changes, each with a scan flop on its
domain's clock tree, so that a fix after the base layers are frozen needs
new metal masks only (`doc/integration.rst`, "Spare cells"). Release 1.3 is
the first such fix: a two-frame flywheel in the frame synchronizer, made by
metal and via layers alone on the rebuilt 1.2 database from 48 spare gates and
2 spare flops (`runs/eco_flywheel.rst`).

![Layout of wigeon_demod](doc/layout.png)

The picture is rendered from the ECO layout of release 1.3 by `make
eco-readme-image`, with the spare groups highlighted and the spare cells and
new nets of the flywheel in a second colour.

## Targets and results

Figures come from the whole sign-off run of the ECO configuration of release
1.3, in `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 181e99b
(`runs/release.rst`), unless the row names another run. The base's run in the
same checkout gave the figures of release 1.2.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 117.76 MHz (8.4918 ns) | met | sign-off |
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | slack >= 0 | +0.300 ns (func, the port-B read under memory test), +26.597 ns (shift) | sign-off |
| Hold, slow and fast corners, 50 ps | slack >= 0 | +0.062 ns (fast), +0.202 ns (slow) | sign-off |
| Recovery and removal on every asynchronous reset pin | slack >= 0, no exception on release | +1.881 ns (recovery, slow), +0.273 ns (removal, fast) | sign-off slack check |
| Skew within each domain, SRAM clock pins and spare flops included | 0.6 ns | 0.485 (core), 0.061 (sample), 0.345 (out), 0.115 (reg) ns at the slow corner | `make eco-clock-report` on the same layout |
| Core insertion delay | 2.7 ns | 2.291 ns (slow), 0.925 ns (fast) | `make eco-clock-report` |
| Sample, output and register port budgets | as specified | met (sdc, clocks, slack checks); port skew at most 0.053 ns | sign-off |
| Utilization (cells and macros over the core) | 56% | 55.99%, with 33 spare groups, 7 of them partly taken by the flywheel | `make eco-utilization`, sign-off placement check |
| Outline near 1.5:1, die at most 2,448,600 um2 | | core 1,841.76 x 1,228.50 um (1.50), die 1,901.68 x 1,287.56 um (2,448,527 um2), pins and SRAM places as in release 1.0 | sign-off goals check, `make check-floorplan` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing on TopMetal2 | met | sign-off routing check |
| Static IR drop per rail | 2.5% | at most 0.060% at 26.3 mW on the workload; at most 0.125% at 42.2 mW while six memories run the memory test; fed at assumed TopMetal2 crossings | sign-off, `make eco-memtest-ir` |
| DRC and LVS | clean | 0 violations; LVS clean | sign-off |
| Decoded throughput, worst frame | 12.6 Mbit/s | 14.0 Mbit/s | bench run `workload` |
| Decode margin before the next frame needs its pair | >= 0 | 5,724 core cycles | bench run `workload` |
| Stop-restart run | 20 stops per clock, nothing lost outside a gap | 22 stops per clock, 16 to 32 packets checked across each clock's stops | bench run `stop_restart` |
| Sample clock loss declared | within 64 core cycles | declared after 40 cycles, held to 64 by an RTL assertion; seen over the register port 62.1 cycles after the last edge | bench run `sample_loss` |
| Memory test | all seven SRAMs, port B included | all pass; done 23,590 core cycles after the `START` write (bound 24,000 from its copy); three planted faults each named alone | bench run `registers`, sign-off faults check |
| Size | about 32,000 cells (estimate), ceiling 64,000 | 37,504 cells in the patched RTL's own synthesis (37,390 in 1.2's), 6,298 registers and 2 taken spare flops, ACS_UNITS = 8 | sign-off size check, `runs/size.rst` |
| Coverage | 90% lines and branches | 99.32% and 99.69% on the patched RTL | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 on the patched RTL | sign-off |
| Spare cells for metal-only changes | groups near a 200 um grid, every logic region and channel, two flops on each non-core clock | 33 groups on a 230 um grid, 2 to 15 a region or channel, 2 on each non-core clock, every logic cell within 265 um of a group | `make spare-report`, `make check-floorplan` |
| Metal-only change (release 1.3) | no cell added, removed, moved or resized; base layers, fill, pins and outline kept | 0 cells added, removed, moved or resized; 101 nets rerouted; Metal1 to Metal5 and Via1 to Via4 changed | sign-off frozen check, `runs/eco_flywheel.rst` |
| Flywheel goals (release 1.3), from the first lock of each bench run | no frame lost to a missed unique word, no packet from an unconfirmed frame, the flywheel runs passing | 0 frames, 0 packets, 38 flywheel checks passed | sign-off goals and bench checks |
| Timing views against the netlist | agree at every port | within 3.2 ps at all three corners; no clocked arc on the reset pins; the LEF's pins equal to 1.2's | `make eco-views-compare` |

## Releases

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0 | 2e19aa7 | SIGNOFF PASS: release run 30 passed; `make signoff` on a clean checkout 29 passed | first release |
| 1.1 | b3948ff | SIGNOFF PASS: `make signoff` on a clean checkout of defd9e8 29 passed; release run in the working tree at b3948ff 31 passed, lock and record among them. Not repeatable: a whole run on another clean checkout failed `rtl` (`runs/release.rst`) | memory self-test of the seven SRAMs over the register port, in the 1.0 outline and pin plan |
| 1.3 | 9a5f968 | SIGNOFF PASS: `make signoff` on a clean checkout of 181e99b, base 29 and ECO 30 passed; release runs in the working tree at 19820b2, base 31 and ECO 32 passed, lock and record among them | the frame synchronizer's flywheel as a metal-only change on the 1.2 database: 48 spare gates and 2 spare flops, Metal1 to Metal5 and Via1 to Via4 |
| 1.2 | 392268b | SIGNOFF PASS: `make signoff` on a clean checkout of b75e26d 29 passed, and on a second clean checkout (0621de0) 30 passed with the same figures; release run in the working tree at 392268b 31 passed, lock and record among them | 33 spare-cell groups for metal-only changes, the RTL without equal or constant registers, the recorded base, timing views compared with the netlist, the 31-tap filter in the specification and the model |

Releases 1.0 and 1.1 stay buildable from their commits: `git checkout
2e19aa7` (or b3948ff) and `make signoff` in a clean checkout rebuild the GDS
and run the sign-off of that release. From release 1.3, `make signoff`
rebuilds the 1.2 base and the 1.3 change together.

## Release 1.3

Release 1.3 gives the frame synchronizer a two-frame flywheel (the
specification, "Frame format"), as a metal-only change on release 1.2. In
lock, a unique word is also accepted at a score of 48, up to two missed unique
words in a row are coasted at the kept rotation, a coasted frame is decoded
only once the unique word after it is accepted, and `UW_LOST` comes at the
third miss. No port, register or field changes, but `FRAME_COUNT`, `SEQ`,
`UW_LOST` and `FRAME_LOCK` count and report coasted frames as the interface
document says.

`rtl/`, `tb/` and `model/` stay at release 1.2. The RTL, bench and model
changes are patches in `eco/` that `make eco-sources` applies to a copy in
`build/eco/src`. `make eco` rebuilds the 1.2 base, runs `make base-check`
against the recorded digests and tool versions, and then runs the ECO stage
(`flow/eco.tcl`) on a copy of the base database, with the patch of spare cells
`eco/flywheel.eco`. The change takes 48 gates and 2 flops of 7 spare groups and
moves 16 pins of base cells. It adds, removes, moves and resizes no cell and
changes no fill. The masks of Metal1 to Metal5 and Via1 to Via4 change
(`runs/eco_flywheel.rst`). The ECO has its own sign-off configuration,
`signoff/wigeon_demod_eco.toml`, with the same locked limits, the patched RTL
and bench, a frozen table that starts from the rebuilt 1.2 DEF, and goals of
its own.

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 181e99b rebuilt
the base and the ECO. The base's configuration gave **SIGNOFF PASS** with 29
checks passed and figures equal to release 1.2's, and the ECO's gave
**SIGNOFF PASS** with 30 passed, lock and record not applicable in a clone.
The run was stopped once during the base's sign-off command, to start the
ECO's part sooner, and the remaining sign-off commands were run by hand in the
same clone (`runs/release.rst`). Every own check of both passed, among them the scan shift with the two taken
flops in chain 4 (1,048 flops), the spare report and floorplan check reading
the list of taken spares, the clock report, utilization (55.99%, equal to the
base), the timing views against the netlist (worst 3.2 ps) with the LEF's pins
equal to 1.2's, and power and IR under the memory test (42.2 mW, 0.125%). The
ECO's DEF and GDS from the clone are byte-identical to the working tree's. The
release runs (`signoff run ... --release`) in the working tree at 19820b2,
beside the locked limits, gave **SIGNOFF PASS** for the base with 31 checks
passed and for the ECO with 32 passed, lock and record among them, and frozen
for the ECO (`runs/release.rst`). The block is signed off at its targets in
release 1.3.

The weak signal before and after the change, on the same model seeds and RTL
draws (`runs/weak_signal.rst`, `make weak-model`, `make weak-draws`), counted
from the first lock of each run:

| Figure | 1.2 | 1.3 |
|---|---|---|
| Frames lost after the first lock, model, 4.5 / 4.1 dB | 51 of 1,328 / 95 of 1,290 | 0 / 0 |
| Frames lost after the first lock, RTL, 4.5 / 4.1 dB | 10 of 64 / 4 of 32 | 0 / 0 |
| Packets from a frame whose next unique word was not accepted | n/a | 0 |
| Bit errors in delivered frames, RTL at 4.5 dB | 16 in 151,680 | 16 in 170,880 (9.4e-5) |
| Bit errors in delivered frames, model at 4.5 / 4.1 dB | 210 / 427 | 210 / 434 (6.0e-5 / 1.3e-4) |

The decoder's bit error ratio stays below the reference's quasi-error-free
figure (about 2e-4 after the Viterbi decoder) at both levels in the model.
The losses that the flywheel does not remove stay: frames before the first
lock, decoder error events, and two carrier slips at 4.1 dB.

Closed in this release:

- The flywheel, with findings R21 to R25 each covered by the run named in
  `doc/design_review.rst`.
- The weak-case draws that lost a frame or a byte in 1.2 were sorted by
  cause. Of 25 RTL draws at 4.5 dB, 14 had a loss, and 3 of them from missed
  unique words alone. In 1.3 no frame is lost after the first lock.
- The scan shift run, the spare report and the floorplan check read the ECO's
  chain list and list of taken spares, and fail on a taken spare left off
  the list.
- The recovery slack fell from +4.586 to +1.882 ns between 1.1 and 1.2
  because the timing repair after the clock tree rebuilt the core reset tree
  to 21 levels in 1.2 and undid the same step in 1.1
  (`runs/eco_flywheel.rst`, "Recovery on the core reset tree").

## Release 1.2

Release 1.2 adds 33 groups of spare cells in the die, pins and SRAM places
of release 1.1, with the function unchanged, and is the base of later
metal-only changes. Release 1.2 is commit 392268b, and its layout inputs are
those of commit a32fcf8. `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of b75e26d gave **SIGNOFF PASS** with 29 checks passed, lock and
record not applicable in a clone, and its own checks passed (scan shift with
the spare flops counted, X after reset, clock report, spare report,
utilization, timing views against the netlist, power and IR at the memory
test's activity). A second whole run on another clean checkout (0621de0, the
same layout inputs) gave **SIGNOFF PASS** with 30 passed and the same figures,
and `make base-check` in each clone rebuilt the base equal to the recorded
digests. The release run (`signoff run signoff/wigeon_demod.toml --release`
in the working tree at 392268b, beside the locked limits) gave **SIGNOFF
PASS** with 31 checks passed, lock and record among them. The block is signed
off at its targets. The runs are recorded in `runs/release.rst`.

Closed in this release:

- The `rtl` check's verdict now repeats. In release 1.1 it depended on how
  the check paired registers that synthesis had joined, and a whole run on a
  clean checkout failed where the check alone passed. The RTL now holds no
  equal or constant register, synthesis fails if it joins or drops a register
  that has a reader, and the two whole runs of 1.2 passed `rtl`
  (`runs/release.rst`).
- Spare cells: 33 groups of 16 cells on a 230 um grid, with the
  deinterleaver channel met by the grid, each flop on its domain's
  root-gated clock, two tie cells of each level a group, and findings R16 to
  R20 each covered by the run named in `doc/design_review.rst`. Every logic
  cell lies within 265 um of a group (`make spare-report`).
- Area: the RTL without equal or constant registers took the routed layout
  from 55.95% to 55.60%, and the spares to 55.99% (`runs/spares.rst`).
- The base record: the layout runs at a fixed thread count, the GDS is written
  without time stamps, and `make base-check` rebuilds the layout and compares
  it with the digests in `runs/` (`runs/base_record.rst`).
- The timing views: each Liberty view agrees with the flat netlist's timing
  at every port within 3.2 ps (`make views-compare`), and the reset pins carry
  no clocked arc, with the chip's timing of them in `doc/integration.rst`.
- The matched filter: the specification and the model now describe the
  31-tap filter of the RTL, and `make filter-check` compares them bit for bit.

## Release 1.1

Release 1.1 adds the memory self-test (`u_memtest`, `doc/interface.rst`
under "Memory test") in the die, pins and SRAM places of release 1.0, since
the chip holds the 1.0 abstract: every signal pin is held at its 1.0 place.
Release 1.1 is commit b3948ff. `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of defd9e8, whose layout b3948ff keeps, gave **SIGNOFF PASS**
with 29 checks passed, lock and record not applicable in a clone, and its own
checks passed (scan shift, X after reset, clock report, utilization, power and
IR at the memory test's activity). The release run (`signoff run
signoff/wigeon_demod.toml --release` in the working tree at b3948ff, beside
the locked limits) gave **SIGNOFF PASS** with 31 checks passed, lock and
record among them. Both runs are recorded in `runs/release.rst`. The
verdict did not repeat: a whole run on a second clean checkout of the 1.1
layout failed `rtl`, for the cause that release 1.2 removes
(`runs/release.rst`, "Release 1.1 on a second clean checkout").

Closed in this release:

- The memory test of all seven SRAMs, with findings R12 to R15 of the
  design review, each covered by the run named in `doc/design_review.rst`.
- Its area within 56%: the flow's clock trees, tie nets and sizing, and
  synthesis that drops constant and joins equal registers, took the routed
  utilization from 57.48% to 55.78%, and 55.95% with the pins at their 1.0
  places (`runs/memory_test.rst`).
- The five control mutants of 1.0 that had not been analysed: three now fail
  the bench, one changes only timing within the interface's bounds and one
  changes no output (`runs/memory_test.rst`).

RTL freeze was declared at commit 1340e93. The RTL changes of release 1.1
name the memory test as their reason in their commits.

## Known limits

What was not checked, or was found weak, in release 1.3:

- The flywheel took 50 cells of 7 spare groups. Both groups within 250 um
  of the frame synchronizer's control logic (`spare_deinterleaver_3` and
  `_4`) are used up but for their delay cells, so a later change there will
  reach groups 230 to 450 um away. The 33 groups are fewer than the 39 that a
  200 um pitch gives (`runs/spares.rst`).
- The project's own equivalence check of the netlist that the ECO stage
  writes (`make eco-equiv-layout`) ended without an answer on an earlier
  layout of the change and was not run on the released one. The patch on the
  routed 1.2 netlist is proved against the patched RTL's synthesis, and
  sign-off's equiv and rtl checks pass on the ECO layout.
- The weak-signal losses that the flywheel does not remove stay: search
  before the first lock (frame 0 in 10 of 25 RTL draws at 4.5 dB), decoder
  error events (16 bits in 170,880 at 4.5 dB) and carrier slips at 4.1 dB
  (2 of 13 draws). No unique word after the first lock scored below 48 in
  any draw, so the draws exercise coasting only in the tail, and the bench's
  flywheel run covers the rest.
- The clear of the miss count by a halt cannot be seen at the ports, because
  every halt ends in a search. Only the model's rule check covers it.
- A `UW_THRESHOLD` below about 50 lets the search and the relock check lock
  on random data; the specification says so.
- The core skew is 0.485 ns at the slow corner, against 0.6 ns allowed.
- `make views-read` reads the shift-mode output timing of `scan_out[7]`
  13 to 19 ps away from the sign-off report, over its 10 ps tolerance, on
  the 1.2 base and on the ECO layout alike. It is not among the own checks of
  `make signoff`.
- The memory test covers the arrays and the BIST side of each macro. The
  macros' functional inputs and port B's `B_CLK` path are exercised only by
  traffic, and the macros stay outside scan (`doc/integration.rst`).
- The port-B pass cannot be located from the ports within its 512 cycles,
  so the bench places its output-stop clear and output reset where both
  "before the pass" and "in the pass" give `PORT_B_SKIPPED`.
- Mutants 3, 11 and 18 of the draw over all modules and 92, 93 and 109 of the
  control draw survive in the 1.3 run, within their bars (27 of 30 and 17 of
  20). Two mutants fell in the frame synchronizer, and both were caught.
- The IR figures rest on assumed chip TopMetal2 straps every 150 um
  (`doc/integration.rst`); a coarser chip grid needs a new run.
- The SRAMs are black boxes to DRC and LVS (the kit's macros), and the DRC
  run did not check metal density.
- The timing views were compared with the netlist at one point of each table
  (0.1 ns input slew, 15 fF load); the rest of the tables was not compared.
- The base record compares the DEF, the GDS and the tool versions of the
  tool notes, not the KLayout or PDK versions, and was built on one machine.
- Fine-grain clock gates are instantiated in the RTL, because synthesis does
  not infer gates behind an instantiated root gate (`tools/log_excerpts.rst`).

## Release 1.0

Release 1.0 is commit 2e19aa7. The release run (`signoff run
signoff/wigeon_demod.toml --release` in the working tree, beside the locked
limits) gave **SIGNOFF PASS** with 30 checks passed, lock and record among
them, and `make signoff` on a clean checkout of the same commit gave
**SIGNOFF PASS** with 29 passed (`runs/release.rst`). Its figures are in the
release record. Its first known limit, that the chip could not test the
block's memories, is closed by release 1.1.

## Building and testing

The test command, which `.ci/run` runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the
lock, design and bench checks of the 1.3 configuration on the patched RTL and
bench, the matched filter against the model, then synthesis (which fails on a register
joined or dropped while it has a reader) and the layout flow through
placement and the spare cells (which stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan check with the spare count and spread, the utilization and
clock-report checks, each with its bad inputs, the equivalence check of the
placed netlist against the RTL, and the sign-off command's early run on the
placed DEF.

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan, power grid, scan insertion and placement in `build/flow` |
| `make final` | clock trees, routing, extraction and the GDS |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF (slow, typical, fast), netlist, SDC of func and shift |
| `make views-read` | the views opened as the chip team would: the LEF in a fresh database, and the netlist timed with each corner's SPEF and both SDCs against a sign-off report, by default that of a slack check of its own on the same layout |
| `make views-lef-pins`, `make views-lib-compare` | the LEF's outline and pins against the 1.2 LEF, and each Liberty view against the 1.2 view of its corner at every pin, arc and table point (`tests/cases/views_1_2`), each with a bad-input target (`-bad`) that must fail |
| `make spares` | the placement with the spare groups (`build/flow/3_spares.*`) |
| `make signoff` | the base and the ECO from a clean checkout: for each, the whole flow, the own checks (scan shift, X after reset, clock report, spare report, floorplan and utilization, timing views against the netlist, the views as read by integration, LEF and Liberty views against release 1.2, power and IR at the memory test's activity) and the sign-off command over every check of its configuration |
| `make eco-signoff` | the ECO's part of `make signoff` alone |
| `make spare-report` | every spare group with its place, clock and cells, its flop's insertion at both corners, and the farthest logic cell from a group |
| `make views-compare` | each Liberty view against the flat netlist's own timing at every port, each corner with its own parasitics |
| `make base-record`, `make base-check` | the digests of the final DEF, the GDS and every instance written to `runs/`, and a rebuild compared with them and with the tool versions |
| `make filter-check` | the RTL matched filter against the reference model, sample by sample |
| `make acs-check` | the RTL ACS array alone against the reference model: the 64 start metrics after each block start, then every decision and path metric of 448 trellis steps with random branch metrics |
| `make memtest-ir` | sign-off's power and IR checks at the memory test's activity (bench run `registers`) |
| `make clock-report`, `make utilization` | insertion delay and skew per domain at the slow and fast corners (SRAM clock pins included), and utilization from the routed layout |
| `make unit-picture` | `runs/floorplan_units.png`, the placed cells coloured by unit group |
| `make scan-check`, `make x-check` | a shift through every scan chain with every SRAM enable held low, and the four-state check of the control outputs after reset |
| `make equiv` | the equivalence of the placed netlist with the RTL |
| `make eco ECO_PATCH=FILE` | a metal-only change on the rebuilt 1.2 base, after the base check, in `build/eco/flow`: database, DEF, GDS, netlist, parasitics, chain list, the spare cells taken, and the nets and layers changed |
| `make eco-checks` | the scan shift, spare report, floorplan and X checks on the ECO layout, and the bad inputs that the stage and its list-reading checks must fail on |
| `make eco-sources`, `make eco-sim SIM_TEST=NAME` | the 1.2 RTL, bench and model with the patches of `eco/` applied, in `build/eco/src`, and one run of the patched bench on them |
| `make eco-equiv-netlist`, `make eco-equiv-synth`, `make eco-equiv-bad` | the spare-cell patch on the routed 1.2 netlist against the patched RTL synthesized on its own, that reference against the RTL, and a wrong patch that must fail |
| `make eco-views`, `make eco-views-compare`, `make eco-readme-image` | the hand-off views from the ECO database, their comparison with its netlist and with the 1.2 LEF's pins, and the layout picture |
| `make weak-model`, `make weak-draws` | the weak-signal figures of the model and of the RTL draws (`runs/weak_signal.rst`), for the 1.2 or the patched sources |

Each layout stage saves a database and a DEF under `build/flow`, and runs
again only when the content of its inputs or settings changes. Every layout
stage runs at `LAYOUT_THREADS` (4) whatever `THREADS` is, so that the layout
repeats exactly. `build/` may be a link to a scratch folder.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off; only
  SIGNOFF PASS is signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the steps each one runs.
  Everything that names them lives in `tools/`.
- OpenROAD (pictures, the project's layout reports and the hand-off
  parasitics), KLayout (GDS merge and the unit picture),
  Verilator, Python 3 with NumPy, GNU make.
- The IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2` and the IHP platform of
  the OpenROAD flow scripts under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL of release 1.2, one module per file; `design.json` lists it with the clocks and resets |
| `eco/` | release 1.3 as patches to the RTL, bench, model and `design.json`, and the patch of spare cells for the layout |
| `tb/` | the self-checking top-level testbench and its twelve runs |
| `model/` | the reference model, the test stream generator and its self-check |
| `tests/` | vectors written by the model (`tests/cases`), bad inputs of the project's checks, the scan and four-state benches, and the planted memory faults of sign-off's faults check (`tests/faults`) |
| `constraints/` | the SDC for the modes func and shift |
| `flow/` | the layout stages and their settings |
| `scripts/` | the floorplan check, clock and utilization reports, the readers of the hand-off views, pictures, scan scripts |
| `signoff/` | the sign-off configuration, the locked limits and the clock-domain crossings |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the tools |
