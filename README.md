# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: every level of the head of main gives `SIGNOFF PASS` (the partition, the top, the ECO partition and the top with the ECO partition), and every check of `make checks` and `make checks-eco` passes, but the head is not signed off: it was not built by one `make signoff` from a clean checkout, and the comparison of the top's hand-off models with flat timing misses its 3 ps tolerance by up to 2.7 ps (section 3). Release 1.4 (tag `release-1.4`, commit 7770ddf) stays the last release that one clean `make signoff` built and signed off (run release-5, `runs/release_run_5.rst`).**

Since release 1.4, both resets are taken together only where one `axi_clk` edge samples `rst_n` and `axi_rst_n` low (commit a7226e6), because the bench run `test=reset_touch` found that a core reset and an AXI reset that touch without overlapping corrupted MAP and GEOM. Shift mode now times `scan_en` (commit 5b17484), the top's hand-off models carry the top's own derates (commit 0d18eaf) and a minimum library per corner (commit 4c1df41), and the top's synthesis stops at `check -mapped` (commit fecbff4). The top's register trees aim 17.0 ps (SS) and 14.0 ps (FF) below the partitions' registers, the shift that global routing adds (commit 4387d66), so that the top meets the partitions' `lane` input maximum; the partition's views also write a minimum library per corner, which the top's hand-off models read for min analysis, and those models no longer count the constraints' port load into their input pins (commits 4da4d5b and a145684). The partition and the ECO partition are run release-6's clean build of commit 0d18eaf, whose partition inputs differ from the head's only by a comment (`runs/release_run_6.rst`). The top is run tree-trial-2, laid out with the head's top flow in a folder of its own from the scan database of vrf-final-r6, with its detailed route on 14 threads (`VRF_DETAIL_ROUTE_THREADS=14`); its stamps match the head's files, and its detailed route stage run again on 8 threads, the flow's default, gave the same database byte for byte (run dr-threads-1, `runs/vrf_tree_adopted.rst`). The top with the ECO partition is the top's routed database with a hold ECO of its own (`flow/vrf/eco_hold.tcl`, eco-hold-2): flat timing with the ECO partition lists the top endpoints under 5 ps of hold, and 13 station inputs got a delay cell each. The partition draws 71.647 mW (goal 72.0) and the top with its four partitions 315.12 mW (goal 320.0), 315.07 mW with the ECO.

The sign-off runs of the head are given in the following table. Each ran on the head's files of its time, which differ from the head's only in records and documents.

| Configuration | Database | Sign-off run | Verdict |
|---|---|---|---|
| `signoff/bankrow.toml` | release-6's partition | bankrow-signoff-17, 29 passed | `SIGNOFF PASS` |
| `signoff/vrf.toml` | tree-trial-2 | vrf-signoff-15, 29 passed, record renewed (`--record`); vrf-signoff-16, 30 passed, record compared | `SIGNOFF PASS` |
| `signoff/bankrow_eco.toml` | eco-r6 | bankrow-eco-signoff-11, 29 passed, record renewed (`--record`) | `SIGNOFF PASS` |
| `signoff/vrf_eco.toml` | eco-hold-2 (tree-trial-2 with eco-r6 and the hold ECO) | vrf-eco-signoff-14, 29 passed, record renewed (`--record`); vrf-eco-signoff-15, 30 passed, record compared | `SIGNOFF PASS` |

The runs with `--record` wrote their figures to `runs/signoff.csv` and so judged every check but the record; bankrow-signoff-17, vrf-signoff-16 and vrf-eco-signoff-15 compared their figures with the record and passed. Release 1.4's power by kind of cell and the plan of the recovery are `runs/power_breakdown_1.rst` and `runs/power_breakdown_2.rst`, and the power trials `runs/power_trial_1.rst`.

![vrf, routed](runs/images/vrf_tree2_small.png)

The picture shows the routed top of the head with its four partition placements and the spine: `flow/vrf/picture.tcl` on the final database of tree-trial-2, reduced to half size with 256 colours. That of vrf-final-r6 is `runs/images/vrf_release6_small.png`. The routed top of release 1.4 is `runs/images/vrf_release4_small.png`, that of release-3 `runs/images/vrf_final_small.png`, and the routed partition master of release-1, which release-3 repeated, is `runs/images/bankrow_final.png` (`flow/common/image.tcl` on its final database, reduced to half size with 256 colours); no picture of a later partition was made.

