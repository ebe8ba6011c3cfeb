===========================================================
Run record: make signoff from a clean checkout (release-1)
===========================================================

1. Run
======

Commit 209828a was cloned into a fresh folder, with ``build/`` a link to an
empty folder under ``/var/cache``, and ``make signoff`` was started at
18:57:31. It ended at 21:45:41, 2 h 48 min later, with ``make signoff: 3 of
11 steps did not pass``. The partition's step ran on 14 threads, its router
too, and the later steps on the pinned counts of ``scripts/signoff.mk``
(ECO 7, partition sign-off 8, top 8, ECO partition sign-off 6, top with the
ECO 7, checks and hand-off 4 each).

The partition's sign-off step failed on one item only: ``clocks`` passed
its slew limit, and the sign-off command then fails the ``bankrow:clocks``
row that ``signoff/pending`` still held from bankrow-signoff-10 (``nothing
fails under the pending row bankrow:clocks: remove the row``). Commit
3b6c599 took every row of the stage-by-stage runs out of that file. It was
pulled into the checkout at 20:00, while the partition's ECO and the top's
flow were routing, so the steps from ``signoff-vrf`` on ran at 3b6c599.
Between the two commits only ``signoff/pending``, the flat timing check
(``scripts/check_flat_timing.*``, ``scripts/checks.mk``, see section 4) and
the specification differ, and no flow stage reads any of them. The
partition's sign-off was run again at 3b6c599 (bankrow-signoff-11b, 4
threads, beside the two routes).

A second ECO run (eco-10, section 6) was started at 21:18 in a clone of its
own and ran beside ``signoff-vrf`` and ``signoff-vrf_eco`` for 5 min, then
was stopped (SIGSTOP) until 21:33 to keep the memory free; those two steps
had 7 threads more competing for the 15 cores for those 5 min.

2. Steps
========

The summary of ``make signoff`` is given in the following table. The peak
is GNU time's largest resident set of one process of the step.

=====================  =======  ========  =========  ==================================================
Step                   Result   Elapsed   Peak GiB   Last line
=====================  =======  ========  =========  ==================================================
bankrow-final          pass     0:46:55   30.7
signoff-bankrow        FAIL     0:06:09   6.2        28 passed; failed: clocks (the stale pending row)
vrf-final              pass     1:28:22   18.5
signoff-vrf            pass     0:14:50   8.8        ``SIGNOFF PASS vrf: 30 passed``
bankrow-eco            pass     1:20:35   22.0
signoff-bankrow_eco    FAIL     0:08:11   6.3        27 passed; failed: frozen, clocks, record
vrf-eco-gds            pass     0:00:12   1.0
signoff-vrf_eco        FAIL     0:16:51   8.8        29 passed; failed: levels
checks                 pass     0:06:00   1.3
checks-eco             pass     0:05:50   1.3
handoff                pass     0:02:57   0.9
=====================  =======  ========  =========  ==================================================

The partition's flow took 47 min on 14 threads (detailed route 2,385 s),
against about 80 min on 8 threads in bankrow-signoff-10. The ECO's flow
(81 min) and the top's (88 min) then ran side by side for 75 min. The
longest path was the partition, its sign-off, the top's flow, the top's
sign-off with the ECO and the checks with it, 2 h 48 min in all, within
the 5.5 h target. The partition's step peaked at 30.7 GiB on 14 threads,
and the ECO's and the top's at 22.0 and 18.5 GiB side by side, 40.5 GiB if
both peaks fell together; no step was killed.

3. Results
==========

The sign-off runs of the four configurations on the databases of this run
are given in the following table.

=====================  ===========================  ======================================
Configuration          Run                          Verdict
=====================  ===========================  ======================================
``bankrow``            bankrow-signoff-11b          ``SIGNOFF PASS``, 29 passed
``vrf``                vrf-signoff-7                ``SIGNOFF PASS``, 30 passed
``bankrow_eco``        bankrow-eco-signoff-4        ``SIGNOFF FAIL``: frozen, clocks, record
``vrf_eco``            vrf-eco-signoff-4            ``SIGNOFF FAIL``: levels
=====================  ===========================  ======================================

The ECO partition (eco-9) changed 304 of 23,231 instances (1.31%, limit
3%). Its sign-off missed three items:

::

  FAIL  frozen   fail placement: 14 changes: _16566_ (was 61.074 102.87 R180, is 60.858 102.87 MX),
                 _16578_ ..., place4336 (removed) and 9 more
                 fail listed: 9 frozen.except names that match no change: place4358, ...
  FAIL  clocks   fail slew/func/TT: 78.346 ps (at most 60),
                 g_bank[0].u_bank.u_write_s6.data_out[51]$_DFF_P_/CLK; 9 of 4668 pins over
  FAIL  record   fail cell_area_um2: 3359.4, recorded as 3647.2 (within 72.9)

