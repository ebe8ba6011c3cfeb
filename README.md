# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: release 1.1 (tag `release-1.1`) is built from the first `make signoff` from a clean checkout (run release-1, commit 209828a, 2 h 48 min). Its partition and top are that run's and give `SIGNOFF PASS`, whole and with `--release`; its ECO partition is eco-10 on that run's partition and gives `SIGNOFF PASS` too. The top with the ECO partition is not signed off: it misses LVS on one short. The project's checks pass with and without the ECO, and the partition port budgets are not met on the top.** Three of release-1's eleven steps did not pass, as follows. The partition's sign-off step failed only on a stale row of `signoff/pending` for a check that now passed; with the row removed (commit 3b6c599) the same database gives `SIGNOFF PASS`. The ECO step's partition missed clock slew after its full reroute (78.3 ps at TT on one leaf), so the released ECO partition is eco-10, the same patch on the same frozen partition with the clock nets' wires kept (commit 4c48df4), run after release-1 and not by one `make signoff`. With eco-10 in its four places, the top misses LVS on one short (`net4769` into `u_bankrow3`): a top wire on M6 that reaches the partition pin `xin_rd0_data[187]` runs through a gap between the frozen partition's M6 shapes that the ECO's reroute filled, as in vrf-eco-signoff-3. The partition port budgets of Portulaca-VRF Specification, section 9.3 are missed on release-1's top by up to 12.6 ps on the minima and 31.8 ps on the lane input maximum (section 3). `signoff/pending` lists these misses. Release 1.0 (commit 295a38a) was built stage by stage in one build folder at several commits, and its port budgets were not valid in all four placements.

| Configuration | Database | Sign-off run | Release run | Verdict |
|---|---|---|---|---|
| `signoff/bankrow.toml` | release-1 (bankrow-final-11) | bankrow-signoff-11b, 29 passed | bankrow-release-2 | `SIGNOFF PASS` |
| `signoff/vrf.toml` | release-1 (vrf-final-8) | vrf-signoff-7, 30 passed | vrf-release-2 | `SIGNOFF PASS` |
| `signoff/bankrow_eco.toml` | eco-10 on release-1's partition | bankrow-eco-signoff-5, 29 passed | bankrow-eco-release-2 | `SIGNOFF PASS` |
| `signoff/vrf_eco.toml` | release-1's top with eco-10 | vrf-eco-release-2, 29 passed, lvs fails | vrf-eco-release-2 | `SIGNOFF FAIL`: lvs, 1 short (`net4769` into `u_bankrow3`) |

The record of the run, its steps, the sign-off runs and eco-10 is `runs/release_run_1.rst`. Between commit 209828a and the tag, the flow changes only in the ECO's rule for clock nets (commit 4c48df4), and the checks and sign-off configuration in the flat timing check's port references, the pending rows and the ECO's frozen exceptions.

![vrf, routed](runs/images/vrf_final_small.png)

The picture shows the routed top of vrf-final-8, the top of release 1.1 built by release-1, with its four partition placements and the spine (`flow/vrf/picture.tcl`, reduced to 405 x 661 pixels with ImageMagick). The full-size picture is `runs/images/vrf_final.png`, and the routed partition master of release-1 (`flow/common/image.tcl` on its final database, reduced to half size with 256 colours) is `runs/images/bankrow_final.png`.

## 1. Targets and results

