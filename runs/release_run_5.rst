=====================================================================
Run record: release 1.4 in one make signoff (release-5)
=====================================================================

1. Run
======

Run release-5 is the fifth ``make signoff`` from a clean checkout: a
fresh clone of commit 1223271 with an empty build folder, started at
02:57 on this machine. Beside it ran checks-eco-14 (2 threads) and a
``make ci`` of the main branch (4 threads) in its first 25 minutes, and
the release runs of section 6 in its last 40 minutes; it ended at 06:47
after 3 h 50 min. Against release-4 (``release_run_4.rst``) it adds the
flavour step of the top's hold fix stage (commit d4da1f7), the ECO
without the non-default rule on kept clock leaves (commit 951e19f), the
frozen exceptions of the ECO partition renewed for this partition
(commit c4e3d83), and the recorded figures and empty pending list of the
runs on release-4's databases (commit 1223271).

2. Partition
============

``bankrow-final`` passed after 2 h 07 min on 14 threads. Its final DEF,
abstract LEF and TT Liberty are byte-identical to release-4's (the same
MD5 sums), so bankrow-signoff-14's figures and power-breakdown-2's
partition column hold for release-5. Its sign-off step (signoff-bankrow)
gave ``SIGNOFF PASS`` with 29 checks passed: 71.647 mW, setup +26.9 ps at
SS, hold +10.5 ps at FF, clock slew 27.0 ps at TT, mutants 29 of 30 and
17 of 20, coverage 100% of lines and branches.

3. Top
======

``vrf-final`` passed after 1 h 05 min on 8 threads, beside the ECO. Its
final DEF is byte-identical to that of vrf-flavour-1 (release-4's routed
top with the flavour step run again), so vrf-signoff-12's figures and
power-breakdown-2's top column hold for release-5.

4. ECO
======

``bankrow-eco`` passed after 1 h 09 min on 7 threads: ``make
check-eco-size`` counted 205 added and resized of 22,519 instances
(0.91%, at most 3%), and its sign-off step (signoff-bankrow_eco) gave
``SIGNOFF PASS`` with 30 checks passed, the frozen check with the
exceptions of commit c4e3d83 among them: 71.636 mW, setup +36.7 ps at SS,
hold +8.8 ps at FF, ECO share 0.905% of the placed cells.

The ECO partition is not byte-identical to eco-ndr-1's, although its
start database, flow and thread count are the same. The patch reports of
both runs hold the same lines, and their patch scripts differ only in the
order of the ``eco_remove_cell`` commands: ``eco_cones.py`` sweeps the
cells left without loads from a Python set of net names, whose order
follows the string hash that Python draws anew for each process. The removal order changes
the database's object order, and the router then takes other paths on a
few nets (4,486 diff lines against the 750,402 lines of the final DEF). The
figures moved by at most 0.1 ps and 0.01 mW (bankrow-eco-signoff-9 read
setup +36.6 ps, 71.636 mW). The flow was not changed before the release;
sorting that set, or a fixed hash seed for the script, would make the ECO
repeat byte for byte.

5. Top with the ECO partition and the checks
============================================

``vrf-eco-gds`` passed after 11 s: the ECO partition's abstract compared
equal to the frozen partition's, so the top's database, netlist,
parasitics and wires were taken as they are and only the merged layout
was streamed. Its sign-off step (signoff-vrf_eco) gave ``SIGNOFF PASS``
with 30 checks passed: 315.33 mW, setup +22.0 ps at SS, hold +11.6 ps at
FF, LVS with no short or open over 24,940 nets, and the DRC deck clean on
the windows that sign-off draws (design review finding Q).