## 1. Targets and results

The requirements' targets are set against the measured figures of the head in the following table. Each figure names the run in `runs/README.rst` that gave it; checks-18 and checks-eco-18 are the project's checks on the head's databases without and with the ECO partition.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +26.9 ps, vrf +16.5 ps, bankrow_eco +36.7 ps, vrf_eco +16.5 ps (sign-off, extracted); flat +16.5 ps, with the ECO +16.5 ps | bankrow-signoff-17, vrf-signoff-15, bankrow-eco-signoff-11, vrf-eco-signoff-14, checks-18, checks-eco-18 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +10.5 ps, vrf +11.9 ps, bankrow_eco +8.8 ps, vrf_eco +11.5 ps (sign-off); flat at FF +3.1 ps in func and in shift, with the ECO +5.2 ps (+2.6 ps before the top's hold ECO, eco-hold-2) | as above |
| Partition starting utilization | 46% | 46.3% | checks-18 |
| Partition outline | about 1:2, at most 11,447 um2 at freeze | 76.25 um x 150.12 um (1:1.97), 11,446 um2, the same after the ECO | bankrow-signoff-17, bankrow-eco-signoff-11 |
| SLVT share | at most 28% of cells | 0.0% of 108,339 cells (7 SLVT cells, all in the top) | checks-18 |
| Channel between partitions | at most 10 um | 9.624 um | checks-18 |
| M6 tracks left to the top | one third | 33.5% on the routed partition | checks-18 |
| Global-route overflow | 0 | bankrow 0, vrf 0 | release-6, tree-trial-2 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.635% (VSS), vrf 0.979% (VSS); with the ECO 0.621% and 0.979%; both levels 1.61% of the 3% (1.60% with the ECO) | bankrow-signoff-17, vrf-signoff-15, bankrow-eco-signoff-11, vrf-eco-signoff-14, checks-18, checks-eco-18 |
| Clock slew at TT | at most 60 ps | bankrow 27.0 ps, vrf 37.4 ps, bankrow_eco 29.1 ps, vrf_eco 37.4 ps | the sign-off runs above |
| Scan shift through every chain | no wrong bit | the partition chain and all 5 top chains pass on the final netlists, with and without the ECO | checks-18, checks-eco-18 |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +15.7 ps at FF (`axi_clk` to `clk`), setup +16.5 ps at SS (`clk` to `axi_clk`, at the `both_reset` register), flat; with the ECO +15.7 and +16.5 ps | checks-18, checks-eco-18 |
| Power at TT on the workload | bankrow at most 72.0 mW, vrf at most 320.0 mW (goals) | bankrow 71.647 mW, vrf 315.12 mW; with the ECO 71.636 and 315.07 mW (release 1.3: 75.57 and 336.85 mW) | bankrow-signoff-17, vrf-signoff-15, bankrow-eco-signoff-11, vrf-eco-signoff-14 |
| Line and branch coverage | 90% | 100% | bankrow-signoff-17, vrf-signoff-15 |
| Mutants caught | 26 of 30 and 14 of 20 | bankrow 29 of 30 and 17 of 20, vrf 29 of 30 and 18 of 20; ECO configuration 27 of 30 and 14 of 20 | bankrow-signoff-17, vrf-signoff-15, bankrow-eco-signoff-11 |
| Cells | about 95,000 and 32 macros (estimate) | 108,339 placed (top 18,295 and four partition copies of 22,511) and 32 macros | checks-18 |
| ECO change | at most 3% of the partition's instances added or resized | 205 of 22,519 (0.91%) | eco-r6 (`make check-eco-size`) |
| Partition port budgets, one set for all four placements | every class within its maximum and minimum | every class met in all four placements, with and without the ECO; least margin on a maximum 25.0 ps (`lane` inputs of `u_bankrow3`, 475.0 of 500 ps), on a minimum 7.1 ps (`lane` inputs of `u_bankrow0`); with the ECO 27.1 ps and 6.3 ps (release 1.4: least margin 5.7 ps) | checks-18 (budget check), checks-eco-18 |

RTL freeze is declared at commit 3f08f1b, after both levels had run the sign-off command whole; the partition outline above is the outline at freeze. An RTL change after it needs a reason from a report, a review or a failing test, named in its commit. Two changes were made after it: commit 544df2f gives each partition its own copy of the applied keys, with the setup miss of vrf-signoff-2 on a key path as its reason, and commit a7226e6 takes the two resets' decision at one `axi_clk` edge, with the failing bench run `test=reset_touch` as its reason.

