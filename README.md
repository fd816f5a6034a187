# Humenne-L1D

Humenne-L1D is the shared L1 data cache with near-data atomics of one GPU compute cluster. Eight cores send loads, stores and atomics (32- and 64-bit add, signed and unsigned min and max, compare-swap) through a request crossbar to eight line-interleaved banks, each with a 256x128 data macro and a 32x46 tag macro, and a response crossbar returns one response per request. Misses, victims and flushes move over a 256-bit AXI4 manager, and configuration, flush and error counters sit behind a register port on its own clock. The block is built flat as `humenne_l1d` on ASAP7 with M8 and M9 removed, at 1.1 GHz.

![Routed layout](runs/routed_layout.png)

The picture is the final layout of commit 7a3ca77 (378.000 x 151.200 um): eight data macros in facing pairs at mid-height with the tag macros in the channels between them, cores 0 to 3 on the north edge, cores 4 to 7 on the south edge, AXI on the east and the register port, clocks and scan on the west. The wiring covers most of it.

## Status

The design is **not signed off**. The third whole sign-off (runs/signoff-third.rst, `make signoff` in a clean checkout of commit 2b3af5b, layout of commit ecd79fa) ended SIGNOFF FAIL with 25 checks passed, failing on static IR drop and on clock slew at TT. Since then each SRAM macro is clocked through a clock gate enabled by its chip enable (commit a3b9df8), which cut the workload's power from 157.6 to 130.4 mW, and the layout was rebuilt (commit 7a3ca77). On the new layouts the sign-off's power and ir, routing, slack and electrical were run alone (runs/closure-fourth.rst, runs/signoff-fourth-partial.rst), and IR drop now passes on both rails. No whole sign-off has been run on the new layout, so the clock slew row stays in `signoff/pending` unjudged, and the rows below that name the third sign-off are figures of the layout of commit ecd79fa. `signoff/pending` also lists the record, which has no reference yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | at least 7.99 loads per cycle | 8.000 | bench `+test=workload`, commit b389a6c; sign-off bench on commit a3b9df8 |
| Load hit, request port to response port | at most 7 cycles | 6 (stores and atomics 7) | bench `+test=latency`, commit b389a6c |
| Bench, coverage, mutants | pass | pass (4 survivors, each rerun by `make mutant-survivors`) | sign-off `--only` on the RTL of commit a3b9df8 |
| Macro read data used only after an enabled read | no stale use | 0 stale uses in the 12 bench runs (153,422 tag and 143,868 row uses) | `make stale-reads`, commit 7c0a1a1 |
| Core clock at SS with 5% OCV | 909 ps, slack at least 0 | met in `func` and `shift`, +8.9 ps in `func` at SS (sign-off slack 42 of 42 items; flow extracted +1.5 ps) | runs/signoff-fourth-partial.rst |
| Hold at FF | slack at least 0 | +8.9 ps in `func` and `shift` at FF | runs/signoff-fourth-partial.rst |
| Port buffers, slew, capacitance | every data port buffered, slew at most 320 ps | electrical 13 of 13 items, worst slew 307 ps | runs/signoff-fourth-partial.rst |
| Constraints, exceptions, clocks | judged in every mode | on the layout of commit ecd79fa: sdc, exceptions and constrained pass; clocks fails on slew at TT, 68.8 ps on 5 of 39,097 register clock pins against 60 ps: **open**, not judged on the new layout, whose repair stage finds no clock leaf above 52 ps at SS | runs/signoff-third.rst, runs/closure-fourth.rst |
| Router DRC | none | routing 6 of 6 items | runs/signoff-fourth-partial.rst |
| Deck DRC, LVS | none | drc 3 of 3, lvs 7 of 7 on the layout of commit ecd79fa (the kit's LEF has no antenna rules); not run on the new layout | runs/signoff-third.rst |
| Equivalence of the final netlist | proven | own check EQUIVALENT; sign-off `equiv` and `rtl` passed on the layout of commit ecd79fa | `make equiv-layout`, commit 7a3ca77 |
| Scan shift through every chain | pass | pass, 39,083 flops in 17 chains | `make scan-shift`, commit 7a3ca77 |
| Four-state reset simulation | no control output unknown | pass (final netlist) | `make reset-x-layout`, commit 7a3ca77 |
| Geometry above M7 or on a reserved M7 track | none | 0 shapes on the 1,969 reserved tracks, none above M7 | `make check-gds`, commit 7a3ca77 |
| SLVT share | at most 25% of instances | 16.6% | `make check-vt`, commit 7a3ca77 |
| Outline | 378.000 x 151.200 um, at most 57,160 um2 | 378.000 x 151.200 um, 57,153.6 um2, 58.0% at the start | `make check_floorplan` |
| Static IR drop per rail | at most 3% (21 mV) | VDD 2.86% (20.0 mV), VSS 2.84% (19.9 mV), both at bank 3's tag macro | sign-off `--only power,ir` on the layout of commit 7c0a1a1, runs/ir/ir-report-7c0a1a1.rst |
| Power on the workload | part of the IR budget | 130.4 mW (macros 63.8, clock tree 29.2, flops 16.2, logic 8.0, repair buffers 6.9, clock gates 5.1) | sign-off `--only power,ir` on the layout of commit 7c0a1a1 |
| Instances | 118,024 synthesized (corrected planned size) | 119,470 synthesized with the macros' clock gates; 163,097 after the repair stage, taps included (157,477 on the layout of commit ecd79fa) | runs/closure-fourth.rst |
| CI on a fresh clone | within 180 minutes | 64 minutes (`.ci/run`, commit 2c8bf13) | runs/ci-third.rst |

The layout of commit 7a3ca77 differs from that of commit 7c0a1a1 only in the repair stage, which reran from the same routed database, so power and IR were not run again on it.

Release 1.0 (tag `v1.0`) is the state of the third whole sign-off, handed off from the layout of commit ecd79fa with its open items, IR drop among them. It is not signed off, so `signoff run --release` was not run, since its bars allow no open item.

Timing figures of the layout flow are its own analyses; the sign-off's timing is the flat timing of this one-level block. The open items, each with its figure, are in `signoff/pending`.

## RTL freeze

The RTL was frozen as of commit d3c0c41. Commit a3b9df8 then gated the macros' clocks, for a reason from the third whole sign-off's power report, and is now the last commit that changes rtl/. The outline fixed with it is 378.000 x 151.200 um, 58.0% of the core for the frozen netlist's cells and macros, and the locked limits hold the die area as a goal. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools named in tools/README.rst (synthesis, place and route, the simulator and the equivalence checker), OpenROAD, KLayout, Verilator, rumur for the models, and the `signoff` command, which is the project's sign-off. tools/ holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage, mutants and the survivors' evidence, full-size placement held to the floorplan targets and the sign-off's feed points, the early constraint check, routing and repair to GDS, the router's verdict and the sign-off's slack on the routed layout, the GDS layer and SLVT checks, and equivalence of the last netlist |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off (about three hours at patience 9, most of it the constraint audit at SS) and the own checks (outside CI) |
| `make handoff` | writes and checks the hand-off views of the final layout in build/handoff/ (*Humenne-L1D Integration Notes*) |
| `make ir-report` | the IR drop per rail from the sign-off's ir results, with drop maps |
| `make grid-ir` | the router's own IR analysis of the placed design, for judging grid candidates |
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
| flow/ | the layout stages from floorplan to GDS, with their settings |
| scripts/ | the reduced-stack script, the floorplan check, the clock report, the GDS merge, the IR and power reports, the hand-off checks and the pictures |
| tests/ | the own checks and their inputs (tests/cases) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, the interface, the design review, the model-checking results and the integration notes |
| runs/ | the run table and the records of the runs that decided something |
| tools/ | the tool-specific scripts and command lines |

## Known weaknesses

- No whole sign-off has been run on the layout with the macros' clock gates. Its clocks, sdc, exceptions, constrained, drc, lvs, gatesim, crossings and the other checks outside the partial runs are judged only on the layout of commit ecd79fa.
- Static IR drop passes with about 1 mV to spare (20.0 mV against 21 mV), so any layout change that adds power must be judged with the sign-off's power and ir again. All eight tag macros are still the worst instances. The figures are of the layout of commit 7c0a1a1, not rerun on the repair stage of commit 7a3ca77.
- The routing is fragile at the centre of the die, where the data macros of banks 3 and 4 stand back to back and only M6 crosses them. The netlist with the macro clock gates left 37 router violations at bank 3's pin edge until the placement thinned the cells beside every pin edge. The setup repair at global routing adds several thousand buffers for the detours.
- The macros' clock pins see about 77 ps of slew at SS from their gates. The sign-off's clock slew check counts register clock pins only, and the macro timing views are typical only.
- The testbench's macro models no longer show a read of stale read data as unknown values, because the gates remove the idle edges. `make stale-reads` (outside CI) checks the read paths that it knows of: tag words in the data stage, and loads, executes and victim captures in the row stage.
- The sign-off's `record` check has no runs/signoff.csv to compare, since no whole run has been clean.
- The whole sign-off takes about three hours from a clean checkout on this machine, most of it the constraint audit of both modes at SS, so CI runs only the checks that fit its budget.
- Port-register skew passed with 0.8 ps to spare at FF on the layout of commit ecd79fa, and has not been judged on the new layout.
- The clock tree takes 29.2 mW; 1,866 clock gates each drive their own branch.
- Four mutants survive the bench. None changes what the ports show in a zero-delay simulation beyond timing that the specification leaves free. *Humenne-L1D Design Review*, section *Mutant survivors*, gives the reason for each, and `make mutant-survivors` (in CI) reruns the evidence; the equivalence checker gave no answer on three of them.
- About 24,000 inverters stay at the outputs of the QN-only scan flops, since two synthesis trials absorbed none (*Humenne-L1D Specification*, section *Outline*).