``make checks`` (checks-15) passed with the same lines as checks-14 on
release-4's databases: scan shift through all chains, four-state reset,
SLVT share (8 of 109,269 cells), utilization 46.3%, outline, channels
9.624 um, M6 tracks 33.5% free, IR split 0.64% + 0.98%, flat timing (func
setup +44.4 ps at SS, hold +5.8 ps at FF; shift hold +11.8 ps at FF), the
budgets of all four placements and ``check-m6-cover`` (71,710 top M6
shapes, none over a partition outside its bands). ``make checks-eco``
(checks-eco-15) passed the same checks with the ECO partition: flat func
setup +56.5 ps, hold +5.9 ps at FF, shift hold +12.4 ps, IR split
0.62% + 0.98%, no top M6 over a partition outside its bands. The least
budget margins are 5.7 ps on a maximum (the ``lane`` inputs of
``u_bankrow2``, 494.3 of 500 ps; 7.7 ps with the ECO) and 16.4 ps on a
minimum (``cfg`` of ``u_bankrow0`` with the ECO; 17.2 ps without). The
hand-off step passed.

6. Release runs
===============

``signoff run --release`` ran on each configuration in the release
build folder, each with its own ``--out`` (bankrow-release-3 on 2
threads, bankrow-eco-release-3 on 3, vrf-release-3 on 3,
vrf-eco-release-3 on 4, beside the run's last steps):

::

   SIGNOFF PASS bankrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bankrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS vrf_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each passed with nothing open: ``signoff/pending`` holds no row.

7. Release 1.4 against release 1.3
==================================

=====================================  ===============  ===============
Sign-off                               Release 1.3      Release 1.4
=====================================  ===============  ===============
bankrow power at TT (mW)               75.57            71.647
vrf power at TT (mW)                   336.85           315.38
bankrow_eco power (mW)                 75.61            71.636
vrf_eco power (mW)                     336.99           315.33
bankrow setup / hold (ps)              +54.6 / +6.8     +26.9 / +10.5
vrf setup / hold (ps)                  +16.9 / +4.1     +9.4 / +11.9
bankrow_eco setup / hold (ps)          +56.4 / +8.0     +36.7 / +8.8
vrf_eco setup / hold (ps)              +19.7 / +4.0     +22.0 / +11.6
Flat func setup / hold (ps)            +43.3 / +5.8     +44.4 / +5.8
Flat func with the ECO (ps)            +43.3 / +3.6     +56.5 / +5.9
Flat shift hold (ps)                   +7.3             +11.8
Crossing hold, axi_clk to clk (ps)     +7.3             +12.4
Clock slew at TT, bankrow / vrf (ps)   53.3 / 34.0      27.0 / 43.7
IR split (% of the supply)             1.76             1.61
Placed standard cells                  112,463          109,269
ECO change                             182 (0.78%)      205 (0.91%)
Least budget margin, max / min (ps)    15.8 / 8.3       5.7 / 16.4
=====================================  ===============  ===============

The power figures by group are those of power-breakdown-2
(``power_breakdown_2.rst``), and the added cells by kind those of
cells-added-3 (``cells_added.rst``, section 7): both ran on release-4's
partition and on vrf-flavour-1's top, whose final DEFs release-5 repeats
byte for byte.

8. Steps
========

The summary that ``make signoff`` printed at the end of release-5:

::

   Step                 Result    Elapsed  Peak GiB  Last line
   bankrow-final        pass      2:07:47      29.4  
   signoff-bankrow      pass      0:05:20       6.3  SIGNOFF PASS bankrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   vrf-final            pass      1:04:39      23.2  
   signoff-vrf          pass      0:11:53       8.9  SIGNOFF PASS vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   bankrow-eco          pass      1:08:50      17.0  
   signoff-bankrow_eco  pass      0:07:04       6.2  SIGNOFF PASS bankrow_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   vrf-eco-gds          pass      0:00:11       1.0  
   signoff-vrf_eco      pass      0:13:19       8.9  SIGNOFF PASS vrf_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks               pass      0:07:29       1.5  
   checks-eco           pass      0:07:03       1.5  
   handoff              pass      0:02:44       0.9  
   make signoff: 0 of 11 steps did not pass, 3:50:15 in all
