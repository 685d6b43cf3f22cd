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
self-test started over the register port. It carries groups of spare cells
for metal-only changes, each with a scan flop on its domain's clock tree
(`doc/integration.rst`, "Spare cells"). Release 1.3 was the first such fix, a
two-frame flywheel in the frame synchronizer, and release 1.4 rolled it into
the sources and took the power on the workload from 26.3 to 19.4 mW
(`runs/power_recovery.rst`).

The block comes in three builds with the same ports, register map, clocks
and bench. The landscape block (`make`, the default) keeps the die, pins and
SRAM places of release 1.2, which the first chip holds. The portrait
derivative `wigeon_demod_portrait` (`make OUTLINE=portrait`) hardens the same
synthesized netlist in the same core area on its side, for a second receiver
chip, with the data flowing from south to north (`doc/specification.rst`,
"Portrait derivative"). The compact derivative `wigeon_demod_compact` (`make
OUTLINE=compact`) holds the four deinterleaver banks in one 1024x32 SRAM and
the two survivor banks in one 512x64 SRAM, selected by a define in its own
design file (`design_compact.json`), in a die 8.9% smaller, for a later chip
that wants the block smaller at the same function (`doc/specification.rst`,
"Compact derivative").

![Layout of wigeon_demod](doc/layout.png)

The picture is the landscape layout of release 1.7, rendered by `make
readme-image` with the 33 spare groups highlighted. The portrait and
compact layouts by unit group are `doc/portrait_units.png` and
`doc/compact_units.png`.

## Targets and results

Figures come from the whole sign-off run of release 1.7, `make signoff
SIGNOFF_FLAGS=--record THREADS=5` on a clean checkout of eb07a44, which built
and signed off all three builds (`runs/release.rst`), unless the row names
another run. The landscape's and the portrait's netlist is that of releases
1.5 and 1.6, byte for byte. The layouts of all three builds are new, since
the constraints changed.

