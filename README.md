# Humenne-L1D

Humenne-L1D is the shared L1 data cache with near-data atomics of one GPU compute cluster. Eight cores send loads, stores and atomics (32- and 64-bit add, signed and unsigned min and max, compare-swap) through a request crossbar to eight line-interleaved banks, each with a 256x128 data macro and a 32x46 tag macro, and a response crossbar returns one response per request. Misses, victims and flushes move over a 256-bit AXI4 manager, and configuration, flush and error counters sit behind a register port on its own clock. The block is built flat as `humenne_l1d` on ASAP7 with M8 and M9 removed, at 1.1 GHz.

![Routed layout](runs/routed_layout.png)

The picture is the final layout of release 1.1, that of commit 7a3ca77 (378.000 x 151.200 um): eight data macros in facing pairs at mid-height with the tag macros in the channels between them, cores 0 to 3 on the north edge, cores 4 to 7 on the south edge, AXI on the east and the register port, clocks and scan on the west. The wiring covers most of it.

## Status

Release 1.1 is **signed off at the release bars**. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in a fresh clone of commit 8c5aad4 beside the locked limits and testbench, rebuilt the layout of commit 7a3ca77 from the RTL and gave **SIGNOFF PASS** with 29 checks passed (lock and record compared, record 25 of 25) and frozen, antenna, rebuilt, levels and faults not applicable. Every own check that `make signoff` runs after it passed, and `make handoff` on the release build wrote and checked every view. `signoff/pending` is empty. The record of the run is runs/release-1.1.rst, and the release list is *Humenne-L1D Releases* (doc/releases.rst).

The sources after release 1.1 carry the start of the power-recovery job towards release 1.2, which is open. The floorplan places every pin from release 1.1's pin table (`flow/pins.tsv`), the sign-off's frozen check holds pins, pin order and outline to release 1.1, and the configuration holds the job's own targets as goals, at most 117 mW on the workload and at most 2.7% (18.9 mV) of static IR drop. Release 1.1's layout misses both (130.45 mW, 2.86%), and each miss stands in `signoff/pending` with its figure and cause, so a whole sign-off of the current sources would end SIGNOFF OPEN, not PASS. No whole sign-off of them has been run. The layout that they build is still release 1.1's, since a fresh-clone CI run of commit 3c32549 rebuilt a final DEF and netlist with the digests of the release build. *Humenne-L1D Specification*, sections *Power by group* and *IR budget*, gives the figures from which the levers are chosen.

Every figure below is of the release run and its layout unless its row names another run. The final DEF and netlist of the release build have the SHA-256 digests `97ece1e9...` and `69d0353f...` given in full in the release list, and the GDS, compared with its write times cleared, `42c5c201...`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | at least 7.99 loads per cycle | 8.000 | sign-off bench (16 of 16), release run |
| Load hit, request port to response port | at most 7 cycles | 6 (stores and atomics 7) | sign-off bench, release run |
| Bench, coverage, mutants | pass | 12 of 12 runs, 99.8% of lines and 99.2% of branches, 27 of 30 and 19 of 20 mutants caught (4 survivors, each rerun by `make mutant-survivors`) | release run |
| Core clock at SS with 5% OCV | 909 ps, slack at least 0 | setup +8.9 ps in `func`; worst late check in `shift` +128.0 ps (recovery of `u_port_reset` from `rst_core_n` against its 900 ps bound; setup +157.4 ps); slack 42 of 42 items | release run |
| Hold at FF | slack at least 0 | +8.9 ps in `func` and `shift` | release run |
| Port buffers, slew, capacitance | every data port buffered, slew at most 320 ps | electrical 13 of 13 items, worst slew 307 ps, worst capacitance 12.1 fF | release run |
| Constraints, exceptions, clocks | judged in every mode | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16: register clock-pin slew at TT 35.6 ps against 60 ps, port registers within 32.2 ps of the mean at FF against 45.5 ps | release run |
| Router DRC | none | routing 6 of 6 items, 0 violations | release run |
| Deck DRC, LVS | none | drc 3 of 3 on 122 of the die's 608 windows, and on four further draws (seeds 1 to 4, each 3 of 3); lvs 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck and its LEF no antenna rules) | release run; `make drc-seeds`, runs/release-1.1.rst |
| Equivalence of the final netlist | proven | sign-off `equiv` 6 of 6 and `rtl` 6 of 6; own check EQUIVALENT with `scan_en` low | release run, `make equiv-layout` in it |
| Scan shift through every chain | pass | pass, 39,083 flops in 17 chains, the longest of 2,862 | `make scan-shift` in the release run |
| Four-state reset simulation | no control output unknown | pass on the RTL and the synthesized netlist; on the final netlist of the same layout too | `make reset-x` in the release run; `make reset-x-layout`, commit 7a3ca77 |
| Geometry above M7 or on a reserved M7 track | none | 0 of 189,731 M7 shapes on the 1,969 reserved tracks, none above M7 | `make check-gds` in the release run |
| SLVT share | at most 25% of instances | 16.6% of 156,946 | `make check-vt` in the release run |
| Outline | 378.000 x 151.200 um, at most 57,160 um2 | 378.000 x 151.200 um, 57,153.6 um2, 58.0% at the start; goals 2 of 2 | release run, `make check_floorplan` in it |
| Static IR drop per rail | at most 3% (21 mV) | VDD 2.86% (20.0 mV), VSS 2.84% (19.9 mV), both at bank 3's tag macro; own IR report passes both rails | release run, `make ir-report` in it |
| Power on the workload | part of the IR budget | 130.45 mW (macros 63.8, clock tree 29.2, flops 16.1, logic 8.0, repair buffers 6.9, clock gates 5.1) | release run |
| Instances | 118,024 synthesized (corrected planned size) | 119,454 synthesized; 156,930 placed cells | release run |
| Hand-off views | written and checked | LEF, GDS, Liberty at SS and FF, netlists, SPEF, SDC of both modes: every check passed | `make handoff` on the release build |
| CI on a fresh clone | within 180 minutes, aim 30 | 44 minutes (2,610 s) with its parts side by side, 28.8 of them the sign-off's routing and slack checks | runs/ci-fourth.rst, commit 3c32549 |

