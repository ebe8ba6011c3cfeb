# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: not signed off.** Both levels are routed to GDS at full size and have run the sign-off command whole: the partition passes 25 checks and fails two (six slew misses), the top passes 20 and fails nine, with hold at FF, slew, IR drop and DRC the main misses. The open items are listed in `signoff/pending` and in section 3 below.

![bankrow, routed](runs/images/bankrow_final.png)

The picture shows the routed partition master (north-west place, spine on the east edge), from the final database of run bankrow-final-1 in `runs/README.rst`. The routed top of vrf-final-1 is in `runs/images/vrf_final.png`.

## 1. Targets and results

The requirements' targets are set against the measured figures in the following table. Each figure names the run in `runs/README.rst` that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +34.1 ps, vrf +73.2 ps (sign-off, extracted); flat -62.7 ps | bankrow-signoff-4, vrf-signoff-1 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.2 ps, vrf -12.5 ps at FF (sign-off); flat -18.9 ps at FF | bankrow-signoff-4, vrf-signoff-1 |
| Partition starting utilization | 46% | 46.3% | bankrow-place-1 |
| Partition outline | about 1:2 | 76.25 um x 150.12 um (1:1.97) | bankrow-place-1 |
| SLVT share | at most 28% of cells | 0.6% of 124,479 cells (bankrow 0.5%, vrf 0.8%) | vrf-signoff-1 checks |
| Channel between partitions | at most 10 um | 9.624 um | vrf-signoff-1 checks |
| M6 tracks left to the top | one third | 36.5% on the routed partition | vrf-signoff-1 checks |
| Global-route overflow | 0 | bankrow 0, vrf 0 | bankrow-route-1, vrf-route-2 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.875%, vrf 10.48% (VSS) | bankrow-signoff-4, vrf-signoff-1 |
| Scan shift through every chain | no wrong bit | 5 chains pass on the final netlists | vrf-signoff-1 checks |
| Crossings clk and axi_clk, 0 to 60 ps | 0 ps or more | hold +14.2 ps at FF, setup +334.2 ps at SS | vrf-signoff-1 |
| Line and branch coverage | 90% | 100% | CI |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | CI |
| Cells | about 95,000 and 32 macros (estimate) | 124,479 placed (top and four partition copies) and 32 macros | vrf-signoff-1 checks |

RTL freeze is declared at commit 3f08f1b, the last change to `rtl/`, after both levels had run the sign-off command whole; the partition outline above is the outline at freeze. An RTL change after it needs a reason from a report, a review or a failing test, named in its commit.

## 2. Using the repository

The tools that the project needs are Yosys (with its built-in `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, GNU make and the machine's `signoff` command, which is the project's sign-off. The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`, and no kit file is copied here.

The test command is `make ci`. It runs the lock comparison, a four-state reset simulation, the bench, coverage and mutants of both levels through `signoff run --only`, the partition from synthesis through placement, the early sign-off of both levels and the floorplan check. It ends with a line `N passed, N failed`.

The main targets are given in the following table.

| Target | Result |
|---|---|
| `make bankrow-place`, `make vrf-place` | a level from synthesis to a placed database under `build/LEVEL/` |
| `make bankrow-final bankrow-views` | the partition to GDS, with its abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make vrf-final` | the top to GDS |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, SLVT share, utilization and outline, channels, M6 reservation, IR split, clock slew, flat timing across both levels |
| `make signoff` | every level rebuilt from a clean checkout to GDS, the sign-off command on each, and `make checks` |

Each flow stage writes a checkpoint and is redone only when the content of its inputs changes. `NUM_CORES` (default 4) pins the thread count. `build/` may be a link to a folder elsewhere.

## 3. Open items

The items that are not yet met are listed in `signoff/pending` with their figures. In short:

* The top (`runs/vrf_signoff_1.rst`) misses hold by 12.5 ps at FF on 755 exchange paths into the stations and has 763 slew misses on long spine nets, because its routed repair rounds are off. They were turned off after a round acted on nets that had lost their parasitics to a name clash with the clock tree's buffers (`runs/vrf_route_3.rst`); the final stage now renames those nets, and the clock tree must name them apart before the rounds come back.
* The top's IR drop is 8.75% on VDD and 10.48% on VSS against its 2.0% share: the M7 straps (0.288 um every 10.8 um) cannot carry the four partitions' 77 mW each. The grid above M6 has to be rebuilt.
* The top has 72 M4.W.3 DRC markers at the partitions' lane edges and one M6 short with a partition obstruction; its structure check lists unused AXI bits that are not yet allowed, and equivalence flags the partitions' scan_in pins, tied low in the RTL and driven by the stitched chains.
* Flat timing across both levels misses setup by 62.7 ps on a configuration key path into a partition and hold by 18.9 ps at FF; the partition's views are optimistic on that path.
* The partition (`runs/bankrow_signoff_4.rst`) fails only three clock pins over the 60 ps clock slew limit at TT and three data pins over 320 ps at SS, all at its bank write registers.
* Four mutants survive, each with an outcome that the ports cannot show: a write enable without the strobe OR when the bit mask is zero (two draws), a lost reset on one read-pipeline fetch flag, and the explicit reset values of the applied copy when both resets overlap, which the AXI side already supplies. The bars are met (29 of 30, 17 of 20).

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