| Target (specification) | Limit | Landscape | Portrait | Compact | Run |
| Target (specification) | Limit | Landscape | Portrait | Compact | Run |
|---|---|---|---|---|---|
| Core clock | 117.76 MHz (8.4918 ns) | met | met | met | sign-off |
| Setup, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | slack >= 0 | +0.255 ns (func, the port-B read under memory test, bounded without clock latency), +26.892 ns (shift) | +0.242 ns (func, the same read), +26.633 ns (shift) | +0.215 ns (func, the same read), +26.928 ns (shift); the 1024x32 read into its capture flops +0.557 ns | sign-off; the 1024x32 read from our own timing session on the hand-off parasitics |
| Port-B read under the memory test with the clock latencies of `B_BIST_CLK` and of the comparator flops, derates included | slack >= 0 | setup +0.399 ns (slow), hold +2.200 ns (fast) | setup +0.338 ns (slow), hold +2.178 ns (fast) | setup +0.358 ns (slow), hold +2.226 ns (fast) | `make port-b-read` |
| Hold, slow and fast corners, 50 ps | slack >= 0 | +0.067 ns (fast, memory test driver to the output buffer's port-B test address), +0.208 ns (slow) | +0.030 ns (fast, memory test driver to survivor bank 0's test mask), +0.151 ns (slow) | +0.037 ns (fast, memory test driver to the output buffer's test mask), +0.214 ns (slow) | sign-off |
| Recovery and removal on every asynchronous reset pin | slack >= 0, no exception on release | +6.299 ns (recovery, slow), +0.217 ns (removal, fast) | +6.078 ns (recovery, slow), +0.211 ns (removal, fast) | +6.318 ns (recovery, slow), +0.217 ns (removal, fast) | sign-off slack check |
| Release of each reset pin into each of its synchronizers | one period of the domain | at most 1.972 ns (`rst_sample_n` into `u_sample_reset`, slow) | at most 3.088 ns (`rst_out_n`, slow) | at most 1.458 ns (`rst_sample_n` into `u_sample_reset`, slow) | `make views-compare` |
| Skew within each domain, SRAM clock pins and spare flops included | 0.6 ns | 0.572 (core), 0.055 (sample), 0.400 (out), 0.061 (reg) ns at the slow corner | 0.462 (core), 0.049 (sample), 0.312 (out), 0.112 (reg) ns at the slow corner | 0.442 (core), 0.035 (sample), 0.345 (out), 0.079 (reg) ns at the slow corner | `make clock-report` on the same layout |
| Core insertion delay | 2.7 ns | 2.329 ns (slow), 0.924 ns (fast) | 2.496 ns (slow), 1.020 ns (fast) | 1.993 ns (slow), 0.807 ns (fast) | `make clock-report` |
| Sample, output and register port budgets | as specified | met (sdc, clocks, slack checks); port skew at most 0.092 ns | met; port skew at most 0.085 ns | met; port skew at most 0.040 ns | sign-off |
| Utilization (cells and macros over the core) | 56% | 55.80%, with 33 spare groups | 55.89%, with 39 spare groups | 55.74% (held to 55.5% to 56%), with 42 spare groups | `make utilization`, sign-off placement check |
| Die | at most 2,448,600 um2 (landscape, portrait), 2,305,000 um2 (compact) | 1,901.68 x 1,287.56 um (2,448,527 um2), core 1,841.76 x 1,228.50 um, pins and SRAM places as in release 1.0 | 1,288.72 x 1,899.92 um (2,448,465 um2), core 1,228.80 x 1,840.86 um | 1,811.92 x 1,230.86 um (2,230,220 um2), core 1,752.00 x 1,171.80 um | sign-off goals check, `make check-floorplan` |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing on TopMetal2 | met | met | met | sign-off routing check |
| Power on the workload (goal of release 1.4) | at most 21.0 mW | 19.418 mW | 19.727 mW | 19.096 mW | sign-off power and goals checks |
| Static IR drop per rail | 2.5% | at most 0.057% on the workload; 0.125% at 36.9 mW under the memory test | at most 0.069% on the workload; 0.108% at 37.1 mW under the memory test | at most 0.260% on the workload; 0.114% at 20.5 mW under the memory test | sign-off, `make memtest-ir`, fed at assumed TopMetal2 crossings |
| DRC and LVS | clean | 0 violations; LVS clean | 0 violations; LVS clean | 0 violations; LVS clean | sign-off |
| Reset tree slew on every net | at most 0.536 ns (10% inside 0.595 ns) | 0.214 ns | 0.242 ns | 0.245 ns | `make reset-report` |
| The layout tool's crosstalk warnings on reset and clock nets | none | none | none | none | `make crosstalk-warnings` |
| Decoded throughput, worst frame | 12.6 Mbit/s | 14.0 Mbit/s | 14.0 Mbit/s | 14.0 Mbit/s | bench run `workload` |
| Decode margin before the next frame needs its pair | >= 0 | 5,724 core cycles | 5,724 core cycles | 5,724 core cycles | bench run `workload` |
| Stop-restart run | 20 stops per clock, nothing lost outside a gap | 22 stops per clock, 16 to 32 packets checked across each clock's stops | the same bench runs, passed | the same bench run on the compact's RTL and netlists, passed | bench run `stop_restart` |
| Sample clock loss declared | within 64 core cycles | declared after 40 cycles, held to 64 by an RTL assertion; seen over the register port 62.1 cycles after the last edge | 62.1 cycles, the same bench run | 62.1 cycles | bench run `sample_loss` |
| Memory test | all seven SRAMs (logical memories), port B included | all pass; done 23,580 core cycles after the `START` write (bound 24,000 from its copy); three planted faults each named alone | the same bench run, passed; faults check passed | all pass; 46,592 operations, done 46,624 core cycles after the `START` write (bound 47,000); three planted faults in its SRAMs each named alone | bench run `registers`, sign-off faults check |
| Size | about 32,000 cells (estimate), ceiling 64,000 | 35,730 cells in synthesis, 33,621 without buffers and ties, 6,356 registers, ACS_UNITS = 8 | same netlist | 34,580 cells in synthesis, 32,516 without buffers and ties, 6,218 registers | sign-off size check |
| Coverage | 90% lines and branches | 99.34% and 99.69% | 99.34% and 99.69% | 99.34% and 99.58% on its own RTL | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 18 of 20 on its own RTL | sign-off |
| Spare cells for metal-only changes | groups near a 200 um grid, every logic region and channel, two flops on each non-core clock | 33 groups on a 230 um grid, 2 on each non-core clock, every logic cell within 265.1 um of a group | 39 groups on a 200 um grid, 2 on each non-core clock, every logic cell within 294.9 um of a group | 42 groups on a 200 um grid, 2 or 3 on each non-core clock, every logic cell within 201.8 um of a group | `make spare-report`, `make check-floorplan` |
| Flywheel goals, from the first lock of each bench run | no frame lost to a missed unique word, no packet from an unconfirmed frame | 0 frames, 0 packets, 38 flywheel checks passed | 0 frames, 0 packets, 38 flywheel checks passed | 0 frames, 0 packets | sign-off goals and bench checks |
| Timing views | agree with the netlist at every port | within 2.6 ps of the netlist at all three corners; read by integration within 4.2 ps of sign-off; LEF pins equal to 1.2's; Liberty views compared with 1.4's | within 5.5 ps of the netlist at all three corners; read by integration within 1.3 ps of sign-off | within 2.8 ps of the netlist at all three corners; read by integration within 1.0 ps of sign-off | `make views-compare`, `make views-read`, `make views-lef-pins`, `make views-lib-compare` |
## Releases

| Release | Commit | Verdict | What changed |
|---|---|---|---|
| 1.0 | 2e19aa7 | SIGNOFF PASS: release run 30 passed; `make signoff` on a clean checkout 29 passed | first release |
| 1.1 | b3948ff | SIGNOFF PASS: `make signoff` on a clean checkout of defd9e8 29 passed; release run in the working tree at b3948ff 31 passed, lock and record among them. Not repeatable: a whole run on another clean checkout failed `rtl` (`runs/release.rst`) | memory self-test of the seven SRAMs over the register port, in the 1.0 outline and pin plan |
| 1.2 | 392268b | SIGNOFF PASS: `make signoff` on a clean checkout of b75e26d 29 passed, and on a second clean checkout (0621de0) 30 passed with the same figures; release run in the working tree at 392268b 31 passed, lock and record among them | 33 spare-cell groups for metal-only changes, the RTL without equal or constant registers, the recorded base, timing views compared with the netlist, the 31-tap filter in the specification and the model |
| 1.3 | 9a5f968 | SIGNOFF PASS: `make signoff` on a clean checkout of 181e99b, base 29 and ECO 30 passed; release runs in the working tree at 19820b2, base 31 and ECO 32 passed, lock and record among them | the frame synchronizer's flywheel as a metal-only change on the 1.2 database: 48 spare gates and 2 spare flops, Metal1 to Metal5 and Via1 to Via4 |
| 1.4 | 5c6bc32 | SIGNOFF PASS: `make signoff` on a clean checkout of 871fbcd 29 passed; release run in the working tree at 989ac7f 31 passed, lock and record among them | the flywheel rolled into the sources as a new base; power on the workload from 26.3 to 19.4 mW (whole survivor words, ACS group gates); reset trees built on purpose; views compared with 1.2 |
| 1.7 | fc3effe | SIGNOFF PASS for all three builds: `make signoff` on a clean checkout of eb07a44, landscape, portrait and compact 29 passed each (lock not applicable in the clone); release runs in the working tree at ffe0c0f, 31 passed each, lock and record among them | the port-B read under the memory test timed with both clock latencies (`make port-b-read`); `rst_sample_n` bounded into both sample reset synchronizers and every reset path checked for a bound; `ACS_UNITS` = 16 and 32 simulate again, checked in CI; new all-layer bases for the three builds |
| 1.6 | 385a1c6 | SIGNOFF PASS for all three builds: `make signoff` on a clean checkout of 4184945, landscape, portrait and compact 30 passed each; release runs in the working tree at e6a09c0, 31 passed each, lock and record among them | the compact derivative `wigeon_demod_compact` with one 1024x32 and one 512x64 SRAM in a die of 2,230,220 um2; the layout reports in the router; the three builds signed off side by side |
| 1.5 | 4993fda | SIGNOFF PASS for both outlines: `make signoff` on a clean checkout of 5495dc5, landscape 30 and portrait 30 passed; release runs in the working tree, 31 passed each, lock and record among them | the portrait derivative `wigeon_demod_portrait`; hand-off corrections to both outlines (`scan_en` port buffer, reset roots against crosstalk, reset tree slew margin); shadow comparisons in place of the gate assertions; the landscape block a new all-layer base |

Each release rebuilds from its commit: `git checkout 2e19aa7` (or b3948ff,
392268b) and `make signoff` in a clean checkout rebuild the GDS and run the
sign-off of that release, and at 9a5f968 `make signoff` rebuilds the 1.2 base
and the 1.3 change together. Against the lock of releases 1.4 and 1.5, which
held the 1.3 bench, releases 1.0 to 1.3 each fail sign-off's `lock` check
alone, on `tb/tb_wigeon_demod.sv`, since each holds the bench of its own time
(`runs/release.rst`, "Earlier releases against the 1.4 lock"). For release
1.6 the bench left the lock, since it gains the compact's memory-test
figures, and it is locked again, as changed, after the release (R37). Against
that lock releases 1.4 and 1.5 fail `lock` alone in the same way, because
their bench lacks those figures (`runs/bench_1_6.rst` gives the diff). Their
verdicts stand as recorded.

A metal-only change for a chip that carries release 1.5 or 1.6 is made from
the 1.6 release commit 385a1c6, whose three layouts are those of its base
records, and one for a chip that carries release 1.4 from the 1.4 release
commit 5c6bc32: the layouts of release 1.7, like the landscape layout of
release 1.5, are new all-layer bases. The metal-only stage (`flow/eco.mk`)
takes the rebuilt base of the commit it runs at, and stays outside `make
signoff` and CI. The flywheel change of release 1.3 runs at 9a5f968. On a
clean checkout of 5c6bc32, `make base-check`
rebuilt the 1.4 base and found it equal to its record (121,938 instances, DEF,
GDS and tool versions), on the day of release 1.5 (`runs/release.rst`).

## Release 1.7

Release 1.7 is commit fc3effe. It corrects three faults of release 1.6 and
changes no function. The RTL that synthesis reads is unchanged, and the
landscape's and the portrait's netlist is byte-identical to release 1.6's
(sha256 e1e9e943...b05f6).

- Port-B read (`runs/timing_1_7.rst`). The output buffer's Liberty relates
  `B_DOUT` to `B_CLK` alone, so the read that `B_BIST_CLK` clocks under the
  memory test is bounded in the constraints without clock latency, and a
  generated clock on `B_CLK` gets no latency from `clk_core` in the timer.
  `make port-b-read` adds the derated `clk_core` latencies of `B_BIST_CLK`
  and of each comparator flop to the bounded setup and hold slacks at the
  slow and fast corners, and fails on a negative slack. Its hold was a false
  path and is now bounded. On the release 1.6 layouts the read had +0.381,
  +0.312 and +0.600 ns of setup with both latencies, and on the new ones
  +0.399, +0.338 and +0.358 ns, so no repair was needed. `make
  port-b-read-bad` delays `B_BIST_CLK` in a copy of the landscape layout and
  fails at -0.206 ns.
- Sample reset. `rst_sample_n` reached `u_sample_reset`, which resets the
  capture and the FIFO's write side, through a gate that no constraint bounded.
  The constraints now bound the pin into both of its synchronizers, and `make
  views-compare` fails on any check that a reset pin reaches without a bound
  from the pin. With the release 1.6 constraints it fails on the four
  recovery and removal checks of `u_sample_reset`. The release table of
  `doc/integration.rst` has a row for each synchronizer.
- `ACS_UNITS` (`runs/acs_units.rst`). At 32 units the shadow of the ACS delay
  line took a part-select of width 0, and the array and the block did not
  elaborate for simulation. The shadow now takes its shift from a
  part-select that is never zero wide. The bench's `registers` run repeats
  its case after the memory test up to the first frame still ahead, because
  at 32 units the test starts earlier. At 8 units every bench log is the same
  as before, byte for byte. CI runs the ACS array check, bench runs
  `workload` and `registers` on both design files and the ACS gate cases at
  16 and 32 units, which all failed at 32 before the mend.
- Layouts. The constraints are an input of synthesis and of every layout
  stage. The compact's netlist changes with the new reset bound (34,580
  cells against 34,514), and placement changes in all three builds, so each
  is a new all-layer base with a new record in `runs/`. Die, pins and SRAM
  places are unchanged, and the landscape's LEF pins still equal release
  1.2's.