* frozen: the exceptions name the cells of the frozen database of
  bankrow-signoff-9. This partition's patch removes the 22 buffers
  place4336 to place4357, and its routed rounds move four resized cells
  (_16566_, _16578_, _17389_, _17408_).
* clocks: the nine registers behind ``far_register_clock_12`` lie about
  30 um from their buffer, which sits beside the tree buffer. The frozen
  partition's wire keeps them under 53.3 ps; the ECO routes every net
  again, clock nets included, and the new route reached 78.3 ps. These are
  the same nine registers as in bankrow-signoff-10, where they shared the
  leaf buffer at 65.3 ps before the far-register reach came down to 25 um.
* record: the figures moved with the partition, as expected.

The top with the ECO partition failed only ``levels``, since the ECO
partition's own run failed. Its LVS passed: the short of vrf-eco-signoff-3
did not recur with this route.

The headline figures are set against those that the README gave for the
stage-by-stage runs of the main branch before this run, in the following
table.

====================================  ===========================  ===========================
Figure                                stage by stage (main)        release-1
====================================  ===========================  ===========================
bankrow setup at SS                   +64.3 ps (bankrow-s.-10)     +54.6 ps
bankrow hold at FF                    +8.8 ps                      +6.8 ps
bankrow IR VDD, VSS (limit 1.0%)      0.718%, 0.730%               0.726%, 0.731%
bankrow clock slew at TT (60 ps)      65.3 ps (miss)               53.3 ps
vrf setup at SS                       +50.5 ps (vrf-signoff-6)     +41.4 ps
vrf hold at FF                        +11.5 ps                     +11.3 ps
vrf IR VDD, VSS (limit 2.0%)          0.97%, 1.03%                 0.96%, 1.03%
vrf clock slew at TT                  35.5 ps                      43.3 ps
vrf port skew at SS (limit 47.2 ps)   18.9 ps                      19.4 ps
vrf power on the workload             336.2 mW                     336.7 mW
bankrow_eco setup, hold               +63.6, +8.3 ps               +57.0, +6.3 ps
bankrow_eco clock slew at TT          89.8 ps (miss)               78.3 ps (miss)
vrf_eco hold at FF                    +5.5 ps                      +9.0 ps
flat func setup at SS                 +66.7 ps                     +41.4 ps
flat func hold at FF                  -2.9 ps (miss)               +5.3 ps
flat shift hold at FF                 +2.5 ps                      +10.4 ps
flat func hold at FF with the ECO     -6.0 ps (miss)               +4.0 ps
====================================  ===========================  ===========================

The causes of the differences:

* The partition's clock tree has 15 far-register buffers instead of 2
  (reach 25 um, commit 4cefcf5), and its register skew at SS is 94 ps
  against 81 ps at the clock tree stage. Its setup slack is 9.7 ps lower,
  with the worst path from ``scan_in`` into a scan input; how much of that
  comes from the skew and how much from the new placement was not
  separated. The slew miss of run 10 is gone.
* The partition's placement and routing ran on 14 threads instead of 8 and
  differ in every detail.
* The top's worst setup path is now ``cmd_rd1_valid`` into a clock gate's
  enable (+41.4 ps), a placement difference of the new top. Its hold and
  IR are within 0.2 ps and 0.01%.
* Flat timing reads the constraints as the top's sign-off resolved them
  (section 4), so its port delays count from the same register as the
  top's own timing. Its setup at SS equals the top's sign-off figure, and
  the hold misses on ``rst_n`` are gone.

4. Flat timing references
=========================

