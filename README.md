# Humenne-L1D

Humenne-L1D is the shared L1 data cache with near-data atomics of one GPU compute cluster. Eight cores send loads, stores and atomics (32- and 64-bit add, signed and unsigned min and max, compare-swap) through a request crossbar to eight line-interleaved banks, each with a 256x128 data macro and a 32x46 tag macro, and a response crossbar returns one response per request. Misses, victims and flushes move over a 256-bit AXI4 manager, and configuration, flush and error counters sit behind a register port on its own clock. The block is built flat as `humenne_l1d` on ASAP7 with M8 and M9 removed, at 1.1 GHz.

![Routed layout](runs/routed_layout.png)

The picture is the final layout of release 1.2, that of commit 2d613d6 (378.000 x 151.200 um): eight data macros in facing pairs at mid-height with the tag macros in the channels between them, cores 0 to 3 on the north edge, cores 4 to 7 on the south edge, AXI on the east and the register port, clocks and scan on the west. The wiring covers most of it.

## Status

The sources build the layout of commit 08eeeda from the RTL of commit d494eb1. It is **not signed off**: no whole sign-off has reached its verdict on it, since a whole run takes more than five hours on this machine. **Release 1.2 (tag `v1.2`) is the signed-off release**; release 1.3 is not released. A sign-off run of every check but the constraint audit's (sdc, constrained, exceptions, clocks), levels and record, started in a clean checkout of commit 08eeeda on its build, passed all 26 checks that it ran (lock, design, size, bench, structure, coverage, placement, grid, equiv, mutants, crossings, frozen, rtl, gatesim, lvs, drc on 122 windows, power, macros, ir, electrical, parasitics, slack 42 of 42, corners, routing 6 of 6, goals 6 of 6 and faults) and ended SIGNOFF PARTIAL (runs/signoff-08eeeda.rst).

The figures below are of that layout, built at `THREADS=8` (final DEF `0ccd34eb...`, netlist `26ff5dca...`, GDS `ed5f1db9...`, by `make digests`). The sign-off figures are of the run named above, the others of the flow's reports and the own checks on the same build.

| Release 1.3 target | Target | Layout of commit 08eeeda | Release 1.2 |
|---|---|---|---|
| Setup at SS, both modes, sign-off | at least +10 ps | +10.7 ps (`func`, `axi_rdata[207]` into `u_axi_manager.r_data_q[0][207]`), +152.4 ps (`shift`) | +8.6 ps |
| Hold at FF, both modes, sign-off | at least +10 ps | +14.5 ps (`func`; a bank 6 row register into its data macro) | +5.9 ps |
| Hand-off views timed as delivered, SS and FF, both modes | no negative slack, no unclocked register | worst setup +3.89 ps (`func` at SS), worst hold +16.59 ps (FF), 0 of 39,461 register clock pins unclocked; models +8.30 / +18.16 ps (`make handoff` checks of the views, timing and models; its equivalence step was not run again on this layout; `make equiv-layout` proves the same netlist) | -1.08 ps setup |
| Skew of `clk_core` at SS | at most 80 ps | 75.8 ps (`make clock-check`) | 162.6 ps |
| Flop clock-pin slew at SS; port registers from the mean at FF | at most 52 ps; at most 40 ps | 51.9 ps; 27.7 ps | 51.2 ps; 27.9 ps |
| Mean insertion of `clk_core`, flow's clock report | at most 544.6 ps SS and 337.3 ps FF | 478.3 / 296.8 ps, 65.3 / 39.5 ps below release 1.2 (`make clock-check`; an interface change, integration notes, *Clocks*) | 543.6 / 336.3 ps |
| 16 `clk_core` scan chains | within 2% of their mean, at most 2,489 flops | 2,461 to 2,462 flops, 24.62 us a load (`make check_floorplan`, `make scan-shift`) | 1,276 to 2,860, 28.60 us |
| Spare cells | about 1%, a spare of each kind within about 20 um | 148 clusters, 1,628 gates and 296 tie cells, every logic cell within 18.87 um (`make check_floorplan CHECK_LAYOUT=final`) | none |
| Power on the workload; static IR drop | at most 117 mW; at most 2.7% a rail | 112.42 mW by the power check's instance table with the 34.4 mW that the configuration adds for the macros (macros 64.92, clock tree 16.58, flops 14.96, repair buffers 6.93, logic 5.83, clock gates 1.82, hold buffers 0.70, port buffers 0.67, by `scripts/power_groups.py`); VDD 2.38% (16.6 mV), VSS 2.31% (16.2 mV), both at bank 3's tag macro (ir 2 of 2, `make ir-report`) | 115.91 mW; 2.43% / 2.36% |
| Pins, pin order, outline | release 1.1's | frozen 3 of 3 | held |
| CI on a fresh clone | within 180 minutes | no trial on this layout; its layout stages take about 45 minutes | 58 minutes |
| GDS | the same file digest on every build | two merges of the final DEF gave the same file (`make gds-repeat`) | differs by write time |