- Documents. The interface and the specification state the output after a
  core reset as the design behaves, and ten behaviours that they left open.

`make signoff SIGNOFF_FLAGS=--record THREADS=5` on a clean checkout of
eb07a44, in one uninterrupted run of 2,209 s with an empty home folder, gave
**SIGNOFF PASS** for `wigeon_demod`, `wigeon_demod_portrait` and
`wigeon_demod_compact`, 29 checks passed each, after every own check of the
three passed, the new port-B read check and the unbounded reset case among
them (`runs/release.rst`). The clone lies outside the project folder, so its
`lock` check was not applicable there. Its DEF and GDS of each build equal
the working tree's, and its figures are those of the tables here and of
`runs/signoff.csv`. The release runs (`signoff run signoff/NAME.toml --release` for the three
configurations, in the working tree at ffe0c0f, beside the locked limits)
gave **SIGNOFF PASS** with 31 checks passed each, lock, goals and record
among them. The three builds are signed off at every target, the die goal of
the compact and the power goal of at most 21.0 mW included. Nothing is listed in `signoff/pending`.

## Release 1.6

Release 1.6 is commit 385a1c6. It adds the compact derivative
`wigeon_demod_compact`, which keeps the ports, register map, clocks, modes
and every target, and holds the four
deinterleaver banks in one `RM_IHPSG13_1P_1024x32_c2_bm_bist` and the two
survivor banks in one `RM_IHPSG13_1P_512x64_c2_bm_bist`: three SRAMs of
440,935 um2 instead of seven of 534,965 um2. The landscape block and the
portrait derivative are exactly as released in 1.5, with the same netlist
(sha256 e1e9e943...b05f6) and layouts, each held to its base record.

- RTL. The define `WIGEON_COMPACT`, set by `design_compact.json`, selects
  the compact's units at the top, each new SRAM behind its own wrapper. The
  deinterleaver writes one whole word every fourth symbol from 24 held flops,
  and a write waits for the decoder's reads (at most four cycles). The
  traceback pauses in the ACS array's word write, so a 224-step block takes
  at most 256 cycles. Every read of the new SRAMs is captured at `A_DOUT`
  with no logic before it, and the memory test compares from there a cycle
  later, reporting a failure against the logical bank of its address.
  Assertions hold the write wait, the write buffer and the survivor port.
