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
self-test started over the register port.

![Layout of wigeon_demod](doc/layout.png)

The picture is rendered from the final layout by `make readme-image`.

## Targets and results

Figures come from the whole sign-off run of release 1.1, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of defd9e8 (`runs/release.rst`),
unless the row names another run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 117.76 MHz (8.4918 ns) | met | sign-off |
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | slack >= 0 | +0.326 ns (func, the port-B read under memory test), +26.483 ns (shift) | sign-off |
| Hold, slow and fast corners, 50 ps | slack >= 0 | +0.059 ns (fast), +0.210 ns (slow) | sign-off |
| Recovery and removal on every asynchronous reset pin | slack >= 0, no exception on release | +4.586 ns (recovery, slow), +0.215 ns (removal, fast) | sign-off slack check |
| Skew within each domain, SRAM clock pins included | 0.6 ns | 0.408 (core), 0.039 (sample), 0.355 (out), 0.090 (reg) ns at the slow corner | `make clock-report` on the same layout |
| Core insertion delay | 2.7 ns | 2.360 ns (slow), 0.956 ns (fast) | `make clock-report` |
| Sample, output and register port budgets | as specified | met (sdc, clocks, slack checks); port skew at most 0.040 ns | sign-off |
| Utilization (cells and macros over the core) | 56% | 55.95% | `make utilization`, sign-off placement check |
| Outline near 1.5:1, die at most 2,448,600 um2 | | core 1,841.76 x 1,228.50 um (1.50), die 1,901.68 x 1,287.56 um (2,448,527 um2), pins and SRAM places as in release 1.0 | sign-off goals check, `make check-floorplan` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing on TopMetal2 | met | sign-off routing check |
| Static IR drop per rail | 2.5% | 0.061% (VDD), 0.071% (VSS) at 26.1 mW on the workload; 0.125% and 0.101% at 41.8 mW while six memories run the memory test; fed at assumed TopMetal2 crossings | sign-off, `make memtest-ir` |
| DRC and LVS | clean | 0 violations; LVS clean | sign-off |
| Decoded throughput, worst frame | 12.6 Mbit/s | 14.0 Mbit/s | bench run `workload` |
| Decode margin before the next frame needs its pair | >= 0 | 5,724 core cycles | bench run `workload` |
| Stop-restart run | 20 stops per clock, nothing lost outside a gap | 22 stops per clock, 16 to 32 packets checked across each clock's stops | bench run `stop_restart` |
| Sample clock loss declared | within 64 core cycles | declared after 40 cycles, held to 64 by an RTL assertion; seen over the register port 62.1 cycles after the last edge | bench run `sample_loss` |
| Memory test | all seven SRAMs, port B included | all pass; done 23,590 core cycles after the `START` write (bound 24,000 from its copy); three planted faults each named alone | bench run `registers`, sign-off faults check |
| Size | about 32,000 cells (estimate), ceiling 64,000 | 37,545 cells, 6,317 registers, ACS_UNITS = 8 | sign-off size check, `runs/size.rst` |
| Coverage | 90% lines and branches | 99.33% and 99.68% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | sign-off |

## Releases

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0 | 2e19aa7 | SIGNOFF PASS: release run 30 passed; `make signoff` on a clean checkout 29 passed | first release |
| 1.1 | b3948ff | SIGNOFF PASS: `make signoff` on a clean checkout of defd9e8 29 passed; release run in the working tree at b3948ff 31 passed, lock and record among them | memory self-test of the seven SRAMs over the register port, in the 1.0 outline and pin plan |

Release 1.0 stays buildable from its commit: `git checkout 2e19aa7` and
`make signoff` in a clean checkout rebuild its GDS and run its sign-off.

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
record among them. The block is signed off at its targets. Both runs are
recorded in `runs/release.rst`.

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

What was not checked, or was found weak, in release 1.1:

- The memory test covers the arrays and the BIST side of each macro. The
  macros' functional inputs and port B's `B_CLK` path are exercised only by
  traffic, and the macros stay outside scan (`doc/integration.rst`).
- The port-B pass cannot be located from the ports within its 512 cycles,
  so the bench places its output-stop clear and output reset where both
  "before the pass" and "in the pass" give `PORT_B_SKIPPED`.
- The matched filter in the RTL has 31 taps, where the specification and the
  reference model have 33. Every run decodes as the model does, and the
  filter was left as frozen.
- The committed `weak` case of bench run `weak_signal` passes on its noise
  draw; four of six other draws at the same level lost a frame or a byte.
  After a packet that matches nothing, the bench's presentation-rate check can
  report false drops.
- Mutants 3, 10 and 17 of the draw over all modules and 92, 93 and 109 of the
  control draw survive, within their bars (`runs/memory_test.rst`).
- The IR figures rest on assumed chip TopMetal2 straps every 150 um
  (`doc/integration.rst`); a coarser chip grid needs a new run.
- The SRAMs are black boxes to DRC and LVS (the kit's macros), and the DRC
  run did not check metal density.
- The timing models give the four reset pins a hold arc, which the block's
  own constraints leave untimed, and the Liberty delay values were not
  compared with the netlist's paths (`runs/release.rst`).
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

It runs the sign-off command's lock, design, bench, coverage and mutant checks, then
synthesis and the layout flow through placement (which stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the floorplan, utilization and clock-report
checks with their bad inputs, the equivalence check of the placed netlist
against the RTL, and the sign-off command's early run on the placed DEF.

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan, power grid, scan insertion and placement in `build/flow` |
| `make final` | clock trees, routing, extraction and the GDS |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty and SPEF (slow, typical, fast), netlist, SDC of func and shift |
| `make views-read` | the views opened as the chip team would: the LEF in a fresh database, and the netlist timed with each corner's SPEF and both SDCs against a sign-off report |
| `make signoff` | the whole flow, the own checks (scan shift, X after reset, clock report, utilization, `make memtest-ir`) and the sign-off command over every check |
| `make memtest-ir` | sign-off's power and IR checks at the memory test's activity (bench run `registers`) |
| `make clock-report`, `make utilization` | insertion delay and skew per domain at the slow and fast corners (SRAM clock pins included), and utilization from the routed layout |
| `make unit-picture` | `runs/floorplan_units.png`, the placed cells coloured by unit group |
| `make scan-check`, `make x-check` | a shift through every scan chain with every SRAM enable held low, and the four-state check of the control outputs after reset |
| `make equiv` | the equivalence of the placed netlist with the RTL |

Each layout stage saves a database and a DEF under `build/flow`, and runs
again only when the content of its inputs or settings changes. `build/` may
be a link to a scratch folder.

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
| `rtl/` | the RTL, one module per file; `design.json` lists it with the clocks and resets |
| `tb/` | the self-checking top-level testbench and its twelve runs |
| `model/` | the reference model, the test stream generator and its self-check |
| `tests/` | vectors written by the model (`tests/cases`), bad inputs of the project's checks, the scan and four-state benches, and the planted memory faults of sign-off's faults check (`tests/faults`) |
| `constraints/` | the SDC for the modes func and shift |
| `flow/` | the layout stages and their settings |
| `scripts/` | the floorplan check, clock and utilization reports, the readers of the hand-off views, pictures, scan helpers |
| `signoff/` | the sign-off configuration, the locked limits and the clock-domain crossings |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the tools |