The requirements' targets are set against the measured figures of release 1.1 in the following table. Each figure names the run in `runs/README.rst` that gave it; checks-10 and checks-eco-10 are the project's checks on release-1 without and with the ECO partition.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +54.6 ps, vrf +41.4 ps, bankrow_eco +56.4 ps, vrf_eco +41.4 ps (sign-off, extracted); flat +41.4 ps, with the ECO +41.4 ps | bankrow-signoff-11b, vrf-signoff-7, bankrow-eco-signoff-5, vrf-eco-release-2, checks-10, checks-eco-10 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.8 ps, vrf +11.3 ps, bankrow_eco +8.0 ps, vrf_eco +9.2 ps (sign-off); flat at FF +5.3 ps in func, +10.4 ps in shift; with the ECO +3.3 ps and +10.4 ps | as above |
| Partition starting utilization | 46% | 46.3% | checks-10 |
| Partition outline | about 1:2, at most 11,447 um2 at freeze | 76.25 um x 150.12 um (1:1.97), 11,446 um2, the same after the ECO | bankrow-signoff-11b, bankrow-eco-signoff-5 |
| SLVT share | at most 28% of cells | 0.5% of 112,047 cells (bankrow 0.4%, vrf 0.6%) | checks-10 |
| Channel between partitions | at most 10 um | 9.624 um | checks-10 |
| M6 tracks left to the top | one third | 36.4% on the routed partition | checks-10 |
| Global-route overflow | 0 | bankrow 0, vrf 0 | bankrow-final-11, vrf-final-8 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.731% (VSS), vrf 1.03% (VSS); with the ECO 0.731% and 1.03%; both levels 1.76% of the 3% | bankrow-signoff-11b, vrf-signoff-7, bankrow-eco-signoff-5, vrf-eco-release-2, checks-10 |
| Clock slew at TT | at most 60 ps | bankrow 53.3 ps, vrf 43.3 ps, bankrow_eco 50.5 ps | the sign-off runs above |
| Scan shift through every chain | no wrong bit | the partition chain and all 5 top chains pass on the final netlists, with and without the ECO | checks-10, checks-eco-10 |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +13.6 ps at FF, setup +119.9 ps at SS (flat) | checks-10 |
| Line and branch coverage | 90% | 100% | bankrow-signoff-11b, vrf-signoff-7 |
| Mutants caught | 26 of 30 and 14 of 20 | bankrow 28 of 30 and 17 of 20, vrf 29 of 30 and 18 of 20; ECO configuration 27 of 30 and 14 of 20 | bankrow-signoff-11b, vrf-signoff-7, bankrow-eco-signoff-5 |
| Cells | about 95,000 and 32 macros (estimate) | 112,047 placed (top 19,155 and four partition copies of 23,223) and 32 macros; 112,683 with the ECO | checks-10, bankrow-eco-signoff-5 |
| ECO change | at most 3% of the partition's instances added or resized | 182 of 23,231 (0.78%) | eco-10 (`make check-eco-size`) |
| Partition port budgets, one set for all four placements | every class within its maximum and minimum | missed on release-1's top: minima of `cmd`, `cfg`, `rst_n`, `scan_in` short by 12.6, 8.0, 10.9 and 2.3 ps in the north copies, lane input maximum exceeded by 31.8 ps in `u_bankrow0`; met in all four placements on the earlier top vrf-final-7 | flat-vs-views-4; flat-vs-views-3 |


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
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, SLVT share, utilization and outline, channels, M6 reservation, IR split, clock slew, flat timing across both levels |
| `make handoff` | the hand-off views of both levels and of the ECO partition under `build/handoff/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode |
| `make eco-sources bankrow-eco` | the bypass ECO: patched copies of the sources, and the ECO on the partition's routed database under `build/bankrow_eco/` |
| `make signoff` | every level rebuilt from a clean checkout to GDS, the sign-off command on each, `make checks`, the ECO partition, the top with it (`signoff/vrf_eco.toml`), `make checks-eco` and the hand-off views, as steps that run side by side, with a summary of the steps at the end |

Each flow stage writes a checkpoint and is redone only when the content of its inputs changes. `NUM_CORES` (default 4) pins the thread count, and a stage's thread count is one of its inputs: in a build folder that `make signoff` made, the partition's stages ran on 14 threads, so a target run there later needs `bankrow_ROUTE_THREADS=14`, since the router's thread count is part of its stages' stamps, or it routes the partition again. `build/` may be a link to a folder elsewhere.

`make signoff` runs eleven steps (`scripts/signoff.mk`), each one make target or one `signoff run`. A step starts when the steps that it needs have passed, or have given a verdict where it reads a sign-off report, and otherwise records `not run` with the reason. The partition's flow runs alone on 14 threads. After it, the ECO's flow runs on 7 threads while the partition's sign-off, the top's flow and the top's sign-off follow one another on the other 8. Each step's thread count is fixed, and the steps that can run at the same time use at most the machine's 15 cores. From a clean checkout it took 2 h 48 min on this machine (release-1, `runs/release_run_1.rst`): 47 min for the partition, then the top's flow (88 min) with the ECO's (81 min) beside it, then the sign-off runs. The partition's detailed route peaked at 30.7 GiB, the ECO's and the top's at 22.0 and 18.5 GiB side by side.

Each step writes its log to `build/signoff_steps/STEP.log`. The target ends with a summary, also kept there as `summary.txt`, with one line a step: the result (`pass`, `open`, `FAIL` or `not run`), the elapsed wall time, the peak memory and a last column. The peak is GNU time's maximum resident set, which is that of the largest single process of the step, not the sum of its processes. The last column holds the verdict line of a sign-off run, the last line of a failed step's log, or why a step did not run. A sign-off step passes only with `SIGNOFF PASS`, and is `open` with `SIGNOFF OPEN`. A step that reads a sign-off report (the top's sign-off, the checks) runs whatever that run's verdict was, and a step that needs a database runs only when the step that built it passed. The target fails when a step did not pass or left no result.

## 3. Open items

`signoff/pending` lists what release 1.1 leaves open with its figure and cause. What stays open, or was not run, is listed here.

* Release-1 was not a passing `make signoff`: 3 of its 11 steps did not pass. The partition's sign-off failed on a stale pending row, and passes on the same database without it; the ECO partition missed clock slew and its frozen exceptions named the cells of an older database, which eco-10 and commit f02b977 fix; the top with the ECO failed `levels` only, for the ECO partition's run. A second clean `make signoff` at the release commit, which would run eco-10's flow as its ECO step, was not run.
* The partition budgets are not valid on release-1's top. Its clock tree stage ended the top's register trees one delay stage before the partitions' registers (7.3 ps at SS, 2.8 ps at FF, 3 stages chosen), where the top of vrf-final-7 ended them 4.4 to 9.2 ps after; every path that the top launches into a partition then arrives about that much earlier, and the minima kept only 10 ps below vrf-final-7's arrivals. The sign-off runs and flat timing meet these paths. A tree stage that never ends before the partitions' registers, and a rerun of the comparison, are the next steps.
* `scripts/compare_views.sh` still counts port delays from the register that its flat session picks, as the flat timing check did before commit 2953866, so its lane and scan input figures move with that reference.
* The hold of the top's input ports depends on which register near the mean clock arrival is the port reference: a trial with a reference that the check chose itself gave -3.0 ps at FF in shift on `rst_n` into the top's reset register, which is clocked about 53 ps after that register (`runs/release_run_1.rst`, section 4).
* The frozen exceptions of `signoff/bankrow_eco.toml` name the cells of release-1's partition under eco-10; another build of the partition can name the removed buffers differently, and the list must then be found again from the frozen check.
* The top with the ECO partition is not signed off. The ECO routes every signal net of the partition again, and its M6 wires can fill gaps between the frozen partition's M6 shapes outside the reserved bands that the top routed through: one LVS short in vrf-eco-signoff-3 (eco-8), none with eco-9, one with eco-10 (`net4769`, beside the spine-edge pin `xin_rd0_data[187]` of `u_bankrow3`). The fix is on the top's side: M6 over each partition closed outside the bands, except on the tracks of the partition's own M6 pins, so that no ECO inside the partition can meet a top wire; it needs a new top run and was not made. A reroute of the routed top with the ECO partition's M6 shapes as obstructions left 0 router violations in a trial (`runs/release_run_1.rst`, section 8), and was not signed off. Routing the ECO incrementally, rather than every signal net again (eco-7, `runs/bankrow_eco.rst`, section 8), would also keep the frozen M6 shapes; the cause of the router's stops in a session that opened the routed database was not found.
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