- Bench (R37). The bench differs from release 1.5's only in the compact's
  memory-test figures under the define (46,592 operations within 47,000
  cycles, and one frame more in the registers case), and all twelve
  landscape runs at seeds 1 to 3 print the same lines as with the 1.5 bench
  (`runs/bench_1_6.rst`). The three planted faults are planted again in the
  compact's SRAMs, each named alone.
- Floorplan (R35). The plan's arrangement, compared with the east stack
  turned over at placement and global route (no gcell over capacity in
  either, 0.9% less wire), on a core of 3,650 sites by 310 rows sized from
  the compact's own routed cells: 55.69%, die 2,230,220 um2, 8.9% below the
  landscape's (`runs/compact_floorplan.rst`, `doc/compact_units.png`).
- Read timing (R36). The 1024x32 read has +0.637 ns after the tree and
  after global route and +0.646 ns at sign-off. The tree clocks the capture
  flops 0.31 to 0.45 ns after the SRAM, the plan's fallback, not within its
  0.15 ns.
- Power (R38). 18.910 mW on the workload against the landscape's 19.677 mW:
  the survivor SRAM costs 0.124 mW more, the deinterleaver's whole-word
  writes save 0.328 mW, and the smaller die's clock tree 0.52 mW.
- Flow. The project's layout reports run in the router where its figures
  equal OpenROAD's, and `tools/README.rst` names the steps that OpenROAD
  still runs and why. `make signoff` builds and signs off the three builds
  side by side (4,672 s at `THREADS=5`).

`make signoff SIGNOFF_FLAGS=--record THREADS=5` on a clean checkout of
4184945, in one uninterrupted run with an empty home folder, gave **SIGNOFF
PASS** for `wigeon_demod`, `wigeon_demod_portrait` and `wigeon_demod_compact`,
30 checks passed each, after every own check of the three passed
(`runs/release.rst`). Its figures are those of the tables here and of
`runs/signoff.csv`. The release runs (`signoff run signoff/NAME.toml
--release` for the three configurations, in the working tree at e6a09c0,
beside the locked limits) gave **SIGNOFF PASS** with 31 checks passed each,
lock, goals and record among them. The three builds are signed off at every
target, the die goal of the compact and the power goal of at most 21.0 mW
included, and nothing is listed in `signoff/pending`.

Closed in this release:

- Findings R35 to R38 of the design review, each covered by the run named in
  `doc/design_review.rst`.
- `make OUTLINE=compact` builds the compact from its own netlist in its own
  folders, and every own check runs for it: scan shift, X after reset, the
  floorplan, clock, reset and spare reports, utilization, the crosstalk
  count, the views against the netlist (2.7 ps) and as read by integration
  (4.3 ps), power and IR under the memory test, and its base check.
- `doc/integration.rst` gives the compact's pin table from its LEF, its die,
  clocks and feed points, and what differs for software, the memory test's
  duration alone.
- CI runs the compact's design and bench checks, its synthesis and placement,
  and its floorplan and utilization checks.

## Release 1.5

Release 1.5 is commit 4993fda. It adds the portrait derivative and corrects
five hand-off weaknesses of release 1.4 in the flow that both outlines share.
The RTL's function, the bench and `design.json` are those of release 1.4, and
the synthesized netlist is byte-identical.

The portrait outline is a core of 2,560 sites by 487 rows (1,228.80 x
1,840.86 um) in a die of 1,288.72 x 1,899.92 um, the landscape's margins on
each axis (R34). The SRAMs stand from south to north: front end, the
deinterleaver banks with their channel, the survivor banks with the ACS
channel between them, and the output buffer in the north-east corner with a
strip of eleven rows under its whole pin edge (R32). We compared this with the
deinterleaver banks against the east edge at global placement and global
route, and routed the plan's arrangement, which left 2 gcells over capacity
against 594 at nearly the same slack (`runs/portrait_floorplan.rst`). The
portrait keeps every interface on its edge and in its pin order, has 39 spare
groups on a 200 um grid and a base record of its own. Its core reset tree
takes `buf_16` at its two upper levels, whose top net spans about 900 um.

The corrections, each with its figures before and after in
`runs/corrections_1_5.rst`:

| Correction | Release 1.4 | Release 1.5 |
|---|---|---|
| `scan_en` pin capacitance, slow / typical / fast | 0.156 / 0.143 / 0.130 pF | 0.0058 / 0.0056 / 0.0054 pF |
| The layout tool's warnings that switching neighbours could flip a reset or clock net, by stage (placement, tree step, global route) | 1 / 1 / 1, the register reset root at 0.72 of the supply | 0 / 0 / 0 in both outlines |
| Largest slew on any reset tree net, slow corner (bound 0.536 ns) | 0.383 ns (register root), core tree 0.372 ns | landscape 0.208 ns, portrait 0.239 ns |
| Recovery / removal, sign-off slack check | +5.787 / +0.221 ns | landscape +6.270 / +0.221 ns, portrait +6.045 / +0.219 ns |
| Gate checks that can fail | assertions restating each enable | shadow registers by the 1.3 load conditions, and each survivor word against 1.3's masked writes (R33) |
| Clock-tree trials | overwritten by later `make` calls | each in its own folder, with its settings beside it (`TRIAL=NAME`) |

- `scan_en`. The port drove the top inverter of its tree, 1.3 mm from the
  pin. A port buffer at the pin now drives that inverter, placed beside it.
- Crosstalk. The warned net was the register domain's reset root, the bypass
  multiplexer's output, which drove the tree's top buffer and seven register
  file gates over 544 um, with 34.9 fF of its 78.3 fF coupled to register
  port data. Each root net now keeps two loads at the root, the tree's top
  buffer and a held buffer for the logic loads, and the root, logic and upper
  tree nets have double spacing. Every reset tree level is `buf_8`, with which
  no stage warns. `make crosstalk-warnings` counts the warnings in every
  stage log and fails on a reset or clock net. The router has no shielding
  command, and the clock trunks keep the tree builder's own wider spacing.
- Reset slew. The reset report reads slew at every pin of a tree's nets and
  fails above 0.536 ns. The 0.584 ns of the reset-tree record
  (`runs/reset_trees.rst`) came from the layout of that record. On the 1.4
  release layout the core tree read 0.372 ns, and the largest slew, 0.383 ns
  at a logic load of the register root, was not read by the old report.
