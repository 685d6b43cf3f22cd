# Wigeon-DEMOD

Wigeon-DEMOD is the QPSK demodulator and punctured Viterbi decoder of a
satellite radio receiver, built as one flat block (`wigeon_demod`) in IHP
SG13G2 at 117.76 MHz. It takes 10-bit I and Q samples at two per symbol
(7.2 Msym/s), recovers carrier, symbol timing and the TDM frame, deinterleaves
16 channels through four 256x32 SRAM banks, decodes each channel's block with
a K=7 Viterbi decoder (rates 1/2 to 7/8, survivors in two 256x64 SRAMs) and
hands the decoded bytes to the transport decoder through a two-port 512x32
buffer. It runs in four asynchronous clock domains (core, sample, output and
register), each with its own root clock gate and reset synchronizer, and has
full scan in eight chains.

![Layout of wigeon_demod](doc/layout.png)

The picture is rendered from the final layout by `make readme-image`.

## Targets and results

Figures come from the release run, `signoff run --release` on commit
2e19aa7 (`runs/release.rst`), unless the row names another run. The whole run
on a clean checkout of c3a9d41 gave the same figures
(`runs/closure_run.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 117.76 MHz (8.4918 ns) | met | sign-off |
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | slack >= 0 | +1.688 ns (func), +26.254 ns (shift) | sign-off |
| Hold, slow and fast corners, 50 ps | slack >= 0 | +0.053 ns (fast), +0.208 ns (slow) | sign-off |
| Recovery and removal on every asynchronous reset pin | slack >= 0, no exception on release | +3.921 ns (recovery, slow), +0.203 ns (removal, fast) | sign-off slack check |
| Skew within each domain, SRAM clock pins included | 0.6 ns | 0.451 (core), 0.035 (sample), 0.368 (out), 0.045 (reg) ns at the slow corner | `make clock-report` on the same layout |
| Core insertion delay | 2.7 ns | 1.947 ns (slow), 0.841 ns (fast) | `make clock-report` |
| Sample, output and register port budgets | as specified | met (sdc, clocks, slack checks); port skew at most 0.027 ns | sign-off |
| Utilization (cells and macros over the core) | 56% | 55.94% | `make utilization`, sign-off placement check |
| Outline near 1.5:1, die at most 2,448,600 um2 | | core 1,841.76 x 1,228.50 um (1.50), die 1,901.68 x 1,287.56 um (2,448,527 um2) | sign-off goals check |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing on TopMetal2 | met | sign-off routing check |
| Static IR drop per rail | 2.5% | 0.064% (VDD), 0.066% (VSS) at 27.7 mW, fed at assumed TopMetal2 crossings | sign-off |
| DRC and LVS | clean | 0 violations; LVS clean | sign-off |
| Decoded throughput, worst frame | 12.6 Mbit/s | 14.0 Mbit/s | bench run `workload` |
| Decode margin before the next frame needs its pair | >= 0 | 5,724 core cycles | bench run `workload` |
| Stop-restart run | 20 stops per clock, nothing lost outside a gap | 22 stops per clock, 16 to 32 packets checked across each clock's stops | bench run `stop_restart` |
| Sample clock loss declared | within 64 core cycles | declared after 40 cycles, held to 64 by an RTL assertion; seen over the register port 62.1 cycles after the last edge | bench run `sample_loss` |
| Size | about 32,000 cells (estimate), ceiling 64,000 | 37,745 cells, 6,118 registers, ACS_UNITS = 8 | sign-off size check, `runs/size.rst` |
| Coverage | 90% lines and branches | 100% and 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 14 of 20 | sign-off |

## Release 1.0

Release 1.0 is commit 2e19aa7. The release run (`signoff run
signoff/wigeon_demod.toml --release` in the working tree, beside the locked
limits) gave **SIGNOFF PASS** with 30 checks passed, lock and record among
them. `make signoff` on a clean checkout of the same commit gave **SIGNOFF
PASS** with 29 passed, lock not being applicable in a clone
(`runs/release.rst`). The block is signed off at its targets.

Closed in this release: the outline within the die goal at 55.94%
utilization, the mutation bars (26 of 30 and 14 of 20), the hand-off views
(`make views`) with their reading as the chip team would (`make views-read`,
slack equal to sign-off's within 1.2 ps), and the integration notes
(`doc/integration.rst`). Nothing is on the pending list. Open, as limits of
what was checked rather than failing checks, are the known limits below,
memory test first.

Known limits of what was checked:

- Memory test: every SRAM's BIST inputs are tied inactive in its wrapper and
  the SRAMs are black boxes to scan, so the block gives the chip no way to
  test its seven memories. A memory test needs a chip-level BIST controller
  with access to each macro's BIST pins, which takes new ports in a later
  revision (`doc/integration.rst`).
- The IR figure rests on assumed chip TopMetal2 straps every 150 um
  (`doc/integration.rst`); a coarser chip grid needs a new run.
- The SRAMs are black boxes to DRC and LVS (the kit's macros), and the DRC
  run did not check metal density.
- Four mutants of the draw over all modules and six of the control draw
  survive, within their bars; their reasons are in `runs/closure_run.rst`.
- The timing models give the four reset pins a hold arc, which the block's
  own constraints leave untimed (removal from a reset pin is a false path),
  and the Liberty delay values were not compared with the netlist's paths
  (`runs/release.rst`).
- The core clock trunk was left to the tree builder; it met the insertion
  limit without a hand-built trunk.
- Fine-grain clock gates are instantiated in the RTL, because synthesis does
  not infer gates behind an instantiated root gate (`tools/log_excerpts.rst`).

RTL freeze is declared at commit 1340e93, the last RTL change. The RTL
changes after the first full pass (fine-grain clock gates, the reset of
`out_sop`, the loss flag carried with a frame's first block, gated arrays
written from one clock, the assertion held off in reset) each name the
report or failing check behind them in their commit. Later RTL changes
need a reason from a report, a review or a failing test, named in their
commit.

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
| `make signoff` | the whole flow and the sign-off command over every check |
| `make clock-report`, `make utilization` | insertion delay and skew per domain at the slow and fast corners (SRAM clock pins included), and utilization from the routed layout |
| `make unit-picture` | `runs/floorplan_units.png`, the placed cells coloured by unit group |
| `make scan-check`, `make x-check` | a shift through every scan chain, and the four-state check of the control outputs after reset |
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
| `tests/` | vectors written by the model (`tests/cases`), bad inputs of the project's checks, the scan and four-state benches |
| `constraints/` | the SDC for the modes func and shift |
| `flow/` | the layout stages and their settings |
| `scripts/` | the floorplan check, clock and utilization reports, the readers of the hand-off views, pictures, scan helpers |
| `signoff/` | the sign-off configuration, the locked limits and the clock-domain crossings |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the tools |