The margins and their derivation are in *Humenne-L1D Specification*, section *Release 1.3*; runs/clock-insertion-1.3.rst records how this layout was reached. Open on this layout:

- No whole sign-off verdict: sdc, constrained, exceptions, clocks, levels and record have not judged this layout, and runs/signoff.csv holds release 1.2's figures (signoff/pending). The constraint files are those of commit e954764, on whose layout a run of sdc, constrained, exceptions and clocks alone passed all four (runs/signoff-e954764.rst); clocks judges the tree and was not run on this one.
- Setup at sign-off is +10.7 ps, 0.7 ps above the +10 ps goal, on the AXI read data inputs, whose capture registers at the east edge arrive early at SS and late at FF against the register that the port budgets count from, so their hold cells take most of their setup budget; the hand-off views read +3.89 ps.
- The mean insertion of `clk_core` is 65.3 ps lower at SS and 39.5 ps lower at FF than release 1.2's, so a top level balanced to release 1.2 must take this layout's timing models and figures; skew is 75.8 ps against the 80 ps target, up from 62.0 ps on the layout of e954764, because the taps are delayed in steps of about 20 ps.
- The equivalence checker relates no register behind a copy of a clock gate to the RTL, so the own proof of a layout netlist takes two steps through the netlist with the copies folded back (`make equiv-layout`, `make equiv-copies-broken`). The sign-off's equiv and rtl checks take the netlist in one step.
- Release 1.3 is not released: no whole sign-off verdict, no clean-clone run at the release bars, no release list entry and no tag. No CI trial has run on this layout.
- The sign-off's crossings check does not judge reset-domain crossings, so `make reg-block` stands in for it and signoff/pending lists the item with a tool reason.
- Placement times the AXI outputs with 100 ps more output delay than the constraints, because their registers launch late on the built tree and placement sees ideal clocks; without it the AW address registers were placed up to 230 um from their pins and missed by up to 79 ps after repair.
- Over the data macros of banks 3 and 4 no M6 track is free from one side to the other. The repair stage leads nets that the router took round the macros along the south end of the macro row through buffers that it keeps (17 nets on this layout).
- The response queues' head registers (592 flops) load in every cycle in which the head is free, so they run on the clock in most cycles; their enable carries the late pop of the response crossbar, and no gate was tried on them.
- The hand-off's `shift` constraints hold the scan enable at its loads and leave the clock gates' test enables free with a false path, which stands for the mode's constant scan enable rather than a proof or a testbench assertion.

### Release 1.2

