# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: release 1.2 (tag `release-1.2`) is built by the second `make signoff` from a clean checkout (run release-2, commit abd2eda) and one stage of the top run again after it (commit 606fd49). Its partition, top, ECO partition and top with the ECO partition give `SIGNOFF PASS`, and the project's checks pass with and without the ECO except the budget check, which finds the `cmd` input maximum exceeded in the two south copies.** The partition and the ECO partition of release-2 are byte for byte those of release-1 and eco-10. Release-2's top missed setup by 4.1 ps at sign-off (vrf-signoff-8) on `scan_in[0]` into `u_bankrow0`, behind a delay cell that the top's hold repair had put there for the partition's raised minimum. Commit 606fd49 lets the top's hold fix stage step such a cell down to a smaller one, and `make vrf-final` in release-2's build folder ran that stage and the two after it again; the top then gives `SIGNOFF PASS` (setup +12.8 ps). The top with the ECO partition is now routed again against the ECO partition's M6 shapes, and passes LVS. The partition budgets of Portulaca-VRF Specification, section 9.3 are held on every minimum in all four placements, but the top uses 521.3 and 530.8 ps of the 480 ps `cmd` maximum in `u_bankrow2` and `u_bankrow3` (section 3). `signoff/pending` lists these misses. Release 1.1 (tag `release-1.1`, run release-1) missed the minima and LVS with the ECO; release 1.0 (commit 295a38a) was built stage by stage.

| Configuration | Database | Sign-off run | Verdict |
|---|---|---|---|
| `signoff/bankrow.toml` | release-2 (the same as release-1) | bankrow-signoff-12 (release-2's step), 29 passed | `SIGNOFF PASS` |
| `signoff/vrf.toml` | release-2 with the hold fix of 606fd49 | vrf-signoff-9, 29 passed (with `--record`) | `SIGNOFF PASS` |
| `signoff/bankrow_eco.toml` | release-2's ECO step (the same as eco-10) | bankrow-eco-signoff-6 (release-2's step), 30 passed | `SIGNOFF PASS` |
| `signoff/vrf_eco.toml` | release-2's top routed against the ECO partition | vrf-eco-signoff-7, 30 passed | `SIGNOFF PASS` |

The record of the run, its trials, the setup miss and its fix is `runs/release_run_2.rst`; that of release-1 is `runs/release_run_1.rst`. Between commit abd2eda and the tag, the flow changes only in the top's hold fix stage (606fd49), and the checks in the budget comparison's reading of the resolved constraints (4f42d4f); `signoff/pending` and the recorded figures follow the runs (5880510).

![vrf, routed](runs/images/vrf_final_small.png)