## 2. Using the repository

The tools that the project needs are Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make and the machine's `signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`, and no kit file is copied here.

The test command is `make ci`. It runs the lock comparison, a four-state reset simulation, the configuration registers under random resets (`make check-config-reset`), the bench, coverage and mutants of both levels through `signoff run --only`, the partition from synthesis through placement, the early sign-off of both levels and the floorplan check. It ends with a line `N passed, N failed`.

The main targets are given in the following table.

| Target | Result |
|---|---|
| `make bankrow-place`, `make vrf-place` | a level from synthesis to a placed database under `build/LEVEL/` |
| `make bankrow-final bankrow-views` | the partition to GDS, with its abstract LEF, Liberty at SS, TT and FF (and a minimum library per corner for min analysis), netlist, SPEF and SDC |
| `make vrf-final` | the top to GDS, through its route fix and hold fix stages |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, the configuration registers under 3,000 random reset pairs, SLVT share, utilization and outline, channels, M6 reservation, IR split, clock slew, flat timing across both levels, the partition budgets of every port class in the four placements (`check-budgets`), and no top M6 over a partition outside its bands in the streamed layout (`check-m6-cover`) |
| `make vrf-eco vrf-eco-gds` | the top with the ECO partition: flat hold lists with the ECO partition, the hold ECO on the top's routed database and the merged GDS, under `build/vrf_eco/` |
| `make handoff` | the hand-off views of both levels, of the ECO partition and of the top with it under `build/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF with a minimum library per corner, netlist, SPEF, SDC by mode, and the comparison of the top's models with flat timing (`make handoff-vrf-compare-bad` shows it failing on underated models); for the top with the ECO partition its GDS, netlist and SPEF |
| `make eco-sources bankrow-eco` | the bypass ECO: patched copies of the sources, and the ECO on the partition's routed database under `build/bankrow_eco/` |
| `make signoff` | every level rebuilt from a clean checkout to GDS, the sign-off command on each, `make checks`, the ECO partition, the top with it (`signoff/vrf_eco.toml`), `make checks-eco` and the hand-off views, as steps that run side by side, with a summary of the steps at the end |
| `make power-breakdown` | each level's sign-off power split by kind of cell and net, from the folder of its sign-off run, under `build/checks/power/` |

Each flow stage writes a checkpoint and is redone only when the content of its inputs changes. `NUM_CORES` (default 4) pins the thread count, and a stage's thread count is one of its inputs: in a build folder that `make signoff` made, the partition's stages ran on 14 threads, so a target run there later needs `bankrow_ROUTE_THREADS=14`, since the router's thread count is part of its stages' stamps, or it routes the partition again. `build/` may be a link to a folder elsewhere.

`make signoff` runs eleven steps (`scripts/signoff.mk`), each one make target or one `signoff run`. A step starts when the steps that it needs have passed, or have given a verdict where it reads a sign-off report, and otherwise records `not run` with the reason. The partition's flow runs alone on 14 threads. After it, the ECO's flow runs on 7 threads while the partition's sign-off, the top's flow and the top's sign-off follow one another on the other 8. Each step's thread count is fixed, and the steps that can run at the same time use at most the machine's 15 cores. From a clean checkout it took 2 h 48 min on this machine (release-1, `runs/release_run_1.rst`): 47 min for the partition, then the top's flow (88 min) with the ECO's (81 min) beside it, then the sign-off runs. The partition's detailed route peaked at 30.7 GiB, the ECO's and the top's at 22.0 and 18.5 GiB side by side. Release-2 (`runs/release_run_2.rst`) ran the same steps and the top's route against the ECO partition (17 min on 8 threads), which waits for the top's sign-off; its top took 1 h 46 min. Release-3 (`runs/release_run_3.rst`) passed every step in 3 h 46 min: 67 min for the partition, the top's flow (89 min) with the ECO's (83 min) beside it, and the sign-off runs and checks after them. Release-5 (`runs/release_run_5.rst`), which built release 1.4, passed every step in 3 h 50 min: 2 h 08 min for the partition (peak 29.4 GiB), the top's flow (65 min, 23.2 GiB) with the ECO's (69 min, 17.0 GiB) beside it, and the sign-off runs and checks after them; the top with the ECO partition takes the top's wires and streams in 11 s. Release-6 (`runs/release_run_6.rst`), on a machine about three times slower at detailed routing, built the partition in 6 h 07 min and was ended with its session in the top's and the ECO's flows, which were then completed in its folder (top 2 h 43 min from its detailed route, ECO 3 h 20 min). The head's top (run tree-trial-2) took 1 h 37 min from its tree stage to GDS with its detailed route alone on 14 threads (69 min, against 2 h 37 min on 8 threads for vrf-final-r6).

Each step writes its log to `build/signoff_steps/STEP.log`. The target ends with a summary, also kept there as `summary.txt`, with one line a step: the result (`pass`, `open`, `FAIL` or `not run`), the elapsed wall time, the peak memory and a last column. The peak is GNU time's maximum resident set, which is that of the largest single process of the step, not the sum of its processes. The last column holds the verdict line of a sign-off run, the last line of a failed step's log, or why a step did not run. A sign-off step passes only with `SIGNOFF PASS`, and is `open` with `SIGNOFF OPEN`. A step that reads a sign-off report (the top's sign-off, the checks) runs whatever that run's verdict was, and a step that needs a database runs only when the step that built it passed. The target fails when a step did not pass or left no result.

## 3. Open items

`signoff/pending` lists two misses of the head. Release 1.4 met every limit and goal, with and without the ECO; the tag `release-1.4` (commit 7770ddf) marks the commit that landed its run's records, and its build's commit is 1223271. What stays weak, or was not run, is listed after them.

* `make_signoff`: no `make signoff` from a clean checkout of the head has run. The partition is release-6's clean build of commit 0d18eaf, whose stamps were rewritten by hand for a comment in `flow/common/session.tcl` (commit 16db7e2), and the ECO partition was completed in release-6's folder (`runs/release_run_6.rst`, section 3). The top is run tree-trial-2, laid out from vrf-final-r6's scan database in a folder of its own with the head's top flow and its detailed route on 14 threads; the same stage on the flow's default of 8 threads gave the same database byte for byte (dr-threads-1, `runs/vrf_tree_adopted.rst`). The stages before the tree stage ran in release-6's folder. On this machine release-6's partition alone took 6 h 07 min, against 2 h 08 min for release-5's, so one `make signoff` takes about 10 h here. Run release-7, a `make signoff` of a clean clone of commit e5a4be2 with an empty build folder, was stopped after 3 h 33 min in its partition's detailed route, since it could not end within the session.
* `handoff-vrf-compare`: against flat timing of the hand-off netlists and parasitics, the top's models read up to 5.7 ps more setup slack at SS on the `lane_rd` outputs (1,832 of 2,056 ports) and 5.1 ps on `scan_out[4]`, and up to 3.5 ps more hold slack at FF on 9 `lane_rd` outputs (handoff-compare-3, tolerance 3 ps); every input and every other output class is within the tolerance. Before the partition's minimum libraries and the input pin loads were mended, hold on `lane_rd` read 13.8 ps too much (handoff-compare-2). On the worst setup path the model's arc from the clock pin reads 731.4 ps where flat timing reads 734.4 ps on the same partition register; that remainder was not traced. The integration notes give the chip a margin of 6 ps for setup and 4 ps for hold at the top's outputs where it times them with the models. The comparison covers setup at SS and hold at FF, not hold at SS or setup at FF.
* The partition's timing views that the top's flow and sign-off read have one library per corner, whose clock to output arcs take the latest path; the minimum libraries (`bankrow_*_min.lib`) are read only by the top's hand-off models, since reading them in the top's flow changes the views that the top is laid out with. Flat timing (`make checks`) covers the real paths; the top's hold ECO with the ECO partition is driven by flat timing for this reason, and the top with the frozen partition keeps +3.1 ps of flat hold at FF.
* The top models' arcs that end in a partition count the partition's clock tree twice, so they are pessimistic by about a tenth of its insertion delay (design review finding S).
* The budget check runs in func mode alone, so the top's delivery of `scan_en` to the partitions against their shift budget is checked only by the top's sign-off in shift mode.

* ECO: the merged gated trees' leaf nets inherit the tree's non-default rule; the ECO takes the rule off the kept clock nets that drive registers before its route (commit 951e19f), but the partition's own route still holds those leaf wires to double spacing, and the partition was not built again without it.
* ECO: the patch matches registers by name. Synthesis merges the four banks' `write_enable_s6` registers into one and names it after bank 2 in the frozen netlist and after bank 0 in the ECO's, so the patch removes one register, places another and builds the cones that read it again (29 logic cells and 29 buffers removed). The frozen exceptions of `signoff/bankrow_eco.toml` name those cells of this build (`runs/release_run_4.rst`, section 7); another build of the partition can give them other names.
* ECO: the ECO does not repeat byte for byte. `eco_cones.py` sweeps cells left without loads from a Python set of net names, whose order follows Python's per-process string hash, so the order of the removals differs between runs, and the router takes other paths on a few nets; release-5's ECO partition moved by at most 0.1 ps and 0.01 mW from eco-ndr-1's (`runs/release_run_5.rst`, section 4). The flow was not changed before the release.
* The partition's first routed round read 330 slew and capacitance misses (52 in release-3); four routed rounds took them to 2, and detailed routing took 116 min against 58. The cause was not traced. In release-6 its detailed route took 5 h 45 min on this machine, and the top's and the ECO's 2 h 37 min and 3 h 13 min, about three times release-5's.
* The partition's detailed placement did not repeat: on a byte-equal input database, release-7's placer mirrored 8,326 instances where release-6's mirrored 8,325, on the same tool and 14 threads, so every later stage of release-7's partition differs from release-6's (its router's second iteration left 2,833 violations against 2,854). The cause inside the placer was not traced.
* The partition's power goal is met by 0.35 mW (71.647 against 72.0), 0.36 mW with the ECO (71.636).
* The top's setup at sign-off is +16.5 ps (vrf-signoff-15), on the path from `rst_n` to the `u_config.both_reset` register, since sign-off counts the port's input delay from its own reference register. Its flavour step keeps 7 SLVT cells; in release-4, without that step, `scan_in[2]` missed by 0.9 ps.
* The top's station trees take the halved leaf groups of commit 0438c8e without the kept latency (111 leaves).
* The top's hold margins that fell in release 1.3 were traced (`runs/power_breakdown_1.rst`, section 6): the +4.1 ps path met the repair's margin on placement estimates and got no branch cell, and the 7.3 ps crossing from `axi_clk` ends on a far register group 41.5 ps behind its tree buffer. Neither was changed; in release 1.4 the top's sign-off hold is +11.9 ps, the crossing +12.4 ps and flat shift hold +11.8 ps.
* The branch pass's steps up (HB1 to HB4), its taking back of a step for setup and its second cell after an HB4 did not act in any run; every net took one HB1.
* The top's own timing does not hold the partition's input maxima; the budget check does. Raising the views' setup arcs to the maxima was tried (views-trial-2, vrf-floor-trial-1): the views read the lanes about 15 ps more pessimistic than flat timing, and the top's global route ended at -6.9 ps with 6% SLVT.
* The top's register trees end a whole delay stage after the partitions' (16.3 ps at SS, 10.8 ps at FF in release 1.3), which costs the inputs fed straight from top ports that much setup: release 1.3's worst top setup path is `scan_in[3]` into `u_bankrow3` at +16.9 ps, with 741.9 of the 760 ps `scan_in` maximum used (design review finding O).
* The exchange repeaters of the smaller sizes move the latest exchange-in arrival 12 ps later at placement, against a maximum that release-3 used to 414.3 of 450 ps. The least budget margin on a maximum fell from 15.8 ps in release 1.3 to 5.7 ps in release 1.4; with the lowered tree target the head keeps 25.0 ps (`lane` inputs), and its least margin on a minimum is 7.1 ps (`lane` inputs of `u_bankrow0`, 22.6 ps on vrf-final-r6).
* In release-2's build folder the top's global route from the new repair stage gave +14.6 ps where a clean folder gave +30.2 ps (vrf-branch-trial-2); the cause was not traced.
* The hold of the top's input ports depends on which register near the mean clock arrival is the port reference (`runs/release_run_1.rst`, section 4).
* Mutants: on the ECO configuration the control class is at its bar (14 of 20), with survivors in the strobe OR of the write enable that the merge no longer lets reach an output.
* The project's clock slew check (`check_clock_slew.sh` in `make checks`) reports N/A, since no SDC sets a clock-path transition limit; the 60 ps clock slew limit rests on the sign-off command's clocks check alone.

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
