=============================================
Run record: bypass ECO on bankrow-signoff-7
=============================================

1. Run
======

``make eco-sources bankrow-eco check-eco-size`` ran on the routed
database of bankrow-signoff-7 (``build/bankrow/final.odb``), which misses
only its IR share and is the best routed partition, with the patched
sources of ``eco/``. The runs are given in the following table.

==========  =======  =================================================================
Run         Commit   Result
==========  =======  =================================================================
eco-1       41fdfef  stopped: ``DRT-1231 Pin u_wr.lane_data_s0\[0\]$_DFF_P_/SE does
                     not have access point``, and the retry found no pin in the
                     error, which carries only its number
eco-2       6f59517  the pins read from the stage's log; the router met a new pin at
                     each attempt (the scan enable, then
                     ``g_bank[0].u_bank.g_port[1].u_data_s5.data_out[61]/D``), and
                     the run was stopped
eco-3       8d40511  after the first stop every signal net is routed again on its
                     guides; see below
==========  =======  =================================================================

Neither the scan enable nor the data input belongs to a net that the
patch touched. The setup repair stage of the partition run met the same
first pin when it opened the routed database in a new session, while the
partition's own detailed route stage, which routed the whole partition
in its session, rerouted its rounds' changes cleanly.

2. Patch and route
==================

The patch added 136 cells (32 strobe flops, their clocking and the merge
gates), edited 194 nets and released 85 routed nets; the 32 flops joined
the scan chain. After the first stop, 27,736 nets were routed again on
their guides. The slack on extracted wires after each route is given in
the following table.

==============  ======================  ========  ========  ========  ========
Route           Cells added or resized  SS WNS    SS hold   FF WNS    FF hold
==============  ======================  ========  ========  ========  ========
Full reroute    136 (patch)             +38.7     -9.6      +156.9    -19.5
Round 1         37                      +38.4     +22.0     +156.9    +3.2
Round 2         1                       +38.4     +22.0     +156.9    +3.2
Round 3         0 (one net rerouted)    +38.4     +22.0     +156.9    +3.1
==============  ======================  ========  ========  ========  ========

3. Result
=========

``make check-eco-size`` reported:

::

        frozen instances       26816
        added                    174
        resized                    0
        removed                   18
        moved                      0
        added and resized        174
        limit                    804
  PASS  eco_size   174 added and resized of 26816 instances, 0.65%, at most 3.0%

``signoff run signoff/bankrow_eco.toml -j 6 --record``
(bankrow-eco-signoff-1) gave ``SIGNOFF FAIL`` with 27 checks passed:

::

  fail placement: 18 changes: place4359 (removed), place4360 (removed), ... and 13 more
  fail listed: 1 frozen.except names that match no change: FILLER_*
  fail drop/VDD: 1.1791 % (at most 1), 8.25 mV at g_bank_2_u_bank_g_port_1_u_sram_u_macro_clock_buffer (17.928, 107.73)
  fail drop/VSS: 1.1363 % (at most 1), 7.95 mV at g_bank_3_u_bank_g_port_1_u_sram_u_macro_clock_buffer (44.658, 107.46)

The 18 removed buffers (place4359 to place4376) are now listed under the
[frozen] table's ``except`` with their reason, and ``FILLER_*`` is taken
out, since the fill of the frozen database is kept. ``signoff run
signoff/bankrow_eco.toml --only frozen`` then passed (7 of 7 items, 18
placement and 32 clock tree changes allowed). Equivalence against the
patched RTL, bench, coverage, mutants, gatesim, slack, clocks, electrical,
drc, lvs and routing pass. The IR drop is that of the frozen partition at
the same row ends, since the ECO keeps its grid and placement.

4. The top with the ECO partition
=================================

The top's layout of vrf-final-3a was streamed with the ECO partition's
layout by the command of ``make vrf-eco-gds``. The make target itself
started a rebuild of the whole top, because the top's stamps are those of
the trial folder that vrf-final-3a ran in, and it was stopped at the
placement stage; its floorplan and grid checkpoints were put back from
that folder. ``signoff run signoff/vrf_eco.toml -j 6 --record``
(vrf-eco-signoff-1) then ran whole; its figures are in section 5.

``make checks-eco`` gave the following results.

===============  =====================================================================
Check            Result
===============  =====================================================================
scan_shift       pass: 128 of 128 bits on the partition chain (4,668 flops) and on all
                 five top chains (5,461, 5,377, 5,272, 5,272 and 39 flops)
flat_timing      fail: func/SS setup +37.7 ps, hold +2.7 ps; func/FF hold -7.6 ps on
                 the exchange-out paths of u_bankrow3; shift hold +31.5 and +8.8 ps