- Gate checks (R33). The path metrics, delay line and decisions of the ACS
  array are compared every cycle with shadows on the ungated clock, and every
  survivor word with the word of 1.3's eight masked writes. `make
  gate-enables-bad` fails on each with its enable narrowed, in CI.

The landscape layout changes with the corrections, so it is a new all-layer
base (R31) with a new record in `runs/base_digests.txt`. Its LEF pins equal
release 1.2's (143 of 143), and its Liberty views are compared with release
1.4's at every pin, arc and table point, with the differences listed
(`runs/views_1_5.rst`). The core tree's insertion rose from 2.155 to 2.306 ns,
so the clock-to-output arcs grow by up to 0.485 ns at the slow corner, and the
register port's setup and hold move by up to 0.39 ns. A chip that carries
release 1.4 must time the new views again.

`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of
5495dc5, in one uninterrupted run of 8,290 s with an empty home folder, built
both outlines from one synthesis and gave **SIGNOFF PASS** for `wigeon_demod`
and for `wigeon_demod_portrait`, each with 30 checks passed, after every own
check of both passed (`runs/release.rst`). Its figures are those of the
tables here and of `runs/signoff.csv`. The release runs (`signoff run
signoff/wigeon_demod.toml --release` and `signoff run
signoff/wigeon_demod_portrait.toml --release` in the working tree, beside the
locked limits) gave **SIGNOFF PASS** with 31 checks passed each, lock, goals
and record among them. Both outlines are signed off at every target, the
power goal of at most 21.0 mW included, and nothing is listed in
`tb/pending` or `signoff/pending`.

Closed in this release:

- Findings R31 to R34 of the design review, each covered by the run named in
  `doc/design_review.rst`.
- `make` takes `OUTLINE=landscape` or `OUTLINE=portrait`, each building in
  its own folder from the one synthesized netlist, and `make signoff` signs
  off both. The floorplan, utilization and LEF checks read each outline's
  settings (`flow/landscape.mk`, `flow/portrait.mk`).
- Every own check runs for each outline: scan shift, X after reset, the
  floorplan, clock, reset and spare reports, utilization, the crosstalk
  count, the views against the netlist and as read by integration, power and
  IR under the memory test, and the base check.
- The portrait's hand-off views, built by `make views OUTLINE=portrait`,
  agree with its netlist within 6.0 ps and were read as an integrator would
  within 1.1 ps of sign-off. `doc/integration.rst` gives its pin table from
  its LEF, its die, clocks and feed points.
- The trial metal-only patch still passes `make eco-checks` on the 1.5
  landscape base (`runs/eco_stage.rst`).
- CI places the portrait outline and checks its floorplan and utilization
  too.

## Release 1.4

Release 1.4 is commit 5c6bc32, a new base for later metal-only changes, with
the flywheel of release 1.3 rolled into `rtl/`, `tb/` and `model/`, in the
die, pins and SRAM places of release 1.2. Its power on the workload falls from 26.3 to 19.4 mW,
at unchanged targets, widths, loop latencies, `ACS_UNITS`, throughput and
port behaviour. The locked bench is the 1.3 bench, unchanged.

Power on the workload (sign-off's power check, typical corner, bench run
`workload` over 1.164 ms), before the recovery (the 1.4 sources at c2b32fe)
and on the release layout, by cell kind (`make power-table`,
`runs/power_recovery.rst`):

| Kind | Before (mW) | Release 1.4 (mW) |
|---|---|---|
| Registers | 11.083 | 9.101 |
| SRAMs (survivor banks each) | 6.091 (2.610) | 2.169 (0.649) |
| Clock buffers | 4.523 | 3.793 |
| Clock gates | 0.172 | 0.217 |
| Other logic | 4.374 | 4.089 |
| Leakage | 0.010 | 0.010 |
| Total, sign-off `power_mw` | 26.254 | 19.379 |

and by unit, the largest:

| Unit | Before (mW) | Release 1.4 (mW) |
|---|---|---|
| ACS array (808 flops) | 5.100 | 2.234 |
| Survivor banks 0 and 1 | 2.672 and 2.657 | 0.670 and 0.665 |
| Survivor word holding flops (56) | n/a | 0.201 |
| Clock tree common to several units of `clk_core` | 1.543 | 1.161 |
| Matched filter | 4.401 | 4.455 |
| Timing recovery | 3.248 | 3.311 |

The recovery, each change at its cause:

- Survivor writes. A trellis step wrote the survivor word in eight masked
  writes, and the bank draws a whole write's energy for each. The decisions of
  groups 0 to 6 now wait in 56 holding flops and group 7's cycle writes the
  whole word, so each bank is enabled 3,584 cycles a frame instead of 16,128
  (26.254 to 22.841 mW).
- ACS array. Each of the eight ACS groups' metric slots has a fine-grain gate,
  and the delay line and decisions one more (22.841 to 19.411 mW). Every new
  gate's enable is its registers' whole load condition, with an RTL assertion
  that no load falls outside it, seen to fail with the enable narrowed (`make
  gate-enables-bad`).
- Area. The gated registers of the ACS array and the holding flops load on
  every edge of their gated clock, without enables of their own, which took
  15,239 um2 out of synthesis and brought the layout from 56.28% to within
  the budget. The specification records this exception to the rule that every
  register keeps its own enable. The reset trees are built from their
  synchronizers at stated depth and drive and held out of repair, tie cells
  are shared eight pins a cell (697 instead of 846), and repair buffers fell
  from 5,224 to 3,651 (`runs/reset_trees.rst`).
- Clock trees. The leaf gates stand at the centre of their registers. Core
  skew is 0.506 ns and core insertion 2.155 ns at the slow corner, against
  0.6 and 2.7 ns.

Recovery and removal before and after the reset trees, from sign-off's slack
check: release 1.2's repair had taken recovery from +4.6 to +1.9 ns; on the
roll-in before the trees it was +3.713 ns, and on the release layout it is
+5.787 ns (slow corner), with removal +0.221 ns (fast corner).

