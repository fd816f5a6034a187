Power, skew and setup of the mended RTL
=======================================

The layout of the mended RTL (commit ceb0484) missed three release 1.3 goals that the candidate of the frozen RTL (layout of commit 7d461d9) met: about 122.1 mW on the workload against 116.85 mW and the goal of 117 mW, +2.0 ps of setup at SS against +10.5 ps and the goal of +10 ps, and 81.2 ps of ``clk_core`` skew at SS against 78.2 ps and the aim of 80 ps. This record splits each by cause, gives the RTL and flow changes that followed (commits d494eb1 and e954764) and the layout that they built.

Power by cause
--------------

The power check's instance table of the layout of ceb0484, grouped by ``scripts/power_groups.py``, against release 1.2's groups (README, release 1.2 table; no instance table of the candidate was kept):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Release 1.2 (mW)
     - Layout of ceb0484 (mW)
     - Difference (mW)
   * - macros (Liberty and the 34.4 mW that the configuration adds)
     - 63.9
     - 66.52
     - +2.6
   * - clock tree
     - 18.2
     - 19.35
     - +1.15
   * - flops
     - 16.1
     - 16.92
     - +0.8
   * - logic
     - 7.9
     - 8.58
     - +0.7
   * - repair buffers
     - 6.8
     - 7.55
     - +0.75
   * - clock gates
     - 1.5
     - 1.57
     - +0.07

The candidate drew 0.94 mW more than release 1.2, from its 7,062 hold cells, the spare set and the clock delay buffers, so the mended RTL's own rise is about 5.3 mW.

The macros' Liberty charges 1.345 pJ on each edge of a macro's clock pin, which the macro's clock gate passes only in an enabled cycle: 2.69 pJ an enabled cycle, 2.96 mW a macro at full rate. The simulator ran the testbench's workload (seed 1) on the RTL of commits 7d461d9 and 354b7e5 with counters bound into each bank, from reset to the end of the run (80,064 and 80,240 bank cycles):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Count (eight banks)
     - Frozen RTL, 7d461d9
     - Mended RTL, 354b7e5
     - Commit d494eb1
   * - requests (whole run; mixed-traffic window)
     - 30,853; 5,189
     - 32,002; 6,338
     - 32,002; 6,338
   * - tag macro enabled (share of bank cycles)
     - 40,478 (50.6%)
     - 46,151 (57.5%)
     - 42,026 (52.4%)
   * - tag reads of operations that the tag stage held
     - 1,877
     - 5,343
     - 2,333
   * - data macro enabled
     - 45,129 (56.4%)
     - 48,835 (60.9%)
     - 48,835 (60.9%)

The mixed traffic offers each core's requests for a fixed 6,000 cycles, so the mended bank, which no longer holds hits behind misses at its input, takes 22% more requests in that window, with more refills (1,432 against 1,263), write-backs and replays. By the counts, the tag macros' rise is 1.65 mW, of which 1.02 mW are the repeated reads of held requests and 0.63 mW the extra work, and the data macros' rise of 1.06 mW is all extra work. Together, 2.7 mW, this matches the macros' 2.6 mW in the table. The other 2.6 mW lie in the clock tree, the flops, the logic and the repair buffers; the extra work accounts for part of them, and the clock delay buffers and the hold buffers behind the delayed gates for another part, which these counts cannot split.

The flops' clock rates in the power check's activity of the layout of ceb0484 showed two registers that ran on the ungated clock in every cycle although their contents are used in few: the 1,024 flops of the row registers, which also took the macro model's random read data in each idle cycle into the atomic units and the merge, and the 592 flops of the response queues' head registers (loaded whenever the head is free).

Skew and setup by cause
-----------------------

The repair stage of the layout of ceb0484 delayed 16 clock gates and two registers to meet setup (its log). Two groups set the figures:

- Bank 4's input buffer gates (18.6 and 4.9 ps short, 15.7 ps after the delay). The path ran from ``u_replay_queue.slot_valid[3]`` through the replay-queue room test (``hold_queue``), the tag stage's fire, the pop, and the subtraction and compare of the count after the pop, 20 levels and 587 ps, into the gate's enable, whose clock arrives about 180 ps before the launching flop's. The delay took the latest flop from 574.4 ps (routing stage) to 583.2 ps at SS, and the skew to 81.2 ps.
- The AXI R buffer's 13 gates, whose enable is ``axi_rvalid`` through two gates (up to 28.9 ps short). Their delay of about 26 ps moved the capture of ``axi_rdata`` later, its hold repair added four hold buffers (290 ps) to each ``axi_rdata`` path, and those set the worst setup at sign-off, +2.0 ps from ``axi_rdata[124]`` into ``r_data_q[0][124]``.

Changes
-------

Commit d494eb1 (RTL; every output port, hashed in every ``clk_core`` cycle, is the same as at commit 354b7e5 in all twelve bench runs):

- The input buffer's head keeps the tag word read for it while it waits, in a 46-bit register, until it leaves or the macro is written. A probe bound into each bank compared the kept word with the macro model's word at each of its 4,125 uses in the workload run: no mismatch. The bench fails the workload, random and review_pipeline runs on a copy whose kept word is not dropped on a write.
- The row register gets a clock gate of its own, enabled by ``row_stage_execute``.
- The input buffer's slot enables take the count flops and the pop through one gate.
- The R input buffer loads its free entry whenever ``axi_rready`` is high, so its gates' enables start at flops.
- The W order count takes ``axi_awready`` as the select of two finished counts.

Commit e954764 (flow): placement times the AXI outputs with 100 ps more output delay than the constraints, and the repair stage's capture delay skips paths that end at an output port.

Layouts
-------