The whole sign-off takes about 3 hours from a clean checkout on this machine, so CI runs the parts that fit its budget (see `make ci` below).

Timing figures of the layout flow are its own analyses; the sign-off's timing is the flat timing of this one-level block.

## Releases

| Version | Sources | Layout | Sign-off |
|---|---|---|---|
| 1.1 | commit 8c5aad4 (tag `v1.1` on commit 0604280, which records it) | commit 7a3ca77 | SIGNOFF PASS at the release bars, runs/release-1.1.rst |
| 1.0 | commit 2b3af5b (tag `v1.0` was on commit e4fc83a) | commit ecd79fa | not signed off: SIGNOFF FAIL, IR drop and clock slew at TT open, runs/signoff-third.rst |

*Humenne-L1D Releases* gives each release's digests, open items and interface figures.

## RTL freeze

The RTL was frozen as of commit d3c0c41. Commit a3b9df8 then gated the macros' clocks, for a reason from the third whole sign-off's power report, and is now the last commit that changes rtl/. The outline fixed with it is 378.000 x 151.200 um, 58.0% of the core for the frozen netlist's cells and macros, and the locked limits hold the die area as a goal. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools named in tools/README.rst (synthesis, place and route, the simulator and the equivalence checker), OpenROAD, KLayout, Verilator, rumur for the models, and the `signoff` command, which is the project's sign-off. tools/ holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | the test command, with its parts side by side: function checks, coverage, mutants and the survivors' evidence, full-size placement held to the floorplan targets and the sign-off's feed points, the early constraint check, routing and repair to GDS, the router's verdict and the sign-off's slack on the routed layout, the GDS layer and SLVT checks, and equivalence of the last netlist |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off (about 3 hours at patience 9, most of it the constraint audit at SS) and the own checks (outside CI); `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record` makes the sign-off write runs/signoff.csv |
| `make digests` | the SHA-256 of the final DEF and netlist, and of the GDS with its write times cleared, for comparing rebuilds with the release list |
| `make drc-seeds drc-windows` | the deck DRC on four further draws of windows (`make -j 4`, outside CI), and the windows that each run and all of them checked |
| `make pin-table PIN_DEF=... PIN_LAYOUT=...` | writes the frozen pin table `flow/pins.tsv` from a layout's DEF (the committed table is release 1.1's, from its final DEF); `make floorplan-broken` shows the floorplan refusing a table that lacks a port or names no port |
| `make handoff` | writes and checks the hand-off views of the final layout in build/handoff/ (*Humenne-L1D Integration Notes*) |
| `make ir-report` | the IR drop per rail from the sign-off's ir results, with drop maps |
| `make power-report` | power by group, the clock tree by level, clock-gate coverage and estimated levers from a sign-off folder and its final layout (`SIGNOFF_OUT=`, `LAYOUT=`; `make power-report-broken` shows it failing) |
| `make grid-ir` | the router's own IR analysis of the placed design, for judging grid candidates |
| `make grid-ir-split` | the same analysis with the macros' and the cells' current apart, and with the cells of each channel removed (`make grid-ir-broken` shows it failing) |
| `make grid-straps` | a grid candidate with extra M6 or M7 straps in given boxes, in a folder of its own for `make place` |
| `make model` | the two Murphi models of the bank (outside CI, about five minutes) |
| `make reset-x scan-shift equiv` | the own checks: four-state reset simulation, scan shift through every chain, equivalence |
| `make stale-reads` | every bench run with a monitor that fails on a use of macro read data without an enabled read before it (outside CI; `make stale-reads-broken` shows it failing) |

