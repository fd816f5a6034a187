# Humenne-L1D

Humenne-L1D is the shared L1 data cache with near-data atomics of one GPU compute cluster. Eight cores send loads, stores and atomics (32- and 64-bit add, signed and unsigned min and max, compare-swap) through a request crossbar to eight line-interleaved banks, each with a 256x128 data macro and a 32x46 tag macro, and a response crossbar returns one response per request. Misses, victims and flushes move over a 256-bit AXI4 manager, and configuration, flush and error counters sit behind a register port on its own clock. The block is built flat as `humenne_l1d` on ASAP7 with M8 and M9 removed, at 1.1 GHz.

![Routed layout](runs/routed_layout.png)

The picture is the final layout of commit ecd79fa (378.000 x 151.200 um): eight data macros in facing pairs at mid-height with the tag macros in the channels between them, cores 0 to 3 on the north edge, cores 4 to 7 on the south edge, AXI on the east and the register port, clocks and scan on the west. The wiring covers most of it.

## Status

The design is **not signed off**. The third whole sign-off, from a clean checkout, ends SIGNOFF FAIL with 25 checks passed: static IR drop is over its limit on both rails, 5 register clock pins are 8.8 ps over the 60 ps clock slew limit at TT, and the record has no reference yet. Each is listed in `signoff/pending`. Figures below come from the third whole sign-off (runs/signoff-third.rst), `make signoff` in a clean checkout of commit 2b3af5b, whose flow rebuilt the layout of commit ecd79fa exactly, unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | at least 7.99 loads per cycle | 8.000 | bench `+test=workload`, commit b389a6c |
| Load hit, request port to response port | at most 7 cycles | 6 (stores and atomics 7) | bench `+test=latency`, commit b389a6c |
| Bench, coverage, mutants | pass | pass (4 survivors, each rerun by `make mutant-survivors`) | runs/signoff-third.rst |
| Core clock at SS with 5% OCV | 909 ps, slack at least 0 | met in `func` and `shift` (sign-off slack 42 of 42 items; flow extracted +3.6 ps) | runs/signoff-third.rst |
| Hold at FF | slack at least 0 | +8.8 ps in `func` and `shift` | runs/signoff-third.rst |
| Port buffers, slew, capacitance | every data port buffered, slew at most 320 ps | electrical 13 of 13 items (16 unbuffered ports in commit 78c8a74) | runs/signoff-third.rst |
| Constraints, exceptions, clocks | judged in every mode | sdc, exceptions and constrained pass; clocks fails on slew at TT, 68.8 ps on 5 of 39,097 register clock pins against 60 ps: **open**; port-register skew 44.7 ps at FF against 45.5 ps | runs/signoff-third.rst |
| Router DRC, deck DRC, LVS | none | routing 6 of 6, drc 3 of 3, lvs 7 of 7 (the kit's LEF has no antenna rules) | runs/signoff-third.rst |
| Equivalence of the final netlist | proven | sign-off `equiv` and `rtl` pass; own check EQUIVALENT | runs/signoff-third.rst, `make equiv-layout` |
| Scan shift through every chain | pass | pass, 39,083 flops in 17 chains | `make scan-shift`, commit ecd79fa |
| Four-state reset simulation | no control output unknown | pass (RTL, synthesized and final netlist) | `make reset-x reset-x-layout`, commit ecd79fa |
| Geometry above M7 or on a reserved M7 track | none | 0 shapes on the 1,969 reserved tracks, none above M7 | `make check-gds`, commit ecd79fa |
| SLVT share | at most 25% of instances | 15.3% | `make check-vt`, commit ecd79fa |
| Outline | 378.000 x 151.200 um, at most 57,160 um2 | 378.000 x 151.200 um, 57,153.6 um2, 58.0% at the start | `make check_floorplan` |
| Static IR drop per rail | at most 3% (21 mV) | VDD 3.93% (27.5 mV), VSS 3.89% (27.3 mV), both at bank 4's tag macro: **open** | runs/signoff-third.rst, runs/ir/ir-report-ecd79fa.rst |
| Power on the workload | part of the IR budget | 157.6 mW (macros 86.4, clock tree 28.3, flops 18.1, logic 11.4, repair buffers 7.4, clock gates 4.8) | runs/signoff-third.rst |
| Instances | 118,024 synthesized (corrected planned size) | 151,326 routed, taps aside (164,990 in the first layout) | runs/closure-third.rst |
| CI on a fresh clone | within 180 minutes | 64 minutes (`.ci/run`, commit 2c8bf13) | runs/ci-third.rst |

Release 1.0 (tag `v1.0`) is this state, handed off from the layout of commit ecd79fa with the open items above. It is not signed off, so `signoff run --release` was not run, since its bars allow no open item.

Timing figures of the layout flow are its own analyses; the sign-off's timing is the flat timing of this one-level block. The open items, each with its figure, are in `signoff/pending`.

## RTL freeze

The RTL is frozen as of commit d3c0c41, the last commit that changes rtl/. The outline fixed with it is 378.000 x 151.200 um, 58.0% of the core for the frozen netlist's cells and macros, and the locked limits hold the die area as a goal. Later RTL changes need a reason from a report, a review or a failing test.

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

- Static IR drop is the main physical miss, 27.5 mV (VDD) and 27.3 mV (VSS) against 21 mV. All eight tag macros are the worst instances of both rails. On the worst path about 8 mV falls at the feed contact (one 0.032 um M7 track and the V6 cuts under it, at up to 8 mA a point), about 10 mV in M6 from the feed column and 6.5 mV in M7. Denser M6 over the macro row costs the tracks that the crossing buses need, and a trial that moved the tag macros onto the feed columns gained 1 mV (*Humenne-L1D Specification*, sections *IR budget* and *Track budget*). The power would have to fall to about 120 mW with this grid, and the clock tree, at 28.3 mW in 5,582 buffers of about seven flops each, is the next item.
- The sign-off's `record` check has no runs/signoff.csv to compare, since no whole run has been clean.
- The router needs several calls over the centre banks' data macros, where M6 is busiest, and the setup repair at global routing adds about 16,000 buffers for the detours.
- The whole sign-off takes about three hours from a clean checkout on this machine, most of it the constraint audit of both modes at SS, so CI runs only the checks that fit its budget.
- The clock tree aims its leaves at 70 ps of slew at SS, and five routed leaf nets exceed the 60 ps limit at TT. The repair stage does not look at clock slew. Port-register skew passes with 0.8 ps to spare at FF.
- The clock tree has 4,456 leaf buffers, 1,701 of them with fewer than five registers, and takes 28.3 mW.
- Four mutants survive the bench. None changes what the ports show in a zero-delay simulation beyond timing that the specification leaves free. *Humenne-L1D Design Review*, section *Mutant survivors*, gives the reason for each, and `make mutant-survivors` (in CI) reruns the evidence; the equivalence checker gave no answer on three of them.
- About 24,000 inverters stay at the outputs of the QN-only scan flops, since two synthesis trials absorbed none (*Humenne-L1D Specification*, section *Outline*).
