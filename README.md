# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: both levels and the ECO partition are signed off; release 1.0 is commit 295a38a (tag `release-1.0`), with figures from sign-off runs on this machine's build, not from a clean checkout.** The commit after it only names it here. Every configuration gives `SIGNOFF PASS` whole and with `--release`:

| Configuration | Database | Sign-off run | Release run |
|---|---|---|---|
| `signoff/bankrow.toml` | bankrow-signoff-8 (flow of commit 8ad8273) | bankrow-signoff-8, 28 checks | bankrow-release-1 |
| `signoff/vrf.toml` | vrf-final-6 (flow of commit 8237bc0) | vrf-signoff-5, 29 checks | vrf-release-1 |
| `signoff/bankrow_eco.toml` | eco-7 on bankrow-signoff-8 (commit ac78694) | bankrow-eco-signoff-2, 29 checks | bankrow-eco-release-1 |
| `signoff/vrf_eco.toml` | vrf-final-6 with the partition of eco-7 in all four placements | vrf-eco-signoff-2, 29 checks | vrf-eco-release-1 |

The project's own checks pass on both levels (`make checks`) and with the ECO partition (`make checks-eco`), and `make handoff` built the hand-off views of all three levels. What was not run: `make signoff` from a clean checkout, which rebuilds every level in about 5 hours by an estimate (section 2); the release figures therefore come from databases that `make` built stage by stage on this machine's build folder, at the commits named in `runs/README.rst`. `signoff/pending` holds one row, `budgets` (section 3). Records: `runs/bankrow_signoff_8.rst`, `runs/vrf_signoff_5.rst`, `runs/bankrow_eco.rst` (sections 8 and 9).

![vrf, routed](runs/images/vrf_final_small.png)

The picture shows the routed top of vrf-final-6 with its four partition placements and the spine (`flow/vrf/picture.tcl`, reduced to 405 x 661 pixels with ImageMagick). The full-size picture is `runs/images/vrf_final.png`, and the routed partition master of bankrow-signoff-8 (`flow/common/image.tcl`) is `runs/images/bankrow_final.png`.

## 1. Targets and results

The requirements' targets are set against the measured figures in the following table. Each figure names the run in `runs/README.rst` that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +41.6 ps, vrf +52.4 ps, bankrow_eco +44.2 ps, vrf_eco +52.4 ps (sign-off, extracted); flat +43.2 ps, with the ECO +40.9 ps | bankrow-signoff-8, vrf-signoff-5, bankrow-eco-signoff-2, vrf-eco-signoff-2, checks |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.1 ps, vrf +11.9 ps, bankrow_eco +5.8 ps, vrf_eco +10.6 ps at FF (sign-off); flat +3.4 ps at FF in func, +7.6 ps in shift; with the ECO +2.4 ps and +9.1 ps | as above, checks-eco |
| Partition starting utilization | 46% | 46.3% | bankrow-place-1 |
| Partition outline | about 1:2, at most 11,447 um2 at freeze | 76.25 um x 150.12 um (1:1.97), 11,446 um2, the same after the ECO | bankrow-signoff-8, bankrow-eco-signoff-2 |
| SLVT share | at most 28% of cells | 0.5% of 127,679 cells (bankrow 0.5%, vrf 0.6%) | checks of vrf-final-6 |
| Channel between partitions | at most 10 um | 9.624 um | checks of vrf-final-6 |
| M6 tracks left to the top | one third | 36.6% on the routed partition | checks of vrf-final-6 |
| Global-route overflow | 0 | bankrow 0, vrf 0 | bankrow-signoff-8, vrf-final-6 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.851% (VDD), vrf 1.05% (VSS); with the ECO 0.851% and 1.05% | bankrow-signoff-8, vrf-signoff-5, bankrow-eco-signoff-2, vrf-eco-signoff-2 |
| Scan shift through every chain | no wrong bit | the partition chain and all 5 top chains pass on the final netlists, with and without the ECO | checks, checks-eco |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +14.2 ps at FF, setup +334.2 ps at SS | vrf-signoff-1 |
| Line and branch coverage | 90% | 100% | CI |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20; ECO configuration 27 of 30 and 14 of 20 | CI, bankrow-eco-signoff-2 |
| Cells | about 95,000 and 32 macros (estimate) | 127,679 placed (top and four partition copies) and 32 macros | checks of vrf-final-6 |
| ECO change | at most 3% of the partition's instances added or resized | 315 of 27,056 (1.16%) | eco-7 (`make check-eco-size`) |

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