The port delays of the top are counted from a top register near the mean
clock arrival, which ``at_mean_arrival`` picks in the session that reads
the constraints. In a flat session it picked among the registers of both
levels, and on bankrow-signoff-9 with vrf-final-7 it chose a partition
register 15.9 ps before the top's own at FF, which gave the hold miss on
``rst_n`` of checks-9. The check now reads the constraints that the top's
sign-off run wrote for each mode and corner (``effective.sdc`` in the
run's timing folder), and fails when that file is missing or its ``clk``
period is not that of the mode's constraints. On bankrow-signoff-9 with
vrf-final-7:

==============  ==========================  ==========================
Mode, corner    own reference (checks-9)    top's sign-off references
==============  ==========================  ==========================
func SS         setup +66.7, hold +21.3     setup +50.5, hold +24.4
func FF         hold -2.9                   hold +5.2
shift SS        hold +29.9                  hold +32.4
shift FF        hold +2.5                   hold +10.4
==============  ==========================  ==========================

A trial in which the check chose its reference among the top's registers
in a session of its own, with the partition's view and the flow's
parasitics, picked other registers than the sign-off run (whose parasitics
are its own extraction), and gave shift hold at FF -3.0 ps on the same
``rst_n`` path, counted from ``u_decoder.view_valid[1]`` at 281.5 ps while
the reset register is clocked at 334.7 ps. The hold of an input port
therefore depends on which register near the mean is the reference, by as
much as the spread of the top's register tree at FF. That is a weakness of
the budgets' reference, not only of the check. With a resolved file whose
period was cut to 400 ps the check failed (``clk period 400.0 ps``).

5. Partition budgets on the release databases
==============================================

``scripts/compare_views.sh`` ran on the partition and top of this run
(flat-vs-views-4, commit 3b6c599, 4 min):

::

  WORK=$H/cmpv TOP_NETLIST=build/vrf/vrf.v BLOCK_NETLIST=build/bankrow/bankrow.v \
    SPEF_PATTERN=build/LEVEL/LEVEL_CORNER.spef BLOCK_LIBERTY_PATTERN=build/LEVEL/LEVEL_CORNER.lib \
    bash scripts/compare_views.sh

The worst of the four placements for each class is given in the following
table, in ps: the time that the top uses against the budget's maximum, and
the earliest arrival at FF against the budget's minimum.

=============  =======  =========  =======  ==============  ================
Class          Maximum  Top uses   Minimum  Earliest at FF  Copy
=============  =======  =========  =======  ==============  ================
lane in        500      531.8      0        -2.2            u_bankrow0
lane out       480      418.4      0        19.1            u_bankrow1
xin            450      398.7      55       57.5            u_bankrow2
xout           450      187.9      0        19.5            u_bankrow0
cmd            480      390.6      65       52.4            u_bankrow0
cfg            350      261.0      15       7.0             u_bankrow1
rst_n          480      353.7      55       44.1            u_bankrow0
scan_in        760      717.4      30       27.7            u_bankrow0
scan_out       450      90.4       0        67.7            u_bankrow0
=============  =======  =========  =======  ==============  ================

With the partition of eco-10 in its place (flat-vs-views-4e, the same
command on the ECO partition's netlist, parasitics and views) every figure
moves by less than 1 ps: ``cfg`` 6.7, ``cmd`` 52.4, ``rst_n`` 43.7,
``scan_in`` 27.4 and lane -2.5 ps earliest, lane input 532.2 ps.

The budgets of Portulaca-VRF Specification, section 9.3 are not valid on
this top. The minima of ``cmd``, ``cfg``, ``rst_n`` and ``scan_in`` are
missed in the north copies by 12.6, 8.0, 10.9 and 2.3 ps, and the lane
input maximum in ``u_bankrow0`` by 31.8 ps. Both sign-off runs and flat
timing meet these paths (flat func hold at FF +5.3 ps), since the
partition's own hold slack on them is larger than the shortfall and the
views' hold arcs carry that slack, not the minima.

* The minima fall with the top's clock balance. The clock tree stage of
  vrf-final-8 chose 3 delay stages for the register trees, which end 7.3 ps
  before the partitions' registers at SS and 2.8 ps before them at FF; in
  vrf-final-7 4 stages ended 8.6 ps after them at SS and 4.4 to 5.5 ps at
  FF. The stage count is taken where the worse corner lies nearest, and
  one stage (about 13 ps at SS) is more than the 10 ps that the minima
  keep below what vrf-final-7 delivered. Every path that the top launches
  into a partition arrives earlier by that difference.
* The lane input's use in ``u_bankrow0`` includes a 79.5 ps hold buffer
  that the top put on the port (``hold9232`` on ``lane_wr_data[129]``).
  ``compare_views`` counts the port delays from the register that its flat
  session picks, a partition register here, as the flat check did before
  section 4; the lane and scan input figures move with that reference.

The fix is a clock tree stage that never ends the top's register trees
before the partitions' registers at either corner, and a comparison that
reads the sign-off's port references; neither was made in this session.

6. ECO with the clock nets' wires kept (eco-10)
===============================================

The ECO of release-1 (eco-9) released the wires of every net that is not
special and routed the partition again, and the leaf of
``far_register_clock_12`` came out 25 ps slower than the frozen partition's
(section 3). Commit 4c48df4 keeps the wires of every clock net whose pins
the patch leaves as they were; the leaves that take the 32 new flops are
routed again with the signal nets. The ECO ran in a clone of its own at
that commit on a copy of this run's partition, on 7 threads, with the
other make targets of the ECO step:

::

  make -o build/bankrow/final.odb -o build/bankrow/synth.v \
    eco-sources bankrow-eco check-eco-size NUM_CORES=7

  [INFO FLW-0144] 23539 routed nets released for a full route, 720 clock nets keep their wires
  PASS  eco_size   182 added and resized of 23231 instances, 0.78%, at most 3.0%

The detailed route (4,538 s, of which 10 min stopped and 5 min beside two
sign-off runs) converged as eco-9's did, without a pin access stop. The
routed rounds found 1 slew or load miss against eco-9's 53 and changed 46
cells against 168. Its database replaced eco-9's in the build folder, the
top's GDS with it was streamed again (``make vrf-eco-gds``), and
``signoff/bankrow_eco.toml`` got the exceptions of this database (commit
f02b977): the 22 removed buffers and one NAND2 that a routed round sized
up and moved by 0.216 um.

==============================  ======================  ======================
Figure                          eco-9                   eco-10
==============================  ======================  ======================
Instances added or resized      304 of 23,231 (1.31%)   182 of 23,231 (0.78%)
Clock slew at TT (60 ps)        78.3 ps (miss)          50.5 ps
Setup at SS                     +57.0 ps                +56.4 ps
Hold at FF                      +6.3 ps                 +8.0 ps
IR VDD, VSS (limit 1.0%)        0.726%, 0.738%          0.723%, 0.731%
Frozen cells moved              4                       1
Sign-off                        FAIL (3 checks)         ``SIGNOFF PASS``
==============================  ======================  ======================

``signoff run signoff/bankrow_eco.toml --record -j 12`` on it
(bankrow-eco-signoff-5, commit f02b977) gave ``SIGNOFF PASS bankrow_eco:
29 passed``, and wrote the new figures into ``runs/signoff.csv``.

7. Release runs
===============

``signoff run --release`` ran on each configuration in the checkout of
release-1, after the runs above, one after another or beside the ECO's
route, as given in the following table.

=====================  =======  =====================  ==================================
Run                    Commit   Databases              Verdict
=====================  =======  =====================  ==================================
bankrow-release-2      3b6c599  release-1              ``SIGNOFF PASS bankrow: 29 passed``
vrf-release-2          3b6c599  release-1              ``SIGNOFF PASS vrf: 30 passed``
bankrow-eco-release-2  f02b977  eco-10                 ``SIGNOFF PASS bankrow_eco: 30 passed``
vrf-eco-release-2      f02b977  release-1 with eco-10  ``SIGNOFF FAIL vrf_eco: 29 passed; failed: lvs``
=====================  =======  =====================  ==================================

The top with eco-10 misses LVS on one short:

::

  FAIL  lvs    6 of 7 items passed, 298 s
        fail shorts: 1 shorts: net4769 to the inside of u_bankrow3

``net4769`` runs from the top's repeater ``wire4770`` to the spine-edge pin
``xin_rd0_data[187]`` of ``u_bankrow3``. The top routed it on M6 through a
gap between the frozen partition's M6 shapes outside the reserved bands,
and eco-10's reroute of the partition's signal nets put a wire into that
gap, the cause of the short of vrf-eco-signoff-3 (eco-8). eco-9's route
left no short, so the miss depends on where the ECO's router puts its M6
wires, not on the clock nets that eco-10 keeps. The other 29 checks pass:
setup +41.4 ps, hold +9.2 ps at FF, IR VDD 0.96%, VSS 1.03%.

``make checks-eco`` ran again on eco-10 (checks-eco-10): scan shift
through every chain, flat timing in func and shift at SS and FF (func
setup +41.4 ps at SS, func hold +3.3 ps and shift hold +10.4 ps at FF) and
the IR split (1.76% of 3%) pass.
``make handoff`` ran again after eco-10 replaced eco-9, so the ECO
partition's hand-off views are eco-10's; those of the partition and the
top are from release-1's own hand-off step.

8. Not run
==========

* A second ``make signoff`` from a clean checkout at the release commit,
  which would run eco-10's flow as its ECO step and the pending file
  without the stale row, was not run.
* A budget comparison that reads the sign-off's port references.
* The top was not rebuilt with a tree that keeps its registers after the
  partitions', so the budget miss of section 5 stands.
* The top was not rebuilt with M6 over each partition closed outside the
  reserved bands, which would keep every ECO wire inside the partition
  clear of the top's, so the LVS short of section 7 stands.
* A reroute of the top against the ECO partition was tried once in the
  build folder after the release runs: the 321 M6 shapes of the ECO
  partition's abstract placed as obstructions in each of the four places
  (1,284 in all), and the router run on the routed top with every wire
  kept. It found 9 violations and left 0 after 27 iterations (17 min, 8
  threads). Its database was not streamed to GDS or signed off, and its
  script is not part of this release.
