# Portulaca-VRF

Portulaca-VRF is the polymorphic 2D vector register file of a matrix-vector core. It holds 16 KB of 64-bit elements in a 4x4 array of banks, each bank two copies of the ASAP7 1R1W macro `fakeregfile_128x64`. Eight 2D registers of 16x16 elements are read and written as rows, columns, the main diagonal, 4x4 blocks and transposed blocks, with 32 elements read and 16 written every cycle and a read latency of 9 cycles. The design is implemented in ASAP7 at 1.06 GHz (SS, 0.63 V, 100 C) as four hardened bank-row partitions (`bankrow`, u_bankrow0 to u_bankrow3) around a top level (`vrf`) that holds the view decoder, the AXI4-Lite configuration registers and the exchange stations in a vertical spine.

**Status: not signed off.** Both levels are implemented at full size and routed. The partition has run the sign-off command whole four times; the top is routed to GDS with its partitions merged. The open items are listed in `signoff/pending` and in section 3 below.

![bankrow, routed](runs/images/bankrow_final.png)

The picture shows the routed partition master (north-west place, spine on the east edge), from the final database of run bankrow-final-1 in `runs/README.rst`.

## 1. Targets and results

The requirements' targets are set against the measured figures in the following table. Each figure names the run in `runs/README.rst` that gave it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Read throughput | 32 elements per cycle | 32 | bench `test=workload` |
| Write throughput | 16 elements per cycle | 16 | bench `test=workload` |
| Read latency | at most 9 cycles | 9 | bench `test=workload` |
| Setup at 943 ps, SS, 5% OCV, 28 ps uncertainty | 0 ps or more | bankrow +34.1 ps (sign-off, extracted); vrf +46.0 ps at global route | bankrow-signoff-4, vrf-route-2 |
| Hold at SS and FF, 8 ps uncertainty | 0 ps or more | bankrow +6.2 ps (sign-off); vrf +3.6 ps at FF at global route | bankrow-signoff-4, vrf-route-2 |
| Partition starting utilization | 46% | 46.3% | bankrow-place-1 |
| Partition outline | about 1:2 | 76.25 um x 150.12 um (1:1.97) | bankrow-place-1 |
| SLVT share | at most 28% of cells | bankrow 0.5%, vrf 0.8% | bankrow-signoff-4, vrf-route-2 |
| Channel between partitions | at most 10 um | 9.72 um | vrf-route-2 |
| M6 tracks left to the top | one third | 41.9%, measured on the placed partition only | bankrow-place-1 |
| Global-route overflow | 0 | bankrow 0, vrf 0 | bankrow-route-1, vrf-route-2 |
| Static IR drop | 1.0% partition, 2.0% top | bankrow 0.875% (sign-off, workload activity); vrf not yet measured | bankrow-signoff-4 |
| Line and branch coverage | 90% | 100% | CI |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | CI |
| Cells | about 95,000 and 32 macros (estimate) | 79,330 and 32 macros at synthesis | trial synthesis |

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

* The partition's fourth whole sign-off run (`runs/bankrow_signoff_4.rst`) passed 25 checks, IR drop included, and failed two: three clock pins over the 60 ps clock slew limit at TT (67.3 ps) and three data pins over the 320 ps slew limit at SS (383 ps), all at the bank write registers.
* The top's floorplan was widened to a 40 um spine with a control strip above the north partitions, after the 30 um spine left global-route overflow (`runs/vrf_global_route.rst`). Its global route now ends without overflow. The mirrored partitions' M6 pins, 8 nm off the top's tracks in the first detailed route, are on track since both levels moved their M6 tracks.
* The top's sign-off, flat timing across both levels, the scan shift through the top's chains and the top's IR drop need the routed top and are listed as not yet run.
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