`.ci/run` installs the system packages that CI uses and calls `make ci`. `build/` holds every generated file and is never committed.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench, its reference model, the AXI memory model and the macro models |
| model/ | the Murphi models of the messages and of the bank pipeline |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | the layout stages from floorplan to GDS, with their settings and the frozen pin table |
| scripts/ | the reduced-stack script, the floorplan check, the clock report, the GDS merge, the IR and power reports, the hand-off checks and the pictures |
| tests/ | the own checks and their inputs (tests/cases) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, the interface, the design review, the model-checking results and the integration notes |
| runs/ | the run table and the records of the runs that decided something |
| tools/ | the tool-specific scripts and command lines |

## Known weaknesses

- Static IR drop passes with about 1 mV to spare (20.0 mV against 21 mV), so any layout change that adds power must be judged with the sign-off's power and ir again, and a package or top-level drop up to the feed points would take the block over. All eight tag macros are the worst instances. Two thirds of the drop there comes from the macros' current, so a cut of standard-cell power reaches 18.9 mV only if it is spread like the cells' power or falls in the centre channels (*Humenne-L1D Specification*, section *IR budget*).
- Hold passes with 8.9 ps and setup with 8.9 ps at sign-off; the flow's own extracted setup slack is +1.5 ps.
- The sign-off's deck DRC checks a draw of 122 of the die's 608 windows, favouring the denser ones. The release run and four further draws (`make drc-seeds`) together checked 361 of the 608 windows (59.4%) of the die's windows, so chip-level DRC on the whole die remains the integrator's. 140,484 markers in 15 rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device. The SRAM macros are black boxes with typical timing views only, so macro paths, power and IR drop are estimates.
- The routing is fragile at the centre of the die, where the data macros of banks 3 and 4 stand back to back and only M6 crosses them. The netlist with the macro clock gates left 37 router violations at bank 3's pin edge until the placement thinned the cells beside every pin edge. The setup repair at global routing adds several thousand buffers for the detours.
- The macros' clock pins see up to 65 ps of slew at SS from their gates (44 ps at TT), read from the sign-off's timing tables of `--only clocks` on the same layout. The sign-off's clock slew check counts register clock pins only.
- The testbench's macro models no longer show a read of stale read data as unknown values, because the gates remove the idle edges. `make stale-reads` (outside CI) checks the read paths that it knows of: tag words in the data stage, and loads, executes and victim captures in the row stage.
- The whole sign-off takes about three hours from a clean checkout, most of it the constraint audit of both modes at SS, so CI runs only the checks that fit its budget; the record check is therefore not run in CI. CI takes about 44 minutes against its 30-minute aim, of which the sign-off's routing check on the routed layout takes 28 minutes one strip after another (runs/ci-fourth.rst).
- The scan chains are unbalanced, from 1,268 flops (bank 3's slice) to 2,862 (bank 2's), so a load takes 28.62 us where balanced chains would take 24.40 us. The chains were not restitched for release 1.1.
- A GDS stream carries its write time, so a rebuilt GDS differs from an earlier one in its file digest. Builds are compared by the digest with the write times cleared (`make digests`).
- The clock tree and its gates take 34.3 mW on the workload. Every inferred gate is an SLVT `ICGx8DC`, and nearly all of them drive a single SLVT buffer of BUFx12f to BUFx24, although the tree builder is given LVT BUFx4 to BUFx16f, and smaller cells there would save about 11.7 mW by the estimate in *Humenne-L1D Specification*, section *Power by group*. The tree builder's call on the taps chooses those sizes. A candidate layout that holds the gated branches at their own sizes drew about 117.5 mW, but it broke the 52 ps leaf slew margin beside banks 3 and 4 and moved the insertion mean at SS by 22.2 ps, and it is not taken (runs/clock-size-candidate.rst).
- Four mutants survive the bench. None changes what the ports show in a zero-delay simulation beyond timing that the specification leaves free. *Humenne-L1D Design Review*, section *Mutant survivors*, gives the reason for each, and `make mutant-survivors` (in CI) reruns the evidence; the equivalence checker gave no answer on three of them.
- About 24,000 inverters stay at the outputs of the QN-only scan flops, since two synthesis trials absorbed none (*Humenne-L1D Specification*, section *Outline*).
