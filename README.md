# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: release 1.3 (tag `release-1.3`, commit 58fb861) is the signed-off release. It was built by the third `make signoff` from a clean checkout (run release-3, commit 7b03621), in which all eleven steps passed, and its partition, top, ECO partition and top with the ECO partition give `SIGNOFF PASS` against the limits of their time. The limits now carry power goals of 72.0 mW for the partition and 320.0 mW for the top, which release 1.3 misses at 75.57 and 336.85 mW.** The main branch carries the power recovery and the closed M6 abstract of design review finding Q. Its first clean `make signoff` (run release-4, commit a4777b3, `runs/release_run_4.rst`) built both levels, and their databases are signed off with the main branch's recorded figures: the partition at 71.647 mW (bankrow-signoff-14, `SIGNOFF PASS`) and the top, after the flavour step that commit d4da1f7 added to its hold fix stage, at 315.38 mW (vrf-signoff-12, `SIGNOFF PASS`); `make checks` passed on both. Release-4's ECO route did not converge (3,999 M1 spacing markers from a routing rule that the merged clock tree leaves carry); run again with commit 951e19f, the ECO partition passed every check of its sign-off but frozen, at 71.636 mW (bankrow-eco-signoff-8), since its exceptions still name release 1.3's cells. The top with the ECO partition was not built, and release 1.4 has not been built. Release 1.2 (tag `release-1.2`) missed a budget maximum; release 1.1 (tag `release-1.1`) missed the minima and LVS with the ECO; release 1.0 (commit 295a38a) was built stage by stage.

The sign-off runs of release 1.3 are given in the following table.

| Configuration | Database | Sign-off run | Verdict |
|---|---|---|---|
| `signoff/bankrow.toml` | release-3 (the same as release-1) | bankrow-signoff-13 (release-3's step), 29 passed | `SIGNOFF PASS` |
| `signoff/vrf.toml` | release-3 | vrf-signoff-10 (release-3's step), 30 passed | `SIGNOFF PASS` |
| `signoff/bankrow_eco.toml` | release-3's ECO step (the same as eco-10) | bankrow-eco-signoff-7 (release-3's step), 30 passed | `SIGNOFF PASS` |
| `signoff/vrf_eco.toml` | release-3's top routed against the ECO partition | vrf-eco-signoff-8 (release-3's step), 30 passed | `SIGNOFF PASS` |

Between commit 7b03621 and the tag `release-1.3`, only records, documents, `signoff/pending` and the recorded sign-off figures change. The record of the run, the cause of release 1.2's budget miss, its fix and the trials is `runs/release_run_3.rst`; those of release-2 and release-1 are `runs/release_run_2.rst` and `runs/release_run_1.rst`. Release 1.3's power by kind of cell and the plan of the recovery are `runs/power_breakdown_1.rst`.

The main branch's sign-off runs on release-4's databases are given in the following table.

| Configuration | Database | Sign-off run | Verdict |
|---|---|---|---|
| `signoff/bankrow.toml` | release-4 (commit a4777b3) | bankrow-signoff-14, 28 passed | `SIGNOFF PASS` |
| `signoff/vrf.toml` | release-4's top after the flavour step (vrf-flavour-1, commit d4da1f7) | vrf-signoff-12, 29 passed | `SIGNOFF PASS` |
| `signoff/bankrow_eco.toml` | the ECO of commit 951e19f on release-4's partition (eco-ndr-1) | bankrow-eco-signoff-8, 28 passed, failed frozen (exceptions of release 1.3's cells) | open |
| `signoff/vrf_eco.toml` | not built | not run | open |

![vrf, routed](runs/images/vrf_final_small.png)