ir_split         pass: 1.18% bankrow_eco and 1.05% vrf_eco, 2.23% of the 3.0% rail limit
===============  =====================================================================

5. Top sign-off with the ECO partition
======================================

vrf-eco-signoff-1 gave ``SIGNOFF FAIL`` with 23 checks passed. Its slack,
lvs and clocks misses are those of vrf-signoff-3 on the same top layout:

::

  fail hold/func/FF: -0.002873 ns (at least 0), u_bankrow3/xout_rd0_data[14] to g_source[3].g_slot[1].u_station.u_rd0.data_out[14]$_DFF_P_/D; 8 of 9448 endpoints miss, by 0.007703 ns in all
  fail shorts: 1 shorts: net4380 to the inside of u_bankrow0
  fail slew/func/TT: 85.543 ps (at most 60), u_inflight.write_valid[5]$_SDFF_PN0_/CLK; 44 of 2749 pins over

Its power, ir and levels checks stopped with ``macro.report: there is no
file build/signoff/bankrow_eco/report.json``, because the ECO partition's
own run, started at the same time, had not yet written its report.
``signoff run signoff/vrf_eco.toml --only power,ir,levels --out
build/signoff/vrf_eco_power`` then gave power 342.1 mW and passed ir (VDD
0.87%, VSS 1.05%), with levels open on the ECO partition's IR drop. setup
is met (+58.2 ps), and equivalence, rtl, bench, coverage, mutants,
gatesim, drc, routing and electrical pass.

6. Not run
==========

``make handoff`` and ``signoff run --release`` were not run. The ECO has
not yet run on a partition that passes sign-off; the router's stops show
that every ECO route in a new session should plan for a full reroute on
the guides.

7. ECO on bankrow-signoff-8
===========================

The ECO was run again on the routed database of bankrow-signoff-8, the
first partition that passes sign-off, with ``make eco-sources bankrow-eco
check-eco-size NUM_CORES=6``. The patch was the same as on run 7 (136
cells added, 194 nets edited, 32 flops into the scan chain, the same 18
buffers removed). Both runs were stopped, as given in the following table.

==========  =======  =================================================================
Run         Commit   Result
==========  =======  =================================================================
eco-4       c195a74  the incremental route stopped on DRT-1231 as before; on the guides
                     of the incremental global route all 27,978 nets were routed again
                     and the router stayed at 444 to 448 markers from its 9th to its
                     32nd iteration, where the run was stopped
eco-5       c791c7a  after the stop, a full global route with the partition's layer
                     adjustment, then the full reroute: the router stayed at 444
                     markers from its 14th iteration to its 64th (141 shorts, 265
                     metal spacing, 25 end-of-line keep-outs); the first routed round
                     changed 176 cells, and the run was stopped
==========  =======  =================================================================

The markers of eco-5 lie in the tile logic columns beside the macros, most
at x 35 to 45 um and 15 to 20 um, y 60 to 140 um, where the patch places
its strobe flops and merge gates beside the bank write registers. Several
are shorts of ECO nets with the VSS via stacks at x 18.03 and 39.63 um.
The same patch routed cleanly on bankrow-signoff-7; the partition of run
8 has 250 more M2-M5 via stacks at the row ends in these columns (design
review finding I), and the whole-partition route of run 8 itself needed
two routed rounds. The ECO's placement puts its cells into these columns
without spreading; padding of the new cells or an M5 offset with fewer
stacks there are the next attempts, and neither was run. The ECO
partition of record stays eco-3 on bankrow-signoff-7 (sections 1 to 5).

8. ECO on bankrow-signoff-8 in sessions of its own (eco-6, eco-7)
=================================================================

Two more runs were made on the routed database of bankrow-signoff-8 with
``make eco-sources bankrow-eco check-eco-size``, as given in the following
table. The patch was the same as before (136 cells added, 194 nets
edited, 32 flops into the scan chain, the same 18 buffers removed).

==========  =======  =================================================================
Run         Commit   Result
==========  =======  =================================================================
eco-6       1a2a1c0  the new cells legalized with 4 free sites on either side, since
                     79 of the 136 had abutted another cell and up to 16 lay in one
                     5 x 10 um window (max displacement 10.7 um against 9.3 um); the
                     incremental route stopped on DRT-1231 at the same scan enable
                     pin as eco-5 (482 markers after its second iteration, against
                     438), and the reroute in the same session stayed at 489 markers
                     from its 18th iteration; stopped
eco-7       ac78694  patch, placement and a full global route in the ECO session,
                     saved without signal wires; then the partition's own detailed
                     route stage (``flow/bankrow/detail_route.tcl``) in a session of
                     its own, with its routed rounds; see below
==========  =======  =================================================================

