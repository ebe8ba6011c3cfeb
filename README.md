# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: release 1.0 (commit 295a38a, tag `release-1.0`) is signed off at every level; the main branch changes the partition's port budgets, views and scan chain after it, and is not yet signed off.** Release 1.0 gives `SIGNOFF PASS` for all four configurations, whole and with `--release`, with figures from sign-off runs on this machine's build, not from a clean checkout (runs bankrow-signoff-8, vrf-signoff-5, bankrow-eco-signoff-2, vrf-eco-signoff-2 and their release runs). Its partition port budgets were not valid in all four placements, which the main branch fixes: the budgets of Portulaca-VRF Specification, section 9.3 are shown valid in all four placements, with and without the ECO, by flat-vs-views-3. The runs of the main branch are given in the following table, and each miss stands in `signoff/pending` with its figure and cause.

| Configuration | Database | Sign-off run | Verdict |
|---|---|---|---|
| `signoff/bankrow.toml` | bankrow-signoff-10 (commit 90d6aea) | bankrow-signoff-10, 27 checks pass | FAIL: clock slew 65.3 ps at TT on 9 pins of one leaf (IR fixed: 0.72%, 0.73%) |
| `signoff/vrf.toml` | vrf-final-7 (commit cb9cd38) on the views of bankrow-signoff-9 | vrf-signoff-6, 29 checks pass | FAIL: levels (the partition's run) |
| `signoff/bankrow_eco.toml` | eco-8 on bankrow-signoff-9 | bankrow-eco-signoff-3, 26 checks pass | FAIL: IR of run 9's grid, one clock pin's slew; frozen passes with the exceptions of run 9 |
| `signoff/vrf_eco.toml` | vrf-final-7 with the partition of eco-8 | vrf-eco-signoff-3, 28 checks pass | FAIL: one LVS short into u_bankrow1, levels |

The top and the ECO were not built again on bankrow-signoff-10, and `make signoff` from a clean checkout, now a graph of steps that run side by side (section 2), has not been run whole. Records: `runs/bankrow_signoff_9.rst`, `runs/vrf_signoff_6.rst`, `runs/bankrow_eco.rst` (sections 10 and 11), `runs/flat_vs_views.rst` (section 9), `runs/cells_added.rst` (section 6).

![vrf, routed](runs/images/vrf_final_small.png)

The picture shows the routed top of vrf-final-6, the top of release 1.0, with its four partition placements and the spine (`flow/vrf/picture.tcl`, reduced to 405 x 661 pixels with ImageMagick). The full-size picture is `runs/images/vrf_final.png`, and the routed partition master of bankrow-signoff-8 (`flow/common/image.tcl`) is `runs/images/bankrow_final.png`.

## 1. Targets and results

The requirements' targets are set against the measured figures in the following table, those of release 1.0 first and those of the main branch's runs after them (marked main). Each figure names the run in `runs/README.rst` that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +41.6 ps, vrf +52.4 ps, bankrow_eco +44.2 ps, vrf_eco +52.4 ps (sign-off, extracted); flat +43.2 ps, with the ECO +40.9 ps. Main: bankrow +64.3 ps, vrf +50.5 ps, bankrow_eco +63.6 ps, vrf_eco +48.9 ps; flat +66.7 ps, with the ECO +71.5 ps | bankrow-signoff-8, vrf-signoff-5, bankrow-eco-signoff-2, vrf-eco-signoff-2, checks; main: bankrow-signoff-10, vrf-signoff-6, bankrow-eco-signoff-3, vrf-eco-signoff-3, checks-9, checks-eco-8 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.1 ps, vrf +11.9 ps, bankrow_eco +5.8 ps, vrf_eco +10.6 ps at FF (sign-off); flat +3.4 ps at FF in func, +7.6 ps in shift; with the ECO +2.4 ps and +9.1 ps. Main: bankrow +8.8 ps, vrf +11.5 ps, bankrow_eco +8.3 ps, vrf_eco +5.5 ps; flat func at FF -2.9 ps, with the ECO -6.0 ps (miss, on rst_n, counted from a partition register 15.9 ps before the top's own), shift +2.5 and +0.9 ps | as above, checks-eco |
| Partition starting utilization | 46% | 46.3% | bankrow-place-1 |
| Partition outline | about 1:2, at most 11,447 um2 at freeze | 76.25 um x 150.12 um (1:1.97), 11,446 um2, the same after the ECO | bankrow-signoff-8, bankrow-eco-signoff-2 |
| SLVT share | at most 28% of cells | 0.5% of 127,679 cells (bankrow 0.5%, vrf 0.6%); main 0.5% of 111,312 | checks of vrf-final-6; checks-9 |
| Channel between partitions | at most 10 um | 9.624 um | checks of vrf-final-6 |
| M6 tracks left to the top | one third | 36.6% on the routed partition | checks of vrf-final-6 |
| Global-route overflow | 0 | bankrow 0, vrf 0 | bankrow-signoff-8, vrf-final-6 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.851% (VDD), vrf 1.05% (VSS); with the ECO 0.851% and 1.05%. Main: bankrow 0.730% (VSS), vrf 1.03%; the ECO of run 9 1.157% (miss) | bankrow-signoff-8, vrf-signoff-5, bankrow-eco-signoff-2, vrf-eco-signoff-2; bankrow-signoff-10, vrf-signoff-6, bankrow-eco-signoff-3 |
| Scan shift through every chain | no wrong bit | the partition chain and all 5 top chains pass on the final netlists, with and without the ECO | checks, checks-eco |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +14.2 ps at FF, setup +334.2 ps at SS | vrf-signoff-1 |
| Line and branch coverage | 90% | 100% | CI |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20; ECO configuration 27 of 30 and 14 of 20 | CI, bankrow-eco-signoff-2 |
| Cells | about 95,000 and 32 macros (estimate) | 127,679 placed (top and four partition copies) and 32 macros; main 111,312 | checks of vrf-final-6; cells-added-2 |
| ECO change | at most 3% of the partition's instances added or resized | 315 of 27,056 (1.16%); main 228 of 22,940 (0.99%) | eco-7, eco-8 (`make check-eco-size`) |
| Partition port budgets, one set for all four placements | every class within its maximum and minimum | main: met in all four placements with and without the ECO; least margins 23.0 ps (xin maximum) and 0.6 ps (cmd minimum) | flat-vs-views-3 |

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

`make signoff` runs eleven steps (`scripts/signoff.mk`), each one make target or one `signoff run`. A step starts when the steps that it needs have passed, or have given a verdict where it reads a sign-off report, and otherwise records `not run` with the reason. After the partition's flow, the ECO's flow runs on 7 threads while the partition's sign-off, the top's flow and the top's sign-off follow one another on the other 8. Each step's thread count is fixed, and the steps that can run at the same time use at most the machine's 15 cores. From a clean checkout the run is estimated at about 5 hours, set by the partition's and the ECO's detailed routes (75 and 80 min in the runs of this branch, 100 and 120 min in earlier ones) and the sign-off runs after the ECO. It has not been run whole.

Each step writes its log to `build/signoff_steps/STEP.log`. The target ends with a summary, also kept there as `summary.txt`, with one line a step: the result (`pass`, `open`, `FAIL` or `not run`), the elapsed wall time, the peak memory and a last column. The peak is GNU time's maximum resident set, which is that of the largest single process of the step, not the sum of its processes. The last column holds the verdict line of a sign-off run, the last line of a failed step's log, or why a step did not run. A sign-off step passes only with `SIGNOFF PASS`, and is `open` with `SIGNOFF OPEN`. A step that reads a sign-off report (the top's sign-off, the checks) runs whatever that run's verdict was, and a step that needs a database runs only when the step that built it passed. The target fails when a step did not pass or left no result.

## 3. Open items

`signoff/pending` lists every miss of the main branch's runs with its figure and cause. What stays open, or was not run, is listed here.

* The partition of the main branch is not signed off. bankrow-signoff-9 missed its IR drop at the spine edge (VSS 1.166%), because its new M5 offset search counted only the row ends beside the macros; the search now counts every row end and a far row end gets a strap of its own (ir-probe-2), and bankrow-signoff-10 passes IR (0.730%) but misses clock slew at TT on 9 pins of one leaf of `g_bank[0].u_bank.u_write_s6`'s gated clock (65.3 ps against 60 ps), a leaf that reached 53.5 ps in bankrow-signoff-8. The flow now gives registers farther than 25 um (was 40 um) from their leaf buffer a buffer of their own (commit 4cefcf5); that was run at the clock tree stage on the placement of run 10, where it gave those nine registers their buffer, and not routed.
* The top and the ECO were not built again on bankrow-signoff-10, so their sign-off runs fail `levels` and carry the misses of the partition of run 9.
* The ECO releases the wires of every net that is not special, clock nets included: in eco-8 one clock leaf ended at 89.8 ps of slew at TT, and one ECO wire on M6 filled a gap between the frozen partition's shapes outside the reserved bands that the top had routed through (one LVS short at the top). Keeping the clock nets' wires through the ECO, and an abstract that closes M6 outside the bands whole, are the next steps. The frozen exceptions name cells of one frozen database, so a rebuilt partition needs them found again.
* Flat timing at FF misses hold on `rst_n` into the top's reset register by 2.9 ps (6.0 ps with the ECO). The flat session counts the top's port delays from the register that `at_mean_arrival` chooses among all registers of both levels, a partition register 15.9 ps before the top's own, from which the top's budgets and its sign-off count (+11.5 ps there); the top's register trees end one delay stage (5 to 9 ps) after the partitions', which moves that choice.
* The minimum input delays hold only as far as the top's hold repair meets the views: the least margins in `u_bankrow0` are 0.6 ps (`cmd`), 0.9 ps (lane), 1.7 ps (`scan_in`) and 2.4 ps (`cfg`) in flat-vs-views-3.
* `make signoff` from a clean checkout was not run. Its steps now run side by side, about 5 hours by an estimate from the stage times; the detailed routes peaked at 19.9 GB (partition, run 9), 17.3 GB (top, vrf-final-7) and 13.2 GB (ECO, eco-8), and the top's and the ECO's ran side by side here. The released databases were each built by the `make` targets of the commits named in `runs/README.rst`, in this machine's build folder, with stages redone only where their inputs changed.
* The ECO routes the whole partition again rather than incrementally (eco-7, `runs/bankrow_eco.rst`, section 8); the cause of the router's stops in a session that opened the routed database was not found.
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