`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of 871fbcd, in one
uninterrupted run with an empty home folder, gave **SIGNOFF PASS** with
29 checks passed, lock and record not applicable in a clone, after every
own check passed (`runs/release.rst`). Its figures are those of the tables
here and of `runs/signoff.csv`. The release run (`signoff run
signoff/wigeon_demod.toml --release` in the working tree at 989ac7f, beside
the locked limits) gave **SIGNOFF PASS** with 31 checks passed, lock, goals and
record among them. The block is signed off at its targets in release 1.4,
with the power goal of at most 21.0 mW met.

Closed in this release:

- Findings R26 to R30 of the design review, each covered by the run named in
  `doc/design_review.rst`.
- The roll-in: the flywheel goals are in `signoff/wigeon_demod.toml`, the 1.3
  patches and configuration have left main, and CI no longer runs the ECO's
  steps. The metal-only stage stays for the next change on this base.
- The survivor banks' power (R26), the ACS array's clocking, and the area
  budget (R28), as above.
- `make views-read` read `scan_out[7]` 13 to 19 ps away from sign-off,
  because the hand-off SDC was written at the typical corner alone and named a
  register away from the mean clock arrival at the slow corner. The SDC is now
  written with all three corners and their parasitics, and `make views-read`
  runs in `make signoff` (`runs/views_1_4.rst`).
- The LEF's pins equal the 1.2 abstract's (`make views-lef-pins`), and the
  Liberty views are compared with the 1.2 views at every pin, arc and table
  point with every difference listed (`make views-lib-compare`, R30).
- `make eco-equiv-layout`, which repeated sign-off's `equiv` check, is gone.
- A new base record (`runs/base_digests.txt`, `runs/base_instances.txt`) that
  `make base-check` compares a rebuild against.
- A mutant that changed one start metric of the ACS array survived the
  locked bench. `make acs-check` runs the array alone against the model's
  start metrics and trellis steps and catches it (`make acs-check-bad`).
- The weak-signal draws give the 1.3 figures again: no frame lost after the
  first lock in 25 RTL draws at 4.5 dB, 16 wrong bits in 170,880, and none
  lost in the model's 500 draws at 4.1 and 4.5 dB (`runs/weak_signal.rst`).

## Release 1.3

Release 1.3 gives the frame synchronizer a two-frame flywheel (the
specification, "Frame format"), as a metal-only change on release 1.2. In
lock, a unique word is also accepted at a score of 48, up to two missed unique
words in a row are coasted at the kept rotation, a coasted frame is decoded
only once the unique word after it is accepted, and `UW_LOST` comes at the
third miss. No port, register or field changes, but `FRAME_COUNT`, `SEQ`,
`UW_LOST` and `FRAME_LOCK` count and report coasted frames as the interface
document says.

In release 1.3, `rtl/`, `tb/` and `model/` stayed at release 1.2. The RTL,
bench and model changes were patches in `eco/` that `make eco-sources` applied
to a copy in `build/eco/src`, and release 1.4 rolled them into the sources.
`make eco` rebuilt the 1.2 base, ran `make base-check` against the recorded
digests and tool versions, and then ran the ECO stage (`flow/eco.tcl`) on a
copy of the base database, with the patch of spare cells `eco/flywheel.eco`.
The change took 48 gates and 2 flops of 7 spare groups and moved 16 pins of
base cells. It added, removed, moved and resized no cell and changed no fill.
The masks of Metal1 to Metal5 and Via1 to Via4 changed
(`runs/eco_flywheel.rst`). The ECO had its own sign-off configuration,
`signoff/wigeon_demod_eco.toml`, with the same locked limits, the patched RTL
and bench, a frozen table that started from the rebuilt 1.2 DEF, and goals of
its own. All of these are at 9a5f968.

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

What was not checked, or was found weak, in release 1.7:

- Sign-off's timer cannot time the port-B read under the memory test with
  its clock latencies, because the SRAM's Liberty has no arc from
  `B_BIST_CLK` to `B_DOUT`. Our own check `make port-b-read` stands in. It
  keeps the common clock path's early and late difference (0.109 ns on the
  landscape at the slow corner), so its slack is low by that much, and it
  takes `B_DOUT`'s delay from the `B_CLK` arc with `B_CLK`'s slew. Its bad
  case runs on the landscape alone, since a delay cell there does not reach
  the compact's margin.
- The bench at 16 and 32 units runs in the simulator alone. Sign-off's bench,
  coverage and mutants run at the design's 8 units, and the other counts
  were not synthesized or laid out in this release.
- The landscape's core skew is 0.572 ns at the slow corner, within 0.028 ns
  of the 0.6 ns limit (0.471 ns on the release 1.6 layout). The tree builder
  placed the new layout's trees, and no skew group holds them.
- The compact's clock tree clocks the 1024x32's capture flops 0.37 to 0.40 ns
  after the SRAM's clock pin (slow corner, no derate), behind their own
  clock gate, rather than within the plan's 0.15 ns. The read then has
  +0.557 ns in our own timing session with the hand-off parasitics, more than
  the plan's 0.40 ns, which is the plan's fallback, but no skew group holds
  the pair, so another tree could place them otherwise
  (`runs/compact_floorplan.rst`, "Read timing", for release 1.6).
- The portrait's fast-corner hold slack is +0.030 ns and the compact's
  +0.037 ns, from the memory test's driver registers to SRAM test inputs,
  and the compact's IR drop on the workload (0.260%) is about four times the
  landscape's, from its own feed points and the denser SRAMs, far inside
  2.5%.
- The port-sharing figures (waits, traceback length) were counted with a copy
  of the RTL that prints them, on three bench runs at one seed; the RTL
  assertions hold the bounds in every run.
- In the compact's mutant draw, mutants 0 (byte group 1 of the survivor
  comparator stuck at 0) and 4 (a pair's margin count held running) survive
  besides 15, 92 and 93, which survive in the landscape's draw too, within
  the bars (27 of 30 and 18 of 20). The first shows only with a faulty bit
  in the survivor SRAM, which no bench run has, and the second only in a run
  that drops a frame for a late decoder and reads `DECODE_MARGIN`; the bench
  may change only by the compact's figures in this release.
- No metal-only stage exists for the portrait or the compact yet. On the
  landscape base of this release `make eco-checks
  ECO_PATCH=tests/cases/eco_trial.eco` passed in the working tree, with every
  bad input failing as it should, but it is not part of `make signoff` or CI.

- Crosstalk is judged only by the layout tool's own estimates during repair,
  which no longer warn about a reset or clock net in either outline. The
  extracted coupling of the reset tree nets fell less than the warnings did
  (36% to 32% of their wire capacitance on the landscape), no crosstalk
  analysis checked the routed layouts, and there is no shielding.
- `scan_in[4]` and `scan_in[6]` load about 0.11 pF at the slow corner on the
  landscape block, through long wires to their chains (0.14 and 0.13 pF in
  release 1.4).
- The landscape reset trees of `buf_8` took 2,340 um2, and the layout now
  leaves 3,171 um2 of room at 56% (7,049 um2 in release 1.4). The portrait
  uses 55.90%, and the compact 55.69%.
- In the portrait layout the placer put the Viterbi decoder's control and
  traceback logic in the north-west band over survivor bank 0 and the
  register file east of the ACS channel, not under the north pins as the
  plan estimated. The register port's paths then run up to about 1 mm and
  meet their budgets (`doc/portrait_units.png`).
- The portrait's core insertion is 2.543 ns at the slow corner, 0.157 ns
  inside the 2.7 ns limit, from the tree builder's own tree; no planned trunk
  was built (`runs/portrait_floorplan.rst`). Its fast-corner hold slack is the
  smallest of either outline (+0.018 ns, holding flop to survivor bank 1).
- Operand isolation was not tried. The matched filter's and the timing
  recovery's datapaths are gated open on 99.9% and 97.7% of core cycles, so
  their results are used nearly every cycle. The derotator's product gate
  opens on 24.4% of cycles and its other logic draws 0.35 mW, the most that
  isolation could save there (`runs/power_recovery.rst`).
- The clock trees were not rebuilt with fewer levels. Leaf buffers drive
  about 4.6 sinks on average against the kit's fanout limit of 8.
- The gated registers of the ACS array and the survivor word's holding flops
  have no enables of their own, so their function depends on their gates.
  The shadow comparisons in simulation and the locked bench cover that, and
  in scan test these registers load every cycle.
- Glitch power is not in the power figures: the workload's activity comes
  from a run without cell delays.
- The landscape block keeps 33 spare groups, fewer than the 39 that a 200 um
  pitch gives, and every logic cell lies within 265 um of a group. The
  portrait has 39, and its farthest logic cell lies 297.5 um from a group.
- The weak case's committed draw is a lucky one: no unique word after the
  first lock scored below 48 in any RTL draw, so the draws exercise coasting
  only in the tail, and the bench's flywheel run covers the rest. Search
  before the first lock (11 of 25 RTL draws at 4.5 dB), decoder error events
  (16 bits in 170,880 at 4.5 dB) and carrier slips at 4.1 dB stay.
- The clear of the miss count by a halt cannot be seen at the ports, because
  every halt ends in a search. Only the model's rule check covers it.
- A `UW_THRESHOLD` below about 50 lets the search and the relock check lock
  on random data; the specification says so.
- The hand-off SDC names one register for each port budget for all three
  corners, so a port's slack in the views differs from sign-off's by a few
  picoseconds, within the 10 ps of `make views-read`.
- The memory test covers the arrays and the BIST side of each macro. The
  macros' functional inputs and port B's `B_CLK` path are exercised only by
  traffic, and the macros stay outside scan (`doc/integration.rst`).
- The port-B pass cannot be located from the ports within its 512 cycles,
  so the bench places its output-stop clear and output reset where both
  "before the pass" and "in the pass" give `PORT_B_SKIPPED`.
- Mutants 3 and 11 of the draw over all modules and 92, 93 and 109 of the
  control draw survive, within their bars (27 of 30 and 17 of 20), as in
  release 1.4. Mutant 15, one start metric of the ACS array, survives the
  locked bench and is caught by `make acs-check`.
- The IR figures of every build rest on assumed chip TopMetal2 straps every
  150 um (`doc/integration.rst`); a coarser chip grid needs a new run.
- The SRAMs are black boxes to DRC and LVS (the kit's macros), and the DRC
  run did not check metal density.
- The base records compare the DEF, the GDS and the tool versions of the
  tool notes, not the KLayout or PDK versions, and were built on one machine.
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

It runs the sign-off command's lock, design, bench, coverage and mutant checks,
the matched filter and the ACS array against the model, the gated registers'
shadow comparisons with each new enable narrowed, the ACS array check, two bench
runs on each design file and the ACS gate cases again at the two `ACS_UNITS`
values that the design does not take, then synthesis (which fails
on a register joined or dropped while it has a reader) and the landscape
layout flow through placement and the spare cells (which stop on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the floorplan check with the spare count and spread,
the utilization and clock-report checks, each with its bad inputs, the
equivalence check of the placed netlist against the RTL, and the sign-off
command's early run on the placed DEF. It then places the portrait outline
from the same netlist and runs its floorplan and utilization checks, and last
runs the sign-off command's lock, design and bench checks on the compact
derivative, synthesizes it and places it with the same two checks. Routing,
the own checks of the routed layouts and the whole sign-off of every outline
are left to `make signoff`. CI took 14 min 57 s (897 s) on a clean clone
of eb07a44 with an empty home folder, the checks at 16 and 32 ACS units
included, while the release's clean sign-off run used 5 threads a build
beside it. The
compact's part is its design and bench checks, synthesis, placement with the
spare cells, and its floorplan and utilization checks.

`OUTLINE=landscape` (the default), `OUTLINE=portrait` or `OUTLINE=compact`
selects the outline of every layout target below. The landscape block builds
in `build/flow` and `build/views`, the portrait in `build/portrait/flow` and
`build/portrait/views`, both from `build/synth`. The compact derivative has
its own design file (`design_compact.json`), whose define selects its RTL,
and builds in `build/compact`, from its own netlist in `build/compact/synth`. `TRIAL=NAME` builds a variant
with the settings of `flow/trials/NAME.mk` in a folder of its own
(`build/.../trials/NAME`), with that file copied beside the layout.

| Target | Result |
|---|---|
| `make` or `make place` | synthesis, floorplan, power grid, scan insertion and placement |
| `make final` | clock trees, routing, extraction and the GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty and SPEF (slow, typical, fast), netlist, SDC of func and shift |
| `make views-read` | the views opened as the chip team would: the LEF in a fresh database, and the netlist timed with each corner's SPEF and both SDCs against a sign-off report, by default that of a slack check of its own on the same layout |
| `make views-lef-pins`, `make views-lib-compare` | landscape only: the LEF's outline and pins against the 1.2 LEF, and each Liberty view against the 1.4 view of its corner at every pin, arc and table point (`tests/cases`), each with a bad-input target (`-bad`) that must fail |
| `make spares` | the placement with the spare groups |
| `make signoff` | every outline, the three side by side, each with its output in `build/signoff_OUTLINE.log` (`THREADS=5` each suits 15 cores): for each, the whole flow, the own checks (scan shift, X after reset, floorplan check, clock, reset and spare reports, utilization, crosstalk warnings, timing views against the netlist, the views as read by integration, power and IR at the memory test's activity, the base check, and for the landscape block the LEF and Liberty comparisons) and the sign-off command over every check of its configuration |
| `make outline-signoff` | the same for one outline |
| `make eco-signoff` | the same for a metal-only change on the landscape base, with the change's own configuration |
| `make power-table`, `make power-activity` | sign-off's power check alone, summed by cell kind and unit, and the SRAM accesses, gate enables and ungated flops of the workload (`POWER_RUN=DIR` reads an earlier run) |
| `make gate-enables-bad` | the bench run `registers` on copies of the RTL with a new gate's enable narrowed, each of which must fail its registers' shadow comparisons |
| `make reset-report`, `make cell-kinds` | the reset and scan enable trees level by level with the largest slew on their nets against 0.536 ns, and the layout's cells by kind |
| `make crosstalk-warnings` | the layout tool's warnings about switching neighbours in every stage log, by stage and kind of net, failing on a reset or clock net |
| `make spare-report` | every spare group with its place, clock and cells, its flop's insertion at both corners, and the farthest logic cell from a group |
| `make stage-paths` | the worst paths through named pins (`PATHS_THROUGH`) on a stage's database, such as the memory test's reads at placement |
| `make views-compare` | each Liberty view against the flat netlist's own timing at every port, each corner with its own parasitics, and every check that a reset pin reaches for a bound from the pin, with the release into each synchronizer |
| `make base-record`, `make base-check` | the digests of the final DEF, the GDS and every instance written to `runs/` (`base_digests.txt`, `portrait_base_digests.txt` or `compact_base_digests.txt`), and a rebuild compared with them and with the tool versions |
| `make filter-check` | the RTL matched filter against the reference model, sample by sample |
| `make port-b-read` | the port-B read under the memory test, its bounded setup and hold slack with the derated `clk_core` latencies of `B_BIST_CLK` and of each comparator flop added, at the slow and fast corners of the routed layout (`make port-b-read-bad` must fail on a late `B_BIST_CLK`) |
| `make acs-check` | the RTL ACS array alone against the reference model: the 64 start metrics after each block start, then every decision and path metric of 448 trellis steps with random branch metrics |
| `make acs-check-units`, `make bench-units`, `make gate-enables-units-bad` | at the `ACS_UNITS` values that the design does not take (16 and 32): the ACS array check, bench runs `workload` and `registers` on both design files, each on a copy of the sources whose top takes the value, and the two ACS cases of `make gate-enables-bad` (`runs/acs_units.rst`) |
| `make memtest-ir` | sign-off's power and IR checks at the memory test's activity (bench run `registers`) |
| `make clock-report`, `make utilization` | insertion delay and skew per domain at the slow and fast corners (SRAM clock pins included), and utilization from the routed layout |
| `make unit-picture` | the placed cells coloured by unit group (`runs/floorplan_units.png`, `doc/portrait_units.png` or `doc/compact_units.png`) |
| `make scan-check`, `make x-check` | a shift through every scan chain with every SRAM enable held low, and the four-state check of the control outputs after reset |
| `make equiv` | the equivalence of the placed netlist with the RTL |
| `make eco ECO_PATCH=FILE` | a metal-only change on the rebuilt landscape base, after the base check, in `build/eco/flow`: database, DEF, GDS, netlist, parasitics, chain list, the spare cells taken, and the nets and layers changed |
| `make eco-checks` | the scan shift, spare report, floorplan and X checks on the ECO layout, and the bad inputs that the stage and its list-reading checks must fail on |
| `make eco-sources`, `make eco-sim SIM_TEST=NAME` | the RTL, bench and model with the patches of `eco/` applied, in `build/eco/src`, and one run of the patched bench on them |
| `make eco-equiv-netlist`, `make eco-equiv-synth` | the spare-cell patch on the routed base netlist against the patched RTL synthesized on its own, and that reference against the RTL |
| `make eco-views`, `make eco-views-compare`, `make eco-readme-image` | the hand-off views from the ECO database, their comparison with its netlist and with the 1.2 LEF's pins, and the layout picture |
| `make weak-model`, `make weak-draws` | the weak-signal figures of the model and of the RTL draws (`runs/weak_signal.rst`) |

Each layout stage saves a database and a DEF, and runs again only when the
content of its inputs or settings changes. Every layout stage runs at
`LAYOUT_THREADS` (4) whatever `THREADS` is, so that the layout repeats
exactly. `build/` may be a link to a scratch folder.

## What the project needs

- The sign-off command `signoff`, which is the project's sign-off; only
  SIGNOFF PASS is signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with their versions and the steps each one runs.
  Everything that names them lives in `tools/`.
- OpenROAD (pictures, the reset report, the timing views against sign-off
  and the hand-off parasitics), KLayout (GDS merge and the unit picture),
  Verilator, Python 3 with NumPy, Tcl with tcllib, GNU make.
- The IHP SG13G2 PDK under `$PDK_ROOT/ihp-sg13g2` and the IHP platform of
  the OpenROAD flow scripts under `$FLOW_HOME/platforms/ihp-sg13g2`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `design.json` lists it with the clocks and resets, and `design_compact.json` the compact derivative's |
| `tb/` | the self-checking top-level testbench and its twelve runs |
| `model/` | the reference model, the test stream generator and its self-check |
| `tests/` | vectors written by the model and the 1.2 and 1.4 views (`tests/cases`), bad inputs of the project's checks, the filter, ACS, scan, four-state and weak-signal benches, and the planted memory faults of sign-off's faults check (`tests/faults`) |
| `constraints/` | the SDC for the modes func and shift |
| `flow/` | the layout stages, the shared settings (`config.mk`), each outline's settings (`landscape.mk`, `portrait.mk`, `compact.mk`) and the trials' settings (`trials/`) |
| `scripts/` | the floorplan check, clock, reset and utilization reports, the readers of the hand-off views, pictures, scan scripts, the writer of the derivatives' pin tables |
| `signoff/` | the sign-off configurations of every outline, their locked limits and the clock-domain crossings |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | everything that names the tools |