Padding did not lower the markers, so it was taken out again. Every ECO
route on bankrow-signoff-8 that ran in the session that had opened the
routed database failed, while the partition's own flow routes a database
without wires in a fresh session and had converged on the same grid. The
cause inside the router was not found; of the 444 markers of eco-5, 266
named VSS or VDD, and clock nets were named 172 times.

eco-7 ran with ``NUM_CORES=7``. The router's iterations went 6,870, 1,742,
1,535, 109, 26, 16, 15, 14, 14 and 0 markers, as the partition's own run
8 had gone (6,835, 1,837, 1,481, 117, 31, ...). The slack on extracted
wires after each route is given in the following table, in ps.

==============  ======================  ========  ========  ========  ========
Route           Cells added or resized  SS WNS    SS hold   FF WNS    FF hold
==============  ======================  ========  ========  ========  ========
Full reroute    136 (patch)             +48.6     -15.9     +162.5    -24.7
Round 1         162 (22 slew misses)    +48.7     +21.3     +162.6    +1.5
Round 2         11                      +48.7     +21.1     +162.5    +5.8
Round 3         6                       +48.7     +21.1     +162.5    +5.8
==============  ======================  ========  ========  ========  ========

The detailed route stage took 117 min with its three rounds, and every
round ended with 0 markers. Hold inside the block is +5.8 ps at FF, 0.2 ps
under the flow's 6 ps target for the margin that flat timing needs; the
rounds stop after three. The mean register clock latency is 244.0 ps at
SS and 144.2 ps at FF, against 246.8 ps and 145.3 ps in the final stage of
bankrow-signoff-8.

``make check-eco-size`` reported:

::

        frozen instances       27056
        added                    311
        resized                    4
        removed                   18
        moved                      0
        added and resized        315
        limit                    811
  PASS  eco_size   315 added and resized of 27056 instances, 1.16%, at most 3.0%

The four resized cells are NAND2x1 drivers of rerouted nets that the
first round sized up to NAND2x2 for slew; each was placed 0.216 um west of
its old site. ``signoff run signoff/bankrow_eco.toml --only frozen`` found
them as placement changes, and they were added to the [frozen] table's
``except`` with that reason; the check then passed (7 of 7 items, 22
placement and 32 clock tree changes allowed).

``signoff run signoff/bankrow_eco.toml -j 8 --record``
(bankrow-eco-signoff-2) then ran whole, after the pending row
bankrow_eco:ir was removed, and gave ``SIGNOFF PASS bankrow_eco: 29
passed; not applicable: antenna, rebuilt, levels, faults, record``. Its
figures are given in the following table against bankrow-signoff-8.

==================================  ====================  ======================
Check                               bankrow-signoff-8     bankrow-eco-signoff-2
==================================  ====================  ======================
Setup at SS (sign-off)              +41.6 ps              +44.2 ps
Hold (sign-off)                     +6.1 ps               +5.8 ps
Clock slew at TT (limit 60 ps)      53.5 ps               41.9 ps
IR drop VDD, VSS (limit 1.0%)       0.851%, 0.778%        0.851%, 0.778%
Power on the workload               76.8 mW               77.0 mW
Mutants (all, control)              --                    27 of 30, 14 of 20
ECO share (limit 3%)                --                    1.15%
==================================  ====================  ======================

Equivalence against the patched RTL, the bench and coverage of the ECO
configuration, frozen, drc, lvs and routing pass. The control class of
the mutants is at its bar (14 of 20), with the survivors of section 5.

9. The top with the ECO partition (vrf-eco-signoff-2)
=====================================================