The picture shows the routed top of release 1.2 (release-2's top after its hold fix stage) with its four partition placements and the spine (`flow/vrf/picture.tcl`, reduced to 405 x 661 pixels with ImageMagick). The full-size picture is `runs/images/vrf_final.png`, and the routed partition master of release-1, which release-2 repeated, (`flow/common/image.tcl` on its final database, reduced to half size with 256 colours) is `runs/images/bankrow_final.png`.

## 1. Targets and results

The requirements' targets are set against the measured figures of release 1.2 in the following table. Each figure names the run in `runs/README.rst` that gave it; checks-11 and checks-eco-11 are the project's checks on release 1.2 without and with the ECO partition. The partition's and the ECO partition's figures equal those of release-1 and eco-10, whose databases release-2 repeated.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +54.6 ps, vrf +12.8 ps, bankrow_eco +56.4 ps, vrf_eco +15.6 ps (sign-off, extracted); flat +43.3 ps, with the ECO +43.3 ps | bankrow-signoff-12, vrf-signoff-9, bankrow-eco-signoff-6, vrf-eco-signoff-6, checks-11, checks-eco-11 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.8 ps, vrf +11.5 ps, bankrow_eco +8.0 ps, vrf_eco +9.3 ps (sign-off); flat at FF +5.5 ps in func, +10.4 ps in shift; with the ECO +4.1 ps and +10.4 ps | as above |
| Partition starting utilization | 46% | 46.3% | checks-11 |
| Partition outline | about 1:2, at most 11,447 um2 at freeze | 76.25 um x 150.12 um (1:1.97), 11,446 um2, the same after the ECO | bankrow-signoff-12, bankrow-eco-signoff-6 |
| SLVT share | at most 28% of cells | 0.5% of 112,514 cells (bankrow 0.4%, vrf 0.6%) | checks-11 |
| Channel between partitions | at most 10 um | 9.624 um | checks-11 |
| M6 tracks left to the top | one third | 36.4% on the routed partition | checks-11 |
| Global-route overflow | 0 | bankrow 0, vrf 0 | release-2 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.731% (VSS), vrf 1.03% (VSS); with the ECO 0.731% and 1.03%; both levels 1.76% of the 3% | bankrow-signoff-12, vrf-signoff-9, bankrow-eco-signoff-6, vrf-eco-signoff-6, checks-11 |
| Clock slew at TT | at most 60 ps | bankrow 53.3 ps, vrf 35.9 ps, bankrow_eco 50.5 ps | the sign-off runs above |
| Scan shift through every chain | no wrong bit | the partition chain and all 5 top chains pass on the final netlists, with and without the ECO | checks-11, checks-eco-11 |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +16.9 ps at FF, setup +111.0 ps at SS (flat) | checks-11 |
| Line and branch coverage | 90% | 100% | bankrow-signoff-12, vrf-signoff-9 |
| Mutants caught | 26 of 30 and 14 of 20 | bankrow 28 of 30 and 17 of 20, vrf 29 of 30 and 18 of 20; ECO configuration 27 of 30 and 14 of 20 | bankrow-signoff-12, vrf-signoff-9, bankrow-eco-signoff-6 |
| Cells | about 95,000 and 32 macros (estimate) | 112,514 placed (top 19,622 and four partition copies of 23,223) and 32 macros; 113,146 with the ECO | checks-11 |
| ECO change | at most 3% of the partition's instances added or resized | 182 of 23,231 (0.78%) | release-2's ECO step (`make check-eco-size`) |
| Partition port budgets, one set for all four placements | every class within its maximum and minimum | every minimum met in all four placements (least margins: `cmd` 17.8, `cfg` 18.4, `lane` 16.3, `scan_in` 28.1, `xin` 26.3 ps); `cmd` maximum exceeded in the south copies (521.3 and 530.8 ps of 480; 519.3 and 528.6 ps with the ECO), every other maximum met | checks-11 (budget check), checks-eco-11 |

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
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, SLVT share, utilization and outline, channels, M6 reservation, IR split, clock slew, flat timing across both levels, and the partition budgets of every port class in the four placements (`check-budgets`) |
| `make handoff` | the hand-off views of both levels and of the ECO partition under `build/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode |
| `make eco-sources bankrow-eco` | the bypass ECO: patched copies of the sources, and the ECO on the partition's routed database under `build/bankrow_eco/` |
| `make signoff` | every level rebuilt from a clean checkout to GDS, the sign-off command on each, `make checks`, the ECO partition, the top routed again against it (`signoff/vrf_eco.toml`), `make checks-eco` and the hand-off views, as steps that run side by side, with a summary of the steps at the end |

Each flow stage writes a checkpoint and is redone only when the content of its inputs changes. `NUM_CORES` (default 4) pins the thread count, and a stage's thread count is one of its inputs: in a build folder that `make signoff` made, the partition's stages ran on 14 threads, so a target run there later needs `bankrow_ROUTE_THREADS=14`, since the router's thread count is part of its stages' stamps, or it routes the partition again. `build/` may be a link to a folder elsewhere.

`make signoff` runs eleven steps (`scripts/signoff.mk`), each one make target or one `signoff run`. A step starts when the steps that it needs have passed, or have given a verdict where it reads a sign-off report, and otherwise records `not run` with the reason. The partition's flow runs alone on 14 threads. After it, the ECO's flow runs on 7 threads while the partition's sign-off, the top's flow and the top's sign-off follow one another on the other 8. Each step's thread count is fixed, and the steps that can run at the same time use at most the machine's 15 cores. From a clean checkout it took 2 h 48 min on this machine (release-1, `runs/release_run_1.rst`): 47 min for the partition, then the top's flow (88 min) with the ECO's (81 min) beside it, then the sign-off runs. The partition's detailed route peaked at 30.7 GiB, the ECO's and the top's at 22.0 and 18.5 GiB side by side. Release-2 (`runs/release_run_2.rst`) ran the same steps and the top's route against the ECO partition (17 min on 8 threads), which waits for the top's sign-off; its top took 1 h 46 min.

Each step writes its log to `build/signoff_steps/STEP.log`. The target ends with a summary, also kept there as `summary.txt`, with one line a step: the result (`pass`, `open`, `FAIL` or `not run`), the elapsed wall time, the peak memory and a last column. The peak is GNU time's maximum resident set, which is that of the largest single process of the step, not the sum of its processes. The last column holds the verdict line of a sign-off run, the last line of a failed step's log, or why a step did not run. A sign-off step passes only with `SIGNOFF PASS`, and is `open` with `SIGNOFF OPEN`. A step that reads a sign-off report (the top's sign-off, the checks) runs whatever that run's verdict was, and a step that needs a database runs only when the step that built it passed. The target fails when a step did not pass or left no result.

## 3. Open items

`signoff/pending` lists what release 1.2 leaves open with its figure and cause. What stays open, or was not run, is listed here.

* Release-2 was not a passing `make signoff`: its top missed setup by 4.1 ps, and the steps after that sign-off were stopped. The top's hold fix stage of commit 606fd49 closed it in release-2's build folder, and the sign-off runs and checks of release 1.2 ran there one by one, not as one `make signoff` from a clean checkout.
* The `cmd` input maximum of 480 ps is exceeded in the south copies (521.3 ps in `u_bankrow2`, 530.8 ps in `u_bankrow3`). The top's hold repair holds the north copies to their raised 65 ps minimum with a delay cell at the decoder register's output, ahead of the net that feeds all four copies, so the south copies' long paths carry it too (`hold8810`, an HB4 of 109 ps at SS, on `cmd_wr_valid`). `rst_n` uses 469.4 of its 480 ps in `u_bankrow3` for the same reason. Sign-off and flat timing meet these paths, since the partition uses 285 of its 435 ps on `cmd`. The fixes are hold delay on the north branches alone, or a `cmd` maximum of about 560 ps with a partition run; neither was made.
* The top's register trees end a whole delay stage after the partitions' (16.3 ps at SS, 10.8 ps at FF), which costs the inputs fed straight from top ports that much setup: the top's worst setup path is `scan_in[3]` into `u_bankrow3` at +12.8 ps, and the top uses 746.9 of the 760 ps `scan_in` maximum and 488.9 of the 500 ps lane maximum (design review finding O).
* The hold of the top's input ports depends on which register near the mean clock arrival is the port reference: a trial with a reference that the check chose itself gave -3.0 ps at FF in shift on `rst_n` into the top's reset register, which is clocked about 53 ps after that register (`runs/release_run_1.rst`, section 4).
* The frozen exceptions of `signoff/bankrow_eco.toml` name the cells of the partition that release-1 and release-2 built alike; a build that differs can name the removed buffers differently, and the list must then be found again from the frozen check.
* The top with the ECO partition is routed again against the ECO partition's M6 shapes rather than kept clear of them from the start; the top's view of the partition does not close M6 outside the reserved bands.
* The far-register buffers of the partition's clock tree sit beside the tree buffer, up to 30 um from their registers; the leaf of `far_register_clock_12` reached 78.3 ps when routed again by eco-9.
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
