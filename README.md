# Humenne-L1D

Humenne-L1D is the shared L1 data cache with near-data atomics of one GPU compute cluster. Eight cores send loads, stores and atomics (32- and 64-bit add, signed and unsigned min and max, compare-swap) through a request crossbar to eight line-interleaved banks, each with a 256x128 data macro and a 32x46 tag macro, and a response crossbar returns one response per request. Misses, victims and flushes move over a 256-bit AXI4 manager, and configuration, flush and error counters sit behind a register port on its own clock. The block is built flat as `humenne_l1d` on ASAP7 with M8 and M9 removed, at 1.1 GHz.

![Placed floorplan](runs/placed_layout.png)

The picture is the placed design of commit 6437405: eight data macros in facing pairs at mid-height, the tag macros in the channels between them, cores 0 to 3 on the north edge, cores 4 to 7 on the south edge, AXI on the east and the register port, clocks and scan on the west.

## Status

The design is **not signed off**. The RTL, testbench, models, constraints and the flow through routing and GDS are in place at full size. The first whole sign-off (runs/signoff-first.rst) passed 19 checks; IR drop, one 1.1 ps hold path, 45 slew pins and 40 unbuffered AXI ports are open, and four timing checks were not judged because the timer's session did not finish in its time-out. The open items, each with its figure, are in `signoff/pending` and below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | at least 7.99 loads per cycle | 8.000 | bench `+test=workload`, commit b389a6c |
| Load hit, request port to response port | at most 7 cycles | 6 (stores and atomics 7) | bench `+test=latency`, commit b389a6c |
| Bench, coverage, mutants | pass | pass (lines and branches over 90%; 4 survivors, see below) | `make function coverage mutants`, commit b389a6c |
| Core clock at SS with 5% OCV | 909 ps, slack at least 0 | placed +23.3 ps (commit 6437405); sign-off setup +21.5 ps (commit 11b3eca) | runs/placement-first.rst, runs/routing-first.rst |
| Hold at FF | slack at least 0 | -1.1 ps on one path at sign-off: open (commit 11b3eca) | runs/signoff-first.rst |
| Port-register skew | within 5% of the period (45.5 ps) | 17.3 ps at SS, 13.5 ps at FF (commit 11b3eca) | runs/routing-first.rst |
| Router DRC and antennas | none | 0 and 0 (commit 11b3eca; the kit's LEF has no antenna rules) | runs/routing-first.rst |
| Geometry above M7 or on a reserved M7 track | none | 0 shapes on the 1,998 reserved tracks, none above M7 (commit 11b3eca) | `make check-gds`, runs/routing-first.rst |
| SLVT share | at most 25% of instances | 15.0% of the routed netlist (commit 11b3eca) | `make check-vt`, runs/routing-first.rst |
| Outline | 2.5:1 at 58% starting utilization | 383.616 x 153.360 um (2.501:1), 56.3% | runs/placement-first.rst |
| Static IR drop per rail | at most 3% (21 mV) | VDD 7.18% (50.3 mV), VSS 9.51% (66.6 mV): open | sign-off ir, commit 11b3eca, runs/signoff-first.rst |
| Instances | about 85,000 planned | 118,024 synthesized (commit d3c0c41), 164,990 routed, taps aside (commit 11b3eca) | runs/synthesis-first.rst |

All figures come from the commits named in the table. Timing figures of the layout flow are its own analyses; the sign-off's timing is the flat timing of this one-level block.

## RTL freeze

The RTL is frozen as of commit d3c0c41, the last commit that changes rtl/. The 2.5:1 outline at 58% starting utilization of its synthesized area, grown to the 40 um grid of feed points, is a die of 383.616 x 153.360 um, 58,831 um2; the sign-off configuration holds it as a goal. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools named in tools/README.rst (synthesis, place and route, the simulator and the equivalence checker), OpenROAD, KLayout, Verilator, rumur for the models, and the `signoff` command, which is the project's sign-off. tools/ holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants, full-size placement held to the floorplan targets, the early constraint check, routing to GDS, the router's verdict, the GDS layer and SLVT checks, and equivalence of the last netlist |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off and the own checks (outside CI) |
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
| scripts/ | the reduced-stack script, the floorplan check, the clock report, the GDS merge and the pictures |
| tests/ | the own checks and their inputs (tests/cases) |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the specification, the interface, the design review and the model-checking results |
| runs/ | the run table and the records of the runs that decided something |
| tools/ | the tool-specific scripts and command lines |

## Known weaknesses

- Four mutants survive the bench. Three change no port behaviour that a zero-delay simulation can see (an inverted clock on a refill slot's gate, a reset value that is always overwritten, a valid flag that the AXI manager never samples). The fourth only moves one replay by a cycle, which the specification does not fix. *Humenne-L1D Design Review*, section *Mutant survivors*, gives the reason for each and how it was shown.
- The instance count is well above the planned 85,000 (see runs/synthesis-first.rst), and the whole sign-off needs most of the machine's memory at this size.