``make vrf-eco-gds`` streamed the top's layout of vrf-final-6 with the
layout of eco-7. ``signoff run signoff/vrf_eco.toml -j 8 --record``
(vrf-eco-signoff-2) ran whole after bankrow-eco-signoff-2 had written its
report and the four pending rows of vrf-eco-signoff-1 were removed. It
gave ``SIGNOFF PASS vrf_eco: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``: setup +52.4 ps at SS, hold +10.6 ps at FF (the
top alone: +11.9 ps), clock slew 32.2 ps at TT, IR drop VDD 0.98% and VSS
1.05%, power 342.5 mW; LVS, DRC, routing (0 markers) and levels (the ECO
partition's run is PASS) pass.

``make -k checks-eco NUM_CORES=4`` then ran on the ECO partition's
netlist and parasitics with the top of vrf-final-6, and every check
passed, as given in the following table.

===============  =====================================================================
Check            Result
===============  =====================================================================
scan_shift       pass: 128 of 128 bits on the partition chain (4,668 flops) and on all
                 five top chains (5,461, 5,377, 5,272, 5,272 and 39 flops)
flat_timing      pass: func setup +40.9 ps at SS, func hold +2.4 ps at FF, shift hold
                 +32.1 ps at SS and +9.1 ps at FF, over 51,903 endpoints
ir_split         pass: 0.85% bankrow_eco + 1.05% vrf_eco = 1.90% of the 3.0% rail limit
===============  =====================================================================

Flat hold at FF in func mode is +2.4 ps, against +3.4 ps with the frozen
partition, on the same class of path (``build/checks_eco/flat_timing/
func.FF.log``): the top port ``lane_wr_data[813]`` into the lane register
``u_wr.lane_data_s0[45]`` of ``u_bankrow3``, clocked at 318.3 ps against
the reference register's 259.4 ps at FF.

``signoff run signoff/bankrow_eco.toml -j 6 --release --out
build/signoff/bankrow_eco_release`` (bankrow-eco-release-1) ran whole on
the same database, on the working tree of commit 21faa67 (not a clean
checkout), and gave ``SIGNOFF PASS bankrow_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, its record check passing.

``signoff run signoff/vrf_eco.toml -j 8 --release`` (vrf-eco-release-1)
then ran whole after the project checks, started on the working tree of
commit 9371edc (not a clean checkout; the commits made while it ran
changed documents and records only), and gave ``SIGNOFF PASS vrf_eco: 30 passed; not applicable:
frozen, antenna, rebuilt, faults``, its record check passing.

10. The ECO on bankrow-signoff-9 (eco-8)
========================================

The same ECO script (commit ac78694, unchanged) ran on the routed database
of bankrow-signoff-9, the partition built with the budgets of
Portulaca-VRF Specification, section 9.3, by ``make eco-sources bankrow-eco
check-eco-size NUM_CORES=7``, beside the top's flow. It found every object
by query on the new database:

::

  [INFO FLW-0140] patch: 136 cells added, 195 nets edited
  [INFO FLW-0143] 32 flops added to the scan chain
  [INFO FLW-0144] 23971 routed nets released for a full route
  PASS  eco_size   228 added and resized of 22940 instances, 0.99%, at most 3.0%

The partition's own detailed route stage routed it in 80 min (peak 13.2 GB,
against 27.4 GB for eco-7) to 0 markers after three routed rounds; the
flow's figures at its end were setup +71.4 ps at SS and hold +7.6 ps at
FF, +2.8 ps at SS.

``signoff run signoff/bankrow_eco.toml -j 3`` ran whole
(bankrow-eco-signoff-3) and gave ``SIGNOFF FAIL bankrow_eco: 26 passed;
failed: frozen, ir, clocks, record``. Setup was +63.6 ps and hold +8.3 ps
at sign-off. The misses:

* frozen: the exceptions named the cells of the frozen database of
  bankrow-signoff-8. They were replaced by those of bankrow-signoff-9 (19
  buffers left without loads, two cells sized up and moved or flipped), and
  ``signoff run --only frozen`` then passed. The names belong to one frozen
  database, so a rebuilt partition needs them found again.
* ir: VSS 1.157% at ``input575`` on the spine edge, the grid of
  bankrow-signoff-9 that the ECO keeps (run record of the ninth and tenth
  bankrow runs).
* clocks: one register clock pin at 89.8 ps of slew at TT against 60 ps,
  ``g_bank[2].u_bank.g_port[1].u_data_s5.data_out[47]$_DFF_P_/CLK``. The
  ECO releases the wires of every net that is not special, clock nets
  included, and the full route left this leaf net slower than the
  partition's own route did (31.5 ps worst in bankrow-signoff-9). The
  cause on that net was not traced; keeping the clock nets' wires through
  the ECO, or a slew repair of the clock leaves in its routed rounds, is
  the next step.
* record: the figures differ from those that bankrow-eco-signoff-2
  recorded, as the partition does.

The top with this partition (vrf-eco-signoff-3) and the checks with it are
in section 11.

11. The top with the partition of eco-8 (vrf-eco-signoff-3)
===========================================================

``make vrf-eco-gds`` streamed the layout of vrf-final-7 with the partition
of eco-8 in all four places, and ``signoff run signoff/vrf_eco.toml -j 4``
gave ``SIGNOFF FAIL vrf_eco (not signed off): 28 passed; failed: lvs,
levels``, with setup +48.9 ps at SS and hold +5.5 ps at FF.

::

  FAIL  lvs   fail shorts: 1 shorts: net5565 to the inside of u_bankrow1
  FAIL  levels (bankrow_eco's own run is FAIL)

The short is a top wire on M6 over ``u_bankrow1`` outside the reserved
bands. The top routes against the abstract of the frozen partition, whose
M6 obstructions outside the bands are the frozen partition's own shapes;
the ECO's full reroute put an M6 wire into a gap between them that the top
had used. An abstract that closes M6 outside the bands whole would keep
every ECO inside the partition clear of the top's wires; it takes a new
top run and was not made.
