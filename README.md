# Humenne-L1D

Humenne-L1D is the shared L1 data cache with near-data atomics of one GPU compute cluster. Eight cores send loads, stores and atomics (32- and 64-bit add, signed and unsigned min and max, compare-swap) through a request crossbar to eight line-interleaved banks, each with a 256x128 data macro and a 32x46 tag macro, and a response crossbar returns one response per request. Misses, victims and flushes move over a 256-bit AXI4 manager, and configuration, flush and error counters sit behind a register port on its own clock. The block is built flat as `humenne_l1d` on ASAP7 with M8 and M9 removed, at 1.1 GHz.

![Routed layout](runs/routed_layout.png)

The picture is the final layout of commit 78c8a74 (378.000 x 151.200 um): eight data macros in facing pairs at mid-height with the tag macros in the channels between them, cores 0 to 3 on the north edge, cores 4 to 7 on the south edge, AXI on the east and the register port, clocks and scan on the west. The wiring covers most of it.

## Status

The design is **not signed off**. Figures below come from the layout of commit 78c8a74 unless a row names another commit. The second whole sign-off (runs/signoff-second.rst) was still running when this was written. By then hold, slew, equivalence, the RTL match, placement, grid, crossings, LVS and power had passed; setup at SS misses by 17.4 ps on 29 AXI input paths, 16 ports still meet logic without a buffer, static IR drop is 3.98% (VDD) and 6.80% (VSS) against 3%, and the constraint audit, DRC and routing checks had not ended. Gate-level simulation of the final netlist had passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | at least 7.99 loads per cycle | 8.000 | bench `+test=workload`, commit b389a6c |
| Load hit, request port to response port | at most 7 cycles | 6 (stores and atomics 7) | bench `+test=latency`, commit b389a6c |
| Bench, coverage, mutants | pass | pass (lines and branches over 90%; 4 survivors, see below) | `make function coverage mutants`; sign-off bench and coverage of commit 78c8a74 |
| Core clock at SS with 5% OCV | 909 ps, slack at least 0 | flow extracted +0.6 ps; sign-off -17.4 ps on 29 AXI input paths: open | runs/closure-second.rst |
| Hold at FF | slack at least 0 | flow extracted +9.8 ps; sign-off +9.4 ps in `func` and `shift` | runs/closure-second.rst |
| Port buffers | every data port | 16 ports still meet logic directly (40 in the first layout): open | runs/signoff-second.rst |
| Port-register skew | within 5% of the period (45.5 ps) | 26.8 ps at SS, 25.0 ps at FF (flow's clock report after the repair stage) | runs/closure-second.rst |
| Slew | at most 320 ps | sign-off 0 pins over, no capacitance violation (45 pins in the first layout) | runs/closure-second.rst |
| Router DRC and antennas | none | 0 and 0 (the kit's LEF has no antenna rules) | runs/closure-second.rst |
| Equivalence of the final netlist | proven | EQUIVALENT (own check and the sign-off's `equiv` and `rtl`) | `make equiv-layout`, runs/signoff-second.rst |
| Scan shift through every chain | pass | pass, 39,083 flops in 17 chains | `make scan-shift` |
| Four-state reset simulation | no control output unknown | pass | `make reset-x reset-x-layout` |
| Geometry above M7 or on a reserved M7 track | none | 0 shapes on the 1,969 reserved tracks, none above M7 | `make check-gds` |
| SLVT share | at most 25% of instances | 15.7% | `make check-vt` |
| Outline | 378.000 x 151.200 um, at most 57,160 um2 | 378.000 x 151.200 um, 57,153.6 um2, 58.0% at the start | `make check_floorplan` |
| Static IR drop per rail | at most 3% (21 mV) | VDD 3.98% (27.9 mV), VSS 6.80% (47.6 mV), both at bank 4's tag macro: open (first layout 7.18% and 9.51%) | runs/signoff-second.rst |
| Power on the workload | part of the IR budget | 158.8 mW (macros 86.3, clock tree 29.5, flops 18.2, logic and buffers 20.1, clock gates 4.7) | runs/signoff-second.rst |
| Instances | 118,024 synthesized (corrected planned size) | 153,231 routed, taps aside (164,990 in the first layout) | runs/closure-second.rst |

Timing figures of the layout flow are its own analyses; the sign-off's timing is the flat timing of this one-level block. The open items, each with its figure, are in `signoff/pending`.

## RTL freeze

The RTL is frozen as of commit d3c0c41, the last commit that changes rtl/. The outline fixed with it is 378.000 x 151.200 um, 58.0% of the core for the frozen netlist's cells and macros, and the locked limits hold the die area as a goal. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools named in tools/README.rst (synthesis, place and route, the simulator and the equivalence checker), OpenROAD, KLayout, Verilator, rumur for the models, and the `signoff` command, which is the project's sign-off. tools/ holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants, full-size placement held to the floorplan targets and the sign-off's feed points, the early constraint check, routing and repair to GDS, the router's verdict and the sign-off's slack on the routed layout, the GDS layer and SLVT checks, and equivalence of the last netlist |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off (about three hours at patience 9, most of it the constraint audit of `func` at SS) and the own checks (outside CI) |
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

- Static IR drop is the main physical miss. The grid now feeds each rail on its own M6 strap, with M6 every 5 um over the macro row and M7 pairs every 0.384 um, which took the sign-off's drop from 50.3 to 27.9 mV (VDD) and from 66.6 to 47.6 mV (VSS) against 21 mV. Both the local and the mesh part are over their allowances at the measured 159 mW, and denser M6 over the macro row costs the tracks that the crossing buses need (*Humenne-L1D Specification*, sections *IR budget* and *Track budget*). Power would have to fall below about 100 mW with this grid, and the clock tree (29.5 mW) is the next item.
- The router needs several calls over the centre banks' data macros, where M6 is busiest, and the setup repair at global routing adds about 16,000 buffers for the detours.
- The whole sign-off takes about three hours at this size, most of it the constraint audit of `func` at SS, so CI runs only the checks that fit its budget. CI was not run on a fresh clone in the work that led to commit 78c8a74 (the machine was taken by the whole sign-off); the CI run of commit 40f63a5 passed in 78 minutes, and this commit adds the sign-off's slack check (about 20 minutes) and the router's extra calls.
- Four mutants survive the bench. None changes what the ports show in a zero-delay simulation beyond timing that the specification leaves free. *Humenne-L1D Design Review*, section *Mutant survivors*, gives the reason for each and how it was shown; the equivalence checker gave no answer on three of them.
- About 24,000 inverters stay at the outputs of the QN-only scan flops, since two synthesis trials absorbed none (*Humenne-L1D Specification*, section *Outline*).
