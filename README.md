# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: the partition is signed off; the top misses one check; release 1.0 is not made.** The partition's eighth sign-off run (bankrow-signoff-8, flow of commit 8ad8273) gives `SIGNOFF PASS` with all 28 checks: setup +41.6 ps, hold +6.1 ps, IR drop VDD 0.85% and VSS 0.78% against its 1.0% share, and `signoff run --release` passes on it (bankrow-release-1, on this machine's working tree, not a clean checkout). The top's fourth run (vrf-signoff-4, placed and routed by `make vrf-final` on the views of bankrow-signoff-8) passes 28 checks, among them setup (+44.5 ps), hold (+11.9 ps), clocks (slew 32.9 ps at TT), IR (VDD 0.97%, VSS 1.05% against 2.0%), LVS, DRC and levels, and fails only its routing check on three router markers between top wires and the partition's M6 shapes at one partition edge (`runs/vrf_signoff_4.rst`). Flat timing across both levels passes in func and shift at SS and FF (setup +25.8 ps, hold +7.0 ps). The bypass ECO of record ran on the partition of bankrow-signoff-7; on the signed-off partition it has not yet routed (section 3). The open items are listed in `signoff/pending`.

![bankrow, routed](runs/images/bankrow_final.png)

The picture shows the routed partition master (north-west place, spine on the east edge), from the final database of bankrow-signoff-8 (`flow/common/image.tcl`, reduced to 381 x 751 pixels). The routed top of vrf-final-4 (`flow/vrf/picture.tcl`) is in `runs/images/vrf_final.png`.

## 1. Targets and results

The requirements' targets are set against the measured figures in the following table. Each figure names the run in `runs/README.rst` that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +41.6 ps, vrf +44.5 ps (sign-off, extracted); flat +25.8 ps | bankrow-signoff-8, vrf-signoff-4 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.1 ps, vrf +11.9 ps at FF (sign-off); flat +7.0 ps at FF in func, +9.1 ps in shift | bankrow-signoff-8, vrf-signoff-4 |
| Partition starting utilization | 46% | 46.3% | bankrow-place-1 |
| Partition outline | about 1:2, at most 11,447 um2 at freeze | 76.25 um x 150.12 um (1:1.97), 11,446 um2 | bankrow-signoff-8 |
| SLVT share | at most 28% of cells | 0.5% of 127,605 cells (bankrow 0.5%, vrf 0.6%) | vrf-signoff-4 checks |
| Channel between partitions | at most 10 um | 9.624 um | vrf-signoff-4 checks |
| M6 tracks left to the top | one third | 36.6% on the routed partition | vrf-signoff-4 checks |
| Global-route overflow | 0 | bankrow 0, vrf 0 | bankrow-signoff-8, vrf-final-4 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.851% (VDD), vrf 1.05% (VSS) | bankrow-signoff-8, vrf-signoff-4 |
| Scan shift through every chain | no wrong bit | the partition chain and all 5 top chains pass on the final netlists | vrf-signoff-4 checks |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +14.2 ps at FF, setup +334.2 ps at SS | vrf-signoff-1 |
| Line and branch coverage | 90% | 100% | CI |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | CI |
| Cells | about 95,000 and 32 macros (estimate) | 127,605 placed (top and four partition copies) and 32 macros | vrf-signoff-4 checks |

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
| `make signoff` | every level rebuilt from a clean checkout to GDS, the sign-off command on each, `make checks`, then the ECO partition, the top with it (`signoff/vrf_eco.toml`), `make checks-eco` and the hand-off views |

Each flow stage writes a checkpoint and is redone only when the content of its inputs changes. `NUM_CORES` (default 4) pins the thread count. `build/` may be a link to a folder elsewhere.

## 3. Open items

The items that are not yet met are listed in `signoff/pending` with their figures. In short:

* The partition is signed off (`runs/bankrow_signoff_8.rst`). Its IR drop at row ends beside the macros was caused by the macro grid's halo, inside which pdngen drops the rails' vias (`runs/bankrow_ir_probe.rst`, design review finding I); without the halo the drop is 0.85% (VDD) and 0.78% (VSS). The VDD strap west of the port-1 macros of banks 1 and 3 still has no rail via beside them, which leaves that spot as the worst. Hold inside the block is +6.1 ps, at the 6 ps that flat timing needs.
* The top (`runs/vrf_signoff_4.rst`) fails only its routing check: three router markers (M6 short and spacing) where top wires run in the free strip, about 0.2 um wide, between the partition's M6 shapes and the west edge of `u_bankrow3`. LVS and DRC on the GDS with the partition's own layout pass. A blockage over each marker only moved the wire along the edge; blockages over the whole strip beside each shape, before detailed routing, are the fix. The hold misses and the LVS short of vrf-signoff-3 are closed by routing on the final views, and the clock slew by a buffer for each far register group (`runs/vrf_clock_slew.rst`).
* The configuration key path of vrf-signoff-2 is closed: each partition has its own copy of the keys beside its pins (design review finding H), and flat setup went from -52.1 ps to +38.5 ps. The top's register trees are now balanced to the partition's mean register latency, which removed the reset input's flat hold misses.
* The bypass ECO of record (eco-3) ran on the routed partition of bankrow-signoff-7 (`runs/bankrow_eco.rst`). It added 174 instances and resized none of 26,816 (0.65% against 3%), keeps outline, pins and macros (`frozen` passes), and its own sign-off missed only the IR drop of that partition. The top with it (vrf-eco-signoff-1) was the layout of vrf-final-3a. On the signed-off partition of bankrow-signoff-8 the same patch did not route: the router stayed at 444 markers in the tile logic columns beside the macros, where run 8's grid has more via stacks (eco-4, eco-5, stopped). The ECO partition and the top with it are therefore not signed off, and `make handoff` and `signoff run --release` for the top were not run.
* Mutants: on the frozen configuration the bars are met (29 of 30, 17 of 20). On the ECO configuration the control class is at its bar (14 of 20), with three survivors in the strobe OR of the write enable that the merge no longer lets reach an output.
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