Release 1.2 is **signed off at the release bars** with both power-recovery targets met. `make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in a fresh clone of commit 49fae32 beside the locked limits and testbench, rebuilt the layout of commit 2d613d6 from the RTL and gave **SIGNOFF PASS** (12,314 s in all) with 31 checks passed (lock, frozen and record compared, record 25 of 25, the planted moved pin caught, goals 4 of 4) and antenna, rebuilt and levels not applicable. Every own check that `make signoff` runs after it passed, and `make handoff` on the CI build of the same layout wrote and checked every view. `signoff/pending` is empty. The record of the run is runs/release-1.2.rst, and the release list is *Humenne-L1D Releases* (doc/releases.rst).

Release 1.2 recovers power below the clock trunk and widens the IR margin. The workload draws 115.91 mW against release 1.1's 130.45 mW and the target of 117 mW, and the static drop is 17.0 mV (2.43%) on VDD and 16.5 mV (2.36%) on VSS against the target of 18.9 mV (2.7%), both targets held as goals in the sign-off configuration and by the own IR report. The clock gates and the buffers behind them keep the sizes of their own tree call (RVT `ICGx1`, LVT BUFx4 to BUFx8), the repair stage splits slow clock leaves by the side of a macro, and the grid adds an M6 pair between the standing pairs in each tag channel. Pins, pin order and outline are release 1.1's, held by the frozen check. The mean clock insertion of `clk_core` rose from 474.0 to 543.6 ps at SS and from 305.3 to 336.3 ps at FF, an interface change that the integration notes and the timing models give. runs/power-candidates-1.2.rst records the candidates that decided the flow.

Every figure of this section and the table below is of the release 1.2 run and its layout unless its row names another run. The sources of tag `v1.2` rebuild it. The final DEF and netlist of the release build have the SHA-256 digests `ed0829d0...` and `61ba3a86...` given in full in the release list, and the GDS, compared with its write times cleared, `738c5cda...`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Load throughput | at least 7.99 loads per cycle | 8.000 | sign-off bench (16 of 16), release run |
| Load hit, request port to response port | at most 7 cycles | 6 (stores and atomics 7) | sign-off bench, release run |
| Bench, coverage, mutants | pass | 12 of 12 runs, 99.8% of lines and 99.2% of branches, 27 of 30 and 19 of 20 mutants caught (4 survivors, each rerun by `make mutant-survivors`) | release run |
| Core clock at SS with 5% OCV | 909 ps, slack at least 0 | setup +8.6 ps in `func`; worst late check in `shift` +157.5 ps (setup; recovery of `u_port_reset` from `rst_core_n` +159.4 ps); slack 42 of 42 items | release run |
| Hold at FF | slack at least 0 | +5.9 ps in `func` and `shift` (`core5_req_addr[27]` to `u_core5.entry_addr[0][27]`) | release run |
| Port buffers, slew, capacitance | every data port buffered, slew at most 320 ps | electrical 13 of 13 items, worst slew 283 ps, worst capacitance 12.9 fF | release run |
| Constraints, exceptions, clocks | judged in every mode | sdc 23 of 23, exceptions 3 of 3, constrained 19 of 19, clocks 16 of 16: register clock-pin slew at TT 38.4 ps against 60 ps, port registers within 33.6 ps of the mean at SS and 22.8 ps at FF against 45.5 ps | release run |
| Router DRC | none | routing 6 of 6 items, 0 violations of 164,361 signal nets | release run |
| Deck DRC, LVS | none | drc 3 of 3 on 122 of the die's 608 windows (release 1.1's layout also passed four further draws; they were not run on release 1.2's); lvs 7 of 7 (metal and vias traced to the cells' pins; the kit has no LVS deck and its LEF no antenna rules) | release run; runs/release-1.1.rst |
| Equivalence of the final netlist | proven | sign-off `equiv` 6 of 6 and `rtl` 6 of 6; own check EQUIVALENT with `scan_en` low | release run, `make equiv-layout` in it |
| Scan shift through every chain | pass | pass, 39,083 flops in 17 chains, the longest of 2,860 | `make scan-shift` in the release run |
| Four-state reset simulation | no control output unknown | pass on the RTL and the synthesized netlist | `make reset-x` in the release run |
| Geometry above M7 or on a reserved M7 track | none | 0 of 187,256 M7 shapes on the 1,969 reserved tracks, none above M7 | `make check-gds` in the release run |
| SLVT share | at most 25% of instances | 10.8% of 160,703 | `make check-vt` in the release run |
| Pins, pin order, outline | release 1.1's; 378.000 x 151.200 um, at most 57,160 um2 | frozen 3 of 3; 378.000 x 151.200 um, 57,153.6 um2; goals 4 of 4 | release run |
| Static IR drop per rail | at most 2.7% (18.9 mV), the power-recovery target; the limit is 3% | VDD 2.43% (17.0 mV), VSS 2.36% (16.5 mV), both at bank 3's tag macro; own IR report at 2.7%: PASS, VDD 17.03 mV and VSS 16.54 mV | release run, `make ir-report` in it |
| Power on the workload | at most 117 mW, the power-recovery target | 115.91 mW (macros 63.9, clock tree 18.2, flops 16.1, logic 7.9, repair buffers 6.8, clock gates 1.5) | release run; `make power-report` on the record run of the same layout |
| Instances | 118,024 synthesized (corrected planned size) | 119,454 synthesized; 160,687 placed cells | release run |
| Hand-off views | written and checked | LEF, GDS, Liberty at SS and FF, netlists, SPEF, SDC of both modes: every check passed in 122 s | `make handoff` on the CI build of runs/ci-fifth.rst, whose final DEF and netlist equal the release build's |
| CI on a fresh clone | within 180 minutes, aim 30 | 58 minutes (3,465 s) with the release sign-off running beside it; 44 minutes (2,610 s) on commit 3c32549 beside one layout flow | runs/ci-fifth.rst, commit 06a6b60; runs/ci-fourth.rst |

The whole sign-off takes about 3 hours from a clean checkout on this machine, so CI runs the parts that fit its budget (see `make ci` below).

Timing figures of the layout flow are its own analyses; the sign-off's timing is the flat timing of this one-level block.

## Releases

| Version | Sources | Layout | Sign-off |
|---|---|---|---|
| 1.2 | commit 49fae32 (tag `v1.2` on commit 8690e1b, which records it) | commit 2d613d6 | SIGNOFF PASS at the release bars, runs/release-1.2.rst |
| 1.1 | commit 8c5aad4 (tag `v1.1` on commit 0604280, which records it) | commit 7a3ca77 | SIGNOFF PASS at the release bars, runs/release-1.1.rst |
| 1.0 | commit 2b3af5b (tag `v1.0` was on commit e4fc83a) | commit ecd79fa | not signed off: SIGNOFF FAIL, IR drop and clock slew at TT open, runs/signoff-third.rst |

*Humenne-L1D Releases* gives each release's digests, open items and interface figures.

## RTL freeze

The RTL was frozen as of commit d3c0c41. Commit a3b9df8 then gated the macros' clocks, for a reason from the third whole sign-off's power report. Commits 5f12d1b, 827dd3c and e3f28ed mend five faults against the interface, each shown by a test that failed before the mend (runs/rtl-mends-1.3.rst): the W order limit of the AXI manager, the read data of a write's acknowledge and the resets used as data in the other clock in the register block, and the bank's admission, which slowed atomic chains and hits under misses. Commit d494eb1 then changed the bank and the AXI manager for the power and timing causes that runs/power-split-1.3.rst gives, with every output port the same in every cycle of every bench run; it is the last commit that changes rtl/. The outline fixed with it is 378.000 x 151.200 um, 58.0% of the core for the frozen netlist's cells and macros, and the locked limits hold the die area as a goal. Later RTL changes need a reason from a report, a review or a failing test.

## Using the repository

The project needs the installed tools named in tools/README.rst (synthesis, place and route, the simulator and the equivalence checker), OpenROAD, KLayout, Verilator, rumur for the models, and the `signoff` command, which is the project's sign-off. tools/ holds everything that names those tools.

| Command | What it does |
|---|---|
| `make ci` | the test command, with its parts side by side: function checks, coverage, mutants and the survivors' evidence, full-size placement held to the floorplan targets and the sign-off's feed points, the early constraint check, routing and repair to GDS, the router's verdict and the sign-off's slack on the routed layout, the GDS layer and SLVT checks, and equivalence of the last netlist |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs the whole sign-off (more than five hours on this machine, most of it the constraint audit at SS) and the own checks (outside CI); `SIGNOFF_JOBS=` sets its parallel jobs (5 by default); `SIGNOFF_FLAGS=--release` applies the release bars, and `SIGNOFF_FLAGS=--record` makes the sign-off write runs/signoff.csv |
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
| `make reset-x scan-shift equiv` | the own checks: four-state reset simulation, scan shift through every chain, equivalence; `make equiv-layout` proves the final netlist in two steps, the netlist with its clock gate copies folded back (`tests/fold_gate_copies.py`) against the RTL and the netlist against that one (`make equiv-copies-broken` shows the second step failing on a copy with another enable) |
| `make reg-block` | the register block alone, with the flops that a reset reaches late held for one edge: zero read data in a write's acknowledge, one acknowledge an access and one core-side write a write whenever a reset starts (in CI; `make reg-block-broken` shows it failing on the register block before its mend) |
| `make scan-hops` | the hold slack at FF and SS of every scan hop between clock leaves of the final layout, on the parasitics of a sign-off slack run (`SCAN_HOPS_SIGNOFF=`), with scan_en at 0 and free; `make check_floorplan-broken` shows the floorplan check failing on chains of unequal length and on a final layout with one spare cell removed |
| `make clock-check` | holds the clock report of the final repair stage to the release 1.3 bounds: skew at most 80 ps at SS, mean insertion at most 1 ps above release 1.2's, port registers within 40 ps of the mean at FF, flop clock-pin slew at most 52 ps (`make clock-check-broken` shows it failing) |
| `make gds-repeat` | merges the final DEF again in a folder of its own and compares the two GDS files byte for byte (`make gds-repeat-broken` shows it failing) |
| `make check_floorplan CHECK_LAYOUT=final` | the floorplan, scan and spare checks on the final layout; `make spare-table` writes the committed spare cluster table flow/spares.tsv from the floorplan and the settings |
| `make timing-gap` | times one corner and mode on the flow's extraction, the sign-off's SPEF or the hand-off's views, for comparing them path by path (runs/diagnosis-1.3.rst) |
| `make stale-reads` | every bench run with a monitor that fails on a use of macro read data without an enabled read before it, or of a kept tag word whose set was written since its last read (outside CI; `make stale-reads-broken` and `make stale-reads-kept-broken` show it failing) |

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

- Static IR drop is 17.0 mV on VDD and 16.5 mV on VSS against the 21 mV limit, so a package or top-level drop of about 4 mV up to the feed points takes the block to the limit. Bank 3's tag macro is the worst instance, and two thirds of the drop there is the macros' own current, whose models are typical only (*Humenne-L1D Specification*, section *IR budget*).
- On release 1.2, hold passes with 5.9 ps at FF (an input of core 5) and setup with 8.6 ps at SS at sign-off; the flow's own extracted setup slack is -1.1 ps (TNS -3.7 ps), which the sign-off's extraction reads as +8.6 ps. Release 1.1 had 8.9 ps of each. The layout of commit 08eeeda reads +10.7 and +14.5 ps at sign-off, 0.7 ps above the setup goal on the AXI read data inputs, and +4.0 and +16.6 ps on the flow's extraction.
- The sign-off's deck DRC checks a draw of 122 of the die's 608 windows, favouring the denser ones. On release 1.1's layout the release run and four further draws (`make drc-seeds`) together checked 361 of the 608 windows (59.4%); on release 1.2's only the release run's draw was checked, so chip-level DRC on the whole die remains the integrator's. 140,484 markers in 15 rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no device. The SRAM macros are black boxes with typical timing views only, so macro paths, power and IR drop are estimates.
- The routing is fragile at the centre of the die, where the data macros of banks 3 and 4 stand back to back and only M6 crosses them. The netlist with the macro clock gates left 37 router violations at bank 3's pin edge until the placement thinned the cells beside every pin edge. The setup repair at global routing adds several thousand buffers for the detours. On candidate layouts with the wider clock branches, one scan wire across that pair stayed above the 320 ps slew limit after every repair round, since its driver was already at the strongest size (runs/power-candidates-1.2.rst); the release layout has no such wire. On the layouts of the mended RTL no M6 track over the pair is free from one side to the other, and the router takes a few crossing nets round the macros (254 um of wire for 41 um, 615.5 ps of slew, on the first of them), which the repair, timing global routes, cannot see. The repair stage leads such nets round the nearer end of the macro row through two buffers that it keeps (runs/rtl-mends-1.3.rst); any further change that adds nets across the pair will meet the same limit.
- On release 1.1's layout the macros' clock pins saw up to 65 ps of slew at SS from their gates (44 ps at TT), read from the sign-off's timing tables of `--only clocks`; this was not measured again on release 1.2, whose macro gates and their sizes are unchanged. The sign-off's clock slew check counts register clock pins only.
- The testbench's macro models no longer show a read of stale read data as unknown values, because the gates remove the idle edges. `make stale-reads` (outside CI) checks the read paths that it knows of: tag words in the data stage, read or kept, and loads, executes and victim captures in the row stage.
- The whole sign-off takes more than five hours on this machine: in the runs on the layouts of commits e954764 and 31681fc the six timing sessions of the modes and corners ran one after another, and the constraint audit of both modes at SS, which starts after them, traces every port twice, in about 1 h 45 min for each pass (runs/signoff-e954764.rst). CI therefore runs only the checks that fit its budget, and the record check is not run in CI. CI takes about 44 minutes on an otherwise quiet machine against its 30-minute aim, of which the sign-off's routing check on the routed layout takes about 28 minutes one strip after another (runs/ci-fourth.rst), and 58 minutes beside a whole sign-off (runs/ci-fifth.rst). On the release 1.3 candidate it took 80 minutes, partly beside other runs, since the routing stage of the new placement takes about 19 minutes and the repair stage routes again four times in its first round (runs/ci-sixth.rst). On the layout of commit ceb0484, whose routing stage took 41 minutes (2,488 s), CI passed in 8,893 s (commit 354b7e5). On the layout of commit e954764 (routing stage 692 s) CI passed in 4,803 s. The routing stage of the layout of commit 08eeeda takes 552 s and its repair stage 618 s, beside other runs; no CI trial has run on it.
- On release 1.2 the scan chains are unbalanced, from 1,276 flops (bank 3's slice) to 2,860 (bank 2's), so a load takes 28.60 us. The layout of commit 08eeeda balances them at 2,461 to 2,462 flops, 24.62 us a load.
- On release 1.2 the hand-off's constraint checks, which time the layout on the flow's extraction, read -1.08 ps of setup at SS in `func`, against +8.6 ps on the sign-off's extraction; the flow's own repair stage ends at -1.1 ps. Only the sign-off's figure is signed off. On the release 1.3 candidate they read +4.42 ps.
- In the release run the ir check's first solve of VDD read 32.1 mV (4.59%); the sign-off wrote the solve again and ran it after the constraint audit, and that solve gave the verdict, 17.0 mV, as did the same script rerun by hand on the same database and the record run. What made the first solve differ was not found (runs/release-1.2.rst).
- The GDS of release 1.2 and earlier carries its write time, so a rebuild of those sources differs in its file digest, and they are compared by the digest with the write times cleared (`make digests`). The merge now writes every time stamp as zero.
- On release 1.2 the clock skew of `clk_core` at SS is 162.6 ps by the flow's clock report (release 1.1: 61.6 ps). The repair stage gives each group of flops of a slow leaf a copy of the leaf's buffer on the buffer's own input net, and under bank 3's victim buffer gate many copies load one net, which then arrives late. Timing counts these arrivals and the port registers stay within 41.7 ps of the mean at SS, The release 1.3 candidate sizes the leaf buffers up instead and delays the early leaves, for 78.2 ps (runs/clock-candidates-1.3.rst).
- The branches behind the clock gates near the macro row are LVT BUFx4 to BUFx8, not the SLVT BUFx12f to BUFx24 of release 1.1, so the review's margin on cell sizes near the macro row (*Humenne-L1D Design Review*, row T3) is not kept as written; the leaf slew that it protected is held at 52 ps at SS by the repair stage's split. The sign-off's clocks check ran on the release layout only, not on each candidate.
- The mean clock insertion of `clk_core` rose by 69.6 ps at SS and 31.0 ps at FF from release 1.1 to release 1.2, so a top level built against release 1.1 must take release 1.2's timing models and figures. The layout of commit 08eeeda lowers it by 65.3 ps at SS and 39.5 ps at FF from release 1.2, so a top level balanced to release 1.2 must take that layout's models and figures in turn (*Humenne-L1D Integration Notes*, section *Clocks*).
- Five mutants survive the bench. None changes what the ports show in a zero-delay simulation beyond timing that the specification leaves free. *Humenne-L1D Design Review*, section *Mutant survivors*, gives the reason for each, and `make mutant-survivors` (in CI) reruns the evidence. The equivalence checker, run on four of them on an earlier RTL, gave no answer on three.
- A bank takes a request that could wait behind a miss one cycle late while three or four requests are queued in its replay queue, and holds it while four are queued and no miss entry is free, because the four-entry queue must have an entry for it by the data stage; *Humenne-L1D Interface*, section *Ordering*, states the cases. The bench checks one hit a cycle for one to four misses, a fifth waiting and up to four requests queued on the missing line, and only reports the rate with four queued and no entry free.
- The register domain now sees a core reset through a synchronizer, one or two `clk_reg` cycles after `rst_core_n` falls, so an access raised in the first cycles of a core reset is acknowledged by its third cycle rather than its first. The sign-off's crossings check does not judge reset-domain crossings, so `make reg-block` stands in for it and signoff/pending lists the item with a tool reason.
- About 24,000 inverters stay at the outputs of the QN-only scan flops, since two synthesis trials absorbed none (*Humenne-L1D Specification*, section *Outline*).