Each flow stage writes a checkpoint and is redone only when the content of its inputs changes. `NUM_CORES` (default 4) pins the thread count. `build/` may be a link to a folder elsewhere.

`make signoff` runs eleven steps (`scripts/signoff.mk`), each one make target or one `signoff run`. A step starts when the steps that it needs have passed, or have given a verdict where it reads a sign-off report, and otherwise records `not run` with the reason. After the partition's flow, the ECO's flow runs on 7 threads while the partition's sign-off, the top's flow and the top's sign-off follow one another on the other 8. Each step's thread count is fixed, and the steps that can run at the same time use at most the machine's 15 cores. From a clean checkout the run is estimated at about 5 hours, set by the partition's and the ECO's detailed routes (about 100 and 120 min) and the sign-off runs after the ECO. It has not been run whole.

Each step writes its log to `build/signoff_steps/STEP.log`. The target ends with a summary, also kept there as `summary.txt`, with one line a step: the result (`pass`, `open`, `FAIL` or `not run`), the elapsed wall time, the peak memory and a last column. The peak is GNU time's maximum resident set, which is that of the largest single process of the step, not the sum of its processes. The last column holds the verdict line of a sign-off run, the last line of a failed step's log, or why a step did not run. A sign-off step passes only with `SIGNOFF PASS`, and is `open` with `SIGNOFF OPEN`. A step that reads a sign-off report (the top's sign-off, the checks) runs whatever that run's verdict was, and a step that needs a database runs only when the step that built it passed. The target fails when a step did not pass or left no result.

## 3. Open items

`signoff/pending` holds one row, `budgets`, for the partition's port budgets below. What stays open, or was not run, is listed here.

* `make signoff` from a clean checkout was not run. In sequence its steps would take about 8 hours, and side by side about 5 hours by an estimate from the stage times of the runs of record. The top's detailed route (70 min) then runs beside the ECO's, and only the partition's route peak is measured (16.4 GB), so the memory column of the first whole run is to be read against the machine's 48 GB. The top of vrf-final-6 was placed and given its clock tree on 4 threads and routed on 8, so a clean run on one count (8 by default) need not repeat it exactly. The released databases were each built by the `make` targets of the commits named in `runs/README.rst`, in this machine's build folder, with stages redone only where their inputs changed.
* The ECO routes the whole partition again rather than incrementally: every route on bankrow-signoff-8 that ran in the session that had opened the routed database stopped on a pin without an access point or stayed at 444 to 489 markers (eco-4 to eco-6), so the ECO session ends at global route and the partition's own detailed route stage routes it in a session of its own (eco-7, `runs/bankrow_eco.rst`, section 8). The cause inside the router was not found. Placement, clock tree and pins keep the frozen database (`frozen` passes, with 22 placement changes allowed).
* Hold inside the ECO partition is +5.8 ps at FF, 0.2 ps under the flow's 6 ps target for the margin that flat timing needs; flat hold at FF in func is +3.4 ps on the frozen partition and +2.4 ps with the ECO, on a lane input port into the lane registers of `u_bankrow3`, which are clocked about 55 ps after the reference register that the port's delay counts from (the south placements' lane hold class of flat-vs-views-2).
* The partition's port budgets of release 1.0 are not valid in all four placements: the top uses 456 to 464 ps of the 400 ps lane input budget and 602 to 726 ps of the 600 ps scan input budget (flat-vs-views-2 on vrf-final-4), every minimum delay is 0 ps, and the timing views are 20 to 45 ps optimistic on `cfg`, `cmd`, `rst_n` and `xin` setup through ideal input slew. The budgets, views and scan chain order of the main branch fix this (Portulaca-VRF Specification, section 9.3); the partition, the top and the ECO built with them have not yet been signed off, so the row `budgets` stays in `signoff/pending`.
* The partition's VDD strap west of the port-1 macros of banks 1 and 3 still has no rail via beside them, which leaves the worst IR spot there (0.851% of the 1.0% share; design review finding I). The M5 offset search keeps a row-end score that is 0 for every legal offset.
* Mutants: on the ECO configuration the control class is at its bar (14 of 20), with survivors in the strobe OR of the write enable that the merge no longer lets reach an output.
* Of the cells added after synthesis, most are hold buffers (`runs/cells_added.rst`); stitching the partition's chain one gated clock at a time and minimum input delays of 35 ps and 90 ps are proposed and not yet run.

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