Both layouts were built from synthesis at ``THREADS=8``. Synthesis of the RTL of d494eb1: 120,405 cells, 39,445 registers, 31,841.5 um², 1,872 inferred clock gates for 28,392 bits (an earlier build of the same commit without the row register's gate: 120,712 cells).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Sources of d494eb1
     - Sources of e954764
   * - placement (ideal clocks): request grant, response grant, execute, hold
     - +68.1, +67.9, +25.4, +50.9 ps
     - +97.0, +49.6, +35.8, +52.1 ps
   * - AW address registers (28 flops), mean and least x
     - 164 um, 152 um
     - 245 um, 209 um (ceb0484: 240 um, 201 um)
   * - clock tree stage: mean insertion at SS, skew
     - 516.1 ps, 43.3 ps
     - 536.8 ps, 46.9 ps
   * - routing stage (s), setup at SS on its extraction
     - 884 s, -76.3 ps (``axi_awaddr[8]``, a 260 um wire behind its kept port buffer)
     - 692 s, -94.0 ps (a response queue head into the core ports)
   * - repair stage
     - stopped with a Tcl error in the capture delay, on a path that ends at ``axi_awaddr[8]``; -79.1 ps after its setup repair
     - 346 s; setup +6.0 ps at SS, hold +16.3 ps at FF, 0 electrical violations; no clock gate or register delayed; 8 then 1 nets led round the macro row
   * - final clock report: mean insertion SS / FF, skew SS, clock-pin slew, port registers SS / FF
     -
     - 557.4 / 344.1 ps, 62.0 ps, 51.9 ps, 35.3 / 19.3 ps
   * - instances, hold-buffer cells (HB*)
     -
     - 172,083 after repair; 16,777 HB cells (ceb0484: 18,297)
   * - scan chains, spares, SLVT share
     -
     - 2,461 to 2,462 flops (24.62 us a load), inverting except chains 6 to 9; every logic cell within 18.63 um of a spare cluster; SLVT 16.3% of 165,932 instances
   * - digests (final DEF, netlist, GDS)
     -
     - ``a6506ad5...``, ``5ff2069a...``, ``1e4ee16a...``

The own checks on the layout of e954764 (``make`` of each, in that build, while the whole sign-off ran): reset-x, reg-block, check-gds, check-vt, check_floorplan (placed and final), check-sources, scan-shift (17 chains), equiv-layout (EQUIVALENT, ``scan_en`` at 0) and gds-repeat pass; clock-check fails on the mean insertion only, 557.4 ps at SS and 344.1 ps at FF against 544.6 and 337.3 ps.

The mean insertion rose because the clock tree stage aligns each tap to the latest tap's flop mean: tap 2's subtree reaches its flops 316.5 ps after the tap's input against 202 to 252 ps for the other taps, so every other tap took three or four delay buffers. On the repaired layout the latest flops are bank 2's row register behind its new gate. The tree below tap 2 was not changed here.

Hand-off views
--------------

``make handoff`` on the build of commit e954764 wrote every view (LEF, GDS, netlists, Liberty and SPEF at SS and FF, SDC of both modes) and passed every check. Timed as delivered: worst setup +4.05 ps (``func`` at SS, ``core6_req_tag[1]`` into ``u_core6.entry_tag[0][1]``), worst hold +16.34 ps (FF, a scan input of bank 3's row register), every one of 39,461 register clock pins clocked; the timing models on the delivered budgets +20.65 ps setup and +49.34 ps hold at SS, +152.78 ps and +18.27 ps at FF, within 0.47 ps over and 1.38 ps under the block's port slacks.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in the checkout of commit c44e622 (no uncommitted change) on the build of that commit, whose stages were all up to date by their content stamps, from 18:41. runs/signoff-e954764.rst gives its check lines. By the time it was stopped, at the end of the working session, 25 checks had passed and none had failed; antenna and rebuilt were not applicable. The constraint audit of both modes at SS, which the sdc, constrained, exceptions, clocks, levels and goals checks wait for, had taken 1 hour 46 minutes for its first pass over the ports and was in its second; the routing check, whose tiles wait for the audit's sessions, had not started. Run on its own (``signoff run --only routing -j 4``, beside the whole run), the routing check passed 6 of 6 items in 1,788 s, with 2.0412e+06 um of wire. The record check did not run, so runs/signoff.csv was not renewed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal (sign-off configuration)
     - Target
     - Figure of the passed checks
   * - power on the workload
     - at most 117 mW
     - 113.60 mW (power; ``scripts/power_groups.py`` on its table: macros 64.93, clock tree 17.43, flops 15.28, repair buffers 7.15, logic 5.89, clock gates 1.54, hold buffers 0.72, port buffers 0.67)
   * - static IR drop
     - at most 2.7% a rail
     - VDD 2.39% (16.7 mV), VSS 2.31% (16.2 mV), at bank 4's tag macro (ir)
   * - setup at SS
     - at least +10 ps
     - +10.2 ps, ``func``, ``core6_req_tag[1]`` into ``u_core6.entry_tag[0][1]``; ``shift`` +163.2 ps (slack)
   * - hold at FF
     - at least +10 ps
     - +11.2 ps, both modes, ``g_bank[3].u_bank.entry_request[0][61]`` into its replay queue (slack)

Against the layout of ceb0484 the workload draws 8.5 mW less: macros -1.6 mW, clock tree -1.9 mW, flops -1.6 mW, logic -2.7 mW, and hold and repair buffers -0.6 mW. The kept tag words account for about 1.2 mW of the macros' share by the enable counts above. The rest was not split among the changes; the row registers' gate stops 1,024 flops' clock and, with it, the macro model's idle read data at the atomic units and the merge, and no clock gate was delayed on this layout.
