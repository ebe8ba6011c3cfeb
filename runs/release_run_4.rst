=====================================================================
Run record: the power changes in one make signoff (release-4)
=====================================================================

1. Run
======

Run release-4 is the fourth ``make signoff`` from a clean checkout: a
fresh clone of commit a4777b3 with an empty build folder, started at
21:04 on this machine with nothing else running. It is the first build
of the power changes and of the closed M6 abstract of design review
finding Q in one run, with the partition's macro clock branch of
cts-power-trial-3. The recorded figures (``runs/signoff.csv``), the
pending rows of the goals and the frozen exceptions of
``signoff/bankrow_eco.toml`` were still those of release 1.3, so the
steps that read them were expected to fail on the record, goals and
frozen checks; the run gives the databases and figures on which those
files are renewed. It is not a release.

2. Partition
============

``bankrow-final`` passed after 2 h 05 min (peak 29.4 GiB), against
67 min in release-3. Detailed routing took 116 min of it: the first
extraction read 330 slew and capacitance misses (52 in release-3), and
the flow's four routed rounds took them to 2 (272, 9, 3 and 2 cells
added or resized), each round with a pass of the router over the changed
nets. The routed rounds read setup +26.6 ps at SS and hold +10.5 ps at
FF; global route had read +11.3 ps and -20.3 ps (TNS -0.96 ns), with no
macro input among its worst hold ends.

The step's sign-off run (signoff-bankrow) passed every check but two:
goals, whose pending row for ``power_mw`` found the goal met, and record,
whose figures were release 1.3's. The same databases were signed off
again with the pending row removed and ``--record`` in a folder of their
own (bankrow-signoff-14, 2 threads beside the top's and the ECO's
routes): ``SIGNOFF PASS``, 28 checks passed.

=======================================  ===============  ================
Partition, sign-off                      Release 1.3      release-4
=======================================  ===============  ================
Power at TT on the workload (mW)         75.57            71.647
Setup at SS (ps)                         +54.6            +26.9
Hold at FF (ps)                          +6.8             +10.5
Port register skew from the mean (ps)    --               40.6 at SS (47.15)
Clock slew at TT (ps)                    53.3             27.0
IR drop (VSS)                            0.731%           0.635%
Cell area (um2)                          3,311.7          3,178.3
Wire length (um)                         239,792          243,630
Mutants, all and control                 28/30, 17/20     29/30, 17/20
=======================================  ===============  ================

The registers are RVT (4,636, 20.6% of the cells), the rest LVT, with no
SLVT cell.

3. Top
======

``vrf-final`` passed after 1 h 06 min on the partition's views (peak
23.2 GiB, beside the ECO's route). Its routed rounds read setup +7.0 ps at
SS and hold +11.9 ps at FF. The step's sign-off run (signoff-vrf) measured
315.38 mW, under the 320.0 mW goal, and passed 26 checks; it failed on
levels (the partition's own report of that run said FAIL), on the goals'
pending row, on the record's figures, and on slack:

::

   fail setup/func/SS: -0.000924 ns (at least 0), scan_in[2] to u_bankrow2/scan_in; 1 of 9448 endpoints miss, by 0.000924 ns in all

The path starts at the port with the input delay of 470 ps counted from
the register that the SDC picks near the mean on sign-off's parasitics
(``g_source[2].g_slot[1].u_station.u_rd0.data_out[40]``, clocked at
561.7 ps), and ends on the partition's ``scan_in`` setup arc of 98.9 ps,
which the views write at the kit's slew limit of 320 ps (74.7 ps at the
pin). Flat timing of the same databases (checks) read setup +34.1 ps in
func at SS with the same port references, and the flow's own rounds read
the path at +7.0 ps.

``make checks`` passed on the partition and this top: scan shift through
all chains, four-state reset, SLVT share, outline, channels, spine, M6
tracks (33.5% free), IR split (0.64% + 0.98% of the 3%), clock slew, flat
timing (func setup +34.1 ps at SS, hold +5.8 ps at FF; shift hold
+11.8 ps at FF), the budgets of all four placements, and
``check-m6-cover`` (71,710 top M6 shapes, none over a partition outside
its bands).

4. ECO
======