The picture shows the routed top of release-3 with its four partition placements and the spine (`flow/vrf/picture.tcl`, reduced to 405 x 661 pixels with ImageMagick). The full-size picture is `runs/images/vrf_final.png`, and the routed partition master of release-1, which release-3 repeated, (`flow/common/image.tcl` on its final database, reduced to half size with 256 colours) is `runs/images/bankrow_final.png`. The routed top of vrf-flavour-1 (release-4's top after the flavour step, `flow/vrf/picture.tcl` on its final database, reduced to half size with 256 colours) is `runs/images/vrf_release4_small.png`.

## 1. Targets and results

The requirements' targets are set against the measured figures of release-3 in the following table. Each figure names the run in `runs/README.rst` that gave it; checks-12 and checks-eco-12 are release-3's project checks without and with the ECO partition.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +54.6 ps, vrf +16.9 ps, bankrow_eco +56.4 ps, vrf_eco +19.7 ps (sign-off, extracted); flat +43.3 ps, with the ECO +43.3 ps | bankrow-signoff-13, vrf-signoff-10, bankrow-eco-signoff-7, vrf-eco-signoff-8, checks-12, checks-eco-12 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.8 ps, vrf +4.1 ps, bankrow_eco +8.0 ps, vrf_eco +4.0 ps (sign-off); flat at FF +5.8 ps in func, +7.3 ps in shift; with the ECO +3.6 ps and +7.3 ps | as above |
| Partition starting utilization | 46% | 46.3% | checks-12 |
| Partition outline | about 1:2, at most 11,447 um2 at freeze | 76.25 um x 150.12 um (1:1.97), 11,446 um2, the same after the ECO | bankrow-signoff-13, bankrow-eco-signoff-7 |
| SLVT share | at most 28% of cells | 0.5% of 112,463 cells (bankrow 0.4%, vrf 0.6%) | checks-12 |
| Channel between partitions | at most 10 um | 9.624 um | checks-12 |
| M6 tracks left to the top | one third | 36.4% on the routed partition | checks-12 |
| Global-route overflow | 0 | bankrow 0, vrf 0 | release-3 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.731% (VSS), vrf 1.03% (VSS); with the ECO 0.731% and 1.03%; both levels 1.76% of the 3% | bankrow-signoff-13, vrf-signoff-10, bankrow-eco-signoff-7, vrf-eco-signoff-8, checks-12 |
| Clock slew at TT | at most 60 ps | bankrow 53.3 ps, vrf 34.0 ps, bankrow_eco 50.5 ps | the sign-off runs above |
| Scan shift through every chain | no wrong bit | the partition chain and all 5 top chains pass on the final netlists, with and without the ECO | checks-12, checks-eco-12 |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +7.3 ps at FF, setup +96.1 ps at SS (flat) | checks-12 |
| Power at TT on the workload | bankrow at most 72.0 mW, vrf at most 320.0 mW (goals) | release 1.3: bankrow 75.57 mW, vrf 336.85 mW, with the ECO 75.61 and 336.99 mW, not met; main branch (run release-4): bankrow 71.647 mW and vrf 315.38 mW, met and signed off, with the ECO not signed off | bankrow-signoff-13, vrf-signoff-10, bankrow-eco-signoff-7, vrf-eco-signoff-8, bankrow-signoff-14, vrf-signoff-12 |
| Line and branch coverage | 90% | 100% | bankrow-signoff-13, vrf-signoff-10 |
| Mutants caught | 26 of 30 and 14 of 20 | bankrow 28 of 30 and 17 of 20, vrf 29 of 30 and 18 of 20; ECO configuration 27 of 30 and 14 of 20 | bankrow-signoff-13, vrf-signoff-10, bankrow-eco-signoff-7 |
| Cells | about 95,000 and 32 macros (estimate) | 112,463 placed (top 19,571 and four partition copies of 23,223) and 32 macros | checks-12 |
| ECO change | at most 3% of the partition's instances added or resized | 182 of 23,231 (0.78%) | release-3's ECO step (`make check-eco-size`) |
| Partition port budgets, one set for all four placements | every class within its maximum and minimum | every maximum and minimum met in all four placements, with and without the ECO; least margins 15.8 ps on a maximum (`lane`, `u_bankrow2`) and 8.3 ps on a minimum (`cmd`, `u_bankrow1`; 8.2 ps with the ECO); the south copies' `cmd` at 421.6 ps of 480 | checks-12 (budget check), checks-eco-12 |

RTL freeze is declared at commit 3f08f1b, after both levels had run the sign-off command whole; the partition outline above is the outline at freeze. An RTL change after it needs a reason from a report, a review or a failing test, named in its commit. The one such change, commit 544df2f, gives each partition its own copy of the applied keys, with the setup miss of vrf-signoff-2 on a key path as its reason.

## 2. Using the repository

The tools that the project needs are Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make and the machine's `signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`, and no kit file is copied here.

The test command is `make ci`. It runs the lock comparison, a four-state reset simulation, the bench, coverage and mutants of both levels through `signoff run --only`, the partition from synthesis through placement, the early sign-off of both levels and the floorplan check. It ends with a line `N passed, N failed`.

The main targets are given in the following table.

| Target | Result |
|---|---|
| `make bankrow-place`, `make vrf-place` | a level from synthesis to a placed database under `build/LEVEL/` |
| `make bankrow-final bankrow-views` | the partition to GDS, with its abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make vrf-final` | the top to GDS, through its route fix and hold fix stages |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, SLVT share, utilization and outline, channels, M6 reservation, IR split, clock slew, flat timing across both levels, the partition budgets of every port class in the four placements (`check-budgets`), and no top M6 over a partition outside its bands in the streamed layout (`check-m6-cover`) |
| `make handoff` | the hand-off views of both levels and of the ECO partition under `build/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode |
| `make eco-sources bankrow-eco` | the bypass ECO: patched copies of the sources, and the ECO on the partition's routed database under `build/bankrow_eco/` |
| `make signoff` | every level rebuilt from a clean checkout to GDS, the sign-off command on each, `make checks`, the ECO partition, the top with it (`signoff/vrf_eco.toml`), `make checks-eco` and the hand-off views, as steps that run side by side, with a summary of the steps at the end |
| `make power-breakdown` | each level's sign-off power split by kind of cell and net, from the folder of its sign-off run, under `build/checks/power/` |

Each flow stage writes a checkpoint and is redone only when the content of its inputs changes. `NUM_CORES` (default 4) pins the thread count, and a stage's thread count is one of its inputs: in a build folder that `make signoff` made, the partition's stages ran on 14 threads, so a target run there later needs `bankrow_ROUTE_THREADS=14`, since the router's thread count is part of its stages' stamps, or it routes the partition again. `build/` may be a link to a folder elsewhere.

`make signoff` runs eleven steps (`scripts/signoff.mk`), each one make target or one `signoff run`. A step starts when the steps that it needs have passed, or have given a verdict where it reads a sign-off report, and otherwise records `not run` with the reason. The partition's flow runs alone on 14 threads. After it, the ECO's flow runs on 7 threads while the partition's sign-off, the top's flow and the top's sign-off follow one another on the other 8. Each step's thread count is fixed, and the steps that can run at the same time use at most the machine's 15 cores. From a clean checkout it took 2 h 48 min on this machine (release-1, `runs/release_run_1.rst`): 47 min for the partition, then the top's flow (88 min) with the ECO's (81 min) beside it, then the sign-off runs. The partition's detailed route peaked at 30.7 GiB, the ECO's and the top's at 22.0 and 18.5 GiB side by side. Release-2 (`runs/release_run_2.rst`) ran the same steps and the top's route against the ECO partition (17 min on 8 threads), which waits for the top's sign-off; its top took 1 h 46 min. Release-3 (`runs/release_run_3.rst`) passed every step in 3 h 46 min: 67 min for the partition, the top's flow (89 min) with the ECO's (83 min) beside it, and the sign-off runs and checks after them.

Each step writes its log to `build/signoff_steps/STEP.log`. The target ends with a summary, also kept there as `summary.txt`, with one line a step: the result (`pass`, `open`, `FAIL` or `not run`), the elapsed wall time, the peak memory and a last column. The peak is GNU time's maximum resident set, which is that of the largest single process of the step, not the sum of its processes. The last column holds the verdict line of a sign-off run, the last line of a failed step's log, or why a step did not run. A sign-off step passes only with `SIGNOFF PASS`, and is `open` with `SIGNOFF OPEN`. A step that reads a sign-off report (the top's sign-off, the checks) runs whatever that run's verdict was, and a step that needs a database runs only when the step that built it passed. The target fails when a step did not pass or left no result.

## 3. Open items

`signoff/pending` lists the frozen check of the ECO partition, the power goal of the top with the ECO partition, which the main branch has not built, and the main branch's missing `make signoff`. What stays weak, or was not run, is listed here.

* Release 1.4 has not been built. Run release-4 (`runs/release_run_4.rst`) ran on release 1.3's recorded figures, pending rows and frozen exceptions, so its sign-off steps could not pass; its partition and its top after the flavour step were signed off afterwards with `--record` (bankrow-signoff-14, vrf-signoff-12). The flavour step of the top's hold fix stage (commit d4da1f7) ran only on release-4's routed top (vrf-flavour-1), not from a clean checkout.
* ECO: release-4's ECO route was stopped on 3,999 M1 spacing markers between the merged gated trees' leaf wires, which the ECO keeps, and their registers: the merge gives the leaf nets the tree's non-default rule. Commit 951e19f takes the rule off the kept clock nets that drive registers before the ECO's route; with it the ECO on release-4's partition routed clean (eco-ndr-1, 0.91% changed) and its sign-off passed every check but frozen at 71.636 mW (bankrow-eco-signoff-8); the frozen check's 59 placement and 2 clock tree changes were not yet reasoned into exceptions, and the top with the ECO partition was not built (`runs/release_run_4.rst`, section 5). The merge itself still passes the rule to the leaves, so the partition's own route holds its leaf wires to double spacing; the partition was not built again without it. The frozen exceptions of `signoff/bankrow_eco.toml` name release 1.3's cells until an ECO of the new partition is signed off.
* The partition's first routed round read 330 slew and capacitance misses (52 in release-3); four routed rounds took them to 2, and detailed routing took 116 min against 58. The cause was not traced.
* The partition's power goal is met by 0.35 mW (71.647 against 72.0); the ECO added 0.04 mW on the trial partition.
* The top's setup at sign-off is +9.4 ps after the flavour step; without it `scan_in[2]` into `u_bankrow2` missed by 0.9 ps, where the flow read +7.0 ps, since sign-off counts the port's input delay from the register that the SDC picks near the mean on its own parasitics, and the views write the partition's `scan_in` setup arc at the slew limit.
* The top's station trees take the halved leaf groups of commit 0438c8e without the kept latency (111 leaves); release-4 ran them.
* The top's hold margins that fell in release 1.3 were traced (`runs/power_breakdown_1.rst`, section 6): the +4.1 ps path met the repair's margin on placement estimates and got no branch cell, and the 7.3 ps crossing from `axi_clk` ends on a far register group 41.5 ps behind its tree buffer. Neither was changed.
* The branch pass's steps up (HB1 to HB4), its taking back of a step for setup and its second cell after an HB4 did not act in any run; every net took one HB1.
* The top's own timing does not hold the partition's input maxima; the budget check does. Raising the views' setup arcs to the maxima was tried (views-trial-2, vrf-floor-trial-1): the views read the lanes about 15 ps more pessimistic than flat timing, and the top's global route ended at -6.9 ps with 6% SLVT.
* The top's register trees end a whole delay stage after the partitions' (16.3 ps at SS, 10.8 ps at FF in release 1.3), which costs the inputs fed straight from top ports that much setup: release 1.3's worst top setup path is `scan_in[3]` into `u_bankrow3` at +16.9 ps, with 741.9 of the 760 ps `scan_in` maximum used (design review finding O).
* The exchange repeaters of the smaller sizes move the latest exchange-in arrival 12 ps later at placement, against a maximum that release-3 used to 414.3 of 450 ps.
* In release-2's build folder the top's global route from the new repair stage gave +14.6 ps where a clean folder gave +30.2 ps (vrf-branch-trial-2); the cause was not traced.
* The hold of the top's input ports depends on which register near the mean clock arrival is the port reference (`runs/release_run_1.rst`, section 4).
* Mutants: on the ECO configuration the control class is at its bar (14 of 20), with survivors in the strobe OR of the write enable that the merge no longer lets reach an output.

## 4. Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the reference model used by the bench, and the project's model of the macro |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage: `synth/`, `common/`, `bankrow/`, `vrf/` |
| `scripts/` | CI and the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations with the specification's limits |
| `doc/` | specification, interface, design review and integration notes (reStructuredText) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's checks are tested with |