The ECO step applied the patch by query (166 cells added, 313 nets
edited, 33 flops on the scan chain) and released every net for a full
route but the 647 clock nets whose pins it left as they were. Detailed
routing read 16,420, 6,617 and 6,208 markers in its first three
iterations, each of 15 to 22 min, and 3,999 of them were M1 spacing in
every iteration (98 in the first three of release-3's ECO, which its
later iterations removed).
It was stopped in its fourth iteration, after 1 h 08 min; the steps after
it (the ECO's sign-off, the top with the ECO partition, its sign-off,
``make checks-eco`` and the hand-off) were not run.

The same ECO database was routed again for two iterations with a marker
report (drprobe-1, 7 threads): 3,862 of the M1 markers name a
``gated_leaf`` net, the leaf nets of the merged gated trees, against the
registers beside them (3,582) or the supply rails. The merge splits a
net of the tree builder with ``insert_buffer``, and the new leaf nets take
over that net's non-default rule (the tree's double spacing) down to the
registers' clock pins: 258 clock nets carry a rule on this partition,
against 96 on release 1.3's. The ECO keeps those wires, and the router
cannot give them the rule's spacing at the clock pins.

5. Changes after the run
========================

* Commit d4da1f7: a flavour step in the top's hold fix stage. Each path
  under 15 ps of setup gets its LVT buffers and inverters swapped to the
  SLVT cell of the same footprint, which needs no new route, one at a time
  from the path's start, until it reaches the margin; a swap that takes
  the end's hold slack under the hold margin is taken back. On release-4's
  routed top (vrf-flavour-1, the stage and final stages again in a folder
  of their own) it swapped ``input1241`` and ``input1242`` to
  ``BUFx4_ASAP7_75t_SL`` and the stage's setup rose from +7.0 to +17.3 ps.
  Its sign-off with ``--record`` (vrf-signoff-12, 6 threads, the
  partition's report of bankrow-signoff-14) gave ``SIGNOFF PASS``, 29
  checks passed: 315.38 mW, setup +9.4 ps at SS on the same port path,
  hold +11.9 ps at FF, clock slew 43.7 ps at TT, IR drop 0.979% (VSS),
  mutants 28 of 30 and 18 of 20. ``make checks`` on the partition and this
  top (checks-14) passed every check, with flat func setup +44.4 ps at SS
  and hold +5.8 ps at FF.
* Commit 951e19f: the ECO takes the non-default rule off every kept clock
  net that drives a register (188 nets on this partition), so the router
  holds their wires to the LEF's spacing, as sign-off does.
  The ECO stages were run again with it on release-4's partition
  (eco-ndr-1, 7 threads, a folder of its own, from 00:56): the rule came
  off 188 nets, the route's first iteration read 10,417 markers with 89 on
  M1 (release-3's ECO: 10,212 and 98), then 1,763 and 1,566, and the
  router ended with none. The first routed round read setup +31.2 ps at SS
  and hold -28.1 ps at FF (TNS -127 ps), and 18 slew and capacitance
  misses, and added or resized 39 cells. The second round found no miss
  (setup +31.8 ps, hold +8.8 ps) and no routing violation was left;
  ``make check-eco-size`` passed with 205 added of 22,519 instances
  (0.91%, at most 3%). Its sign-off with ``--record``
  (bankrow-eco-signoff-8, 12 threads, without the goal's pending row)
  measured 71.636 mW, setup +36.6 ps and hold +8.8 ps, and passed 28
  checks; it failed only on frozen, whose exceptions name release 1.3's
  cells::

     fail placement: 59 changes: _26790_ (removed), _26791_ (removed), _26795_ (removed), _26796_ (removed), _26802_ (removed) and 54 more
     fail clock_tree: 2 changes: g_bank[0].u_bank.write_enable_s6$_SDFF_PN0_ (added), g_bank[2].u_bank.write_enable_s6$_SDFF_PN0_ (removed)
     fail listed: 23 frozen.except names that match no change: place4336, place4337, place4338, place4339, place4340 and 18 more

  The new changes were not read and reasoned, so the exceptions were not
  renewed; the top with the ECO partition was not built.
* The merge itself still gives the leaf nets the rule; the partition was
  not built again without it.

6. Steps
========

The summary that ``make signoff`` printed at the end of release-4:

::

   Step                 Result    Elapsed  Peak GiB  Last line
   bankrow-final        pass      2:05:31      29.4  
   signoff-bankrow      FAIL      0:05:46       6.3  SIGNOFF FAIL bankrow (not signed off): 27 passed; failed: goals, record; not applicable: frozen, 
   vrf-final            pass      1:06:07      23.2  
   signoff-vrf          FAIL      0:12:53       8.9  SIGNOFF FAIL vrf (not signed off): 26 passed; failed: slack, levels, goals, record; not applicabl
   bankrow-eco          FAIL      1:07:40      11.4  make[2]: Target 'check-eco-size' not remade because of errors.
   signoff-bankrow_eco  not run         -         -  needs bankrow-eco (FAIL)
   vrf-eco-gds          not run         -         -  needs bankrow-eco (FAIL)
   signoff-vrf_eco      not run         -         -  needs vrf-eco-gds (not run), signoff-bankrow_eco (not run)
   checks               pass      0:07:40       1.5  
   checks-eco           not run         -         -  needs bankrow-eco (FAIL), signoff-bankrow_eco (not run), signoff-vrf_eco (not run)
   handoff              not run         -         -  needs bankrow-eco (FAIL)
   make signoff: 8 of 11 steps did not pass, 3:38:01 in all

7. The ECO partition's exceptions and the top with it
=====================================================

The 59 placement changes of bankrow-eco-signoff-8 are the 59 cells of the
``cells removed`` list in the patch report (``reports/patch.rpt`` of the
ECO's build folder); the frozen check's dumps of the start and final
layouts show no kept cell moved. Their cause is one register:

* Synthesis merges the four banks' ``write_enable_s6`` registers, which
  share one input, into one. The frozen netlist keeps it under the name of
  bank 2 and the ECO's synthesis under that of bank 0, so the patch,
  which matches registers by name, finds neither in the other netlist: it
  removes the frozen register and places the new one beside it (the two
  clock tree changes), and counts the end points that it feeds among the
  changed ones (606 in all, the merge's own included).
* The cones that read that register are built again, the bypass address
  compares and the write-enable terms among them. 29 of their cells
  (``_26790_`` to ``_26958_``: XOR, XNOR, AND4, OR4, AO21 and others) are
  not reused and are removed, and so are 29 buffers of those cones
  (``place3558`` to ``place3561``, ``place4753`` to ``place4772``,
  ``hold5759`` to ``hold5761``, ``load_slew6477``, ``wire6493``).

The exceptions of ``signoff/bankrow_eco.toml`` now name these 61 cells
and the 32 added strobe registers, with that reason (commit c4e3d83), and
the 23 names of release 1.3's database are gone. With them, in
eco-ndr-1's folder:

* bankrow-eco-frozen-1 (the frozen check alone, 4 threads): every item
  passed (59 placement and 34 clock tree changes allowed); it failed only
  on the three pending rows of that check, which were removed.
* bankrow-eco-signoff-9 (6 threads): ``SIGNOFF PASS``, 30 checks passed,
  71.636 mW, setup +36.6 ps, hold +8.8 ps, ECO share 0.905%, every figure
  within 2% of the record.
* vrf-eco-r4: ``make vrf-eco vrf-eco-gds`` on vrf-flavour-1's top and this
  ECO partition. The two abstracts compared equal, the top's database and
  views were taken as they are, and the merged layout was streamed in
  10 s.
* vrf-eco-signoff-10 (7 threads, ``--record``): ``SIGNOFF PASS``, 29
  checks passed, 315.33 mW against the 320.0 mW goal, setup +21.9 ps at
  SS, hold +11.6 ps at FF; LVS and DRC of the top with the ECO master
  passed (the DRC deck on 143 of the die's 714 windows, as sign-off draws
  them). Its figures were recorded and the goal's pending row removed.
* checks-eco-14 (``make checks-eco``, 2 threads): scan shift through all
  chains, flat timing (func setup +56.4 ps at SS, hold +5.9 ps at FF;
  shift hold +12.4 ps at FF), the budgets of all four placements,
  ``check-m6-cover`` (71,710 top M6 shapes, none over a partition outside
  its bands) and the IR split (0.62% + 0.98% of the 3%) passed.

The patch's treatment of the renamed merged register is a weakness of the
ECO flow, not of the design: a match of registers by their inputs would
keep the frozen register and its fan-out cones. It was not changed, since
a new ECO flow would need its own run before the release.
