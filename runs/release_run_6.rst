================================================================================
Run record: the reset decision and three checks, in one make signoff (release-6)
================================================================================

1. Cause and change
===================

``test=reset_touch`` of the locked testbench places an AXI reset 0 to 3
``axi_clk`` edges after ``rst_n`` is first sampled high, or 1 to 4 edges
before it is first sampled low, so that no edge samples both resets low.
On the RTL of release 1.4 it failed in both bench configurations (run
bench-before-1)::

   FAIL  bench        14 of 15 items passed, 79 s
     fail run/test=reset_touch: BENCH FAIL, after: ERROR edge 130: rd0 lane 0:
     expected ecba25604311b038, got 22c9f158d8b05300 for rd0 kind 0 reg 0 index 0

``vrf_config`` loaded the AXI copy's reset values and cleared the request
toggle where the live ``axi_rst_n`` and ``core_reset_n`` were low, but
``core_reset_n`` is ``rst_n`` two ``clk`` edges late. ``vrf_config_apply``
loaded the applied copy's reset values and cleared the acknowledge where
``core_reset_n`` and ``axi_in_reset`` (the AXI reset of the last
``axi_clk`` edge) were low. The two domains thus paired samples of
different edges: separate resets loaded MAP 0 and GEOM 8 into one copy or
both, or cleared the request while the acknowledge stayed set, which left
a change pending with no write behind it.

Commit a7226e6 takes the decision once. ``vrf_config`` samples both reset
ports at its own edge, loads the AXI copy and the request toggle from
that, and registers it as ``both_reset``; ``vrf_config_apply`` loads the
applied copy, the four partition key copies and the acknowledge from
``both_reset``. Both bench configurations then passed (vrf 15 of 15,
vrf_eco 16 of 16 runs), and the vrf configuration's coverage (100% of
lines and branches) and mutants (29 of 30, 18 of 20 control) passed in
vrf-function-1.

The top-level bench covers overlaps of 4 edges or more and none.
``make check-config-reset`` (commit 8c9afee) drives the three reset and
configuration modules with 3,000 random reset pairs in 30 classes,
overlaps of 1 to 6 edges included, and a reset starting in every cycle of
a configuration write. It passes on this RTL with 0 errors in 13 s and
fails on release 1.4's RTL with 479 errors (``make
check-config-reset-bad``).

The same run carries three checks that were weaker than the documents
said:

* Shift mode held ``scan_en`` high by case analysis, so no sign-off run
  timed the enable to the SE pins (commit 5b17484 lifts it; the enable is
  an input with the shift budgets).
* The top's hand-off models lacked the top's own 5% derate on their setup
  and hold arcs (commit 0d18eaf rewrites them as the partition's views
  do).
* The top's synthesis ran ``check -mapped`` without ``-assert`` (commit
  fecbff4).

2. Run
======

Run release-6 is a ``make signoff`` from a clean checkout: a fresh clone
of commit 0d18eaf with an empty build folder, on a new machine whose
build folder was empty, started at 16:34. The partition's inputs are
those of release 1.4 (no partition RTL, func constraint, flow or common
script changed), so its layout is expected to repeat release-5's.

Its first routed round read the same 330 slew and capacitance misses as
release-5's::

   [INFO FLW-0083] round 1: 330 slew and capacitance misses
   [INFO FLW-0082] round 1: 272 cells added or resized, 542 nets routed again, 0 of them without a wire

but the router ran far slower than in release-5: the first routed round
took 2 h 39 min (16:48 to 19:27), against 116 min for the whole stage in
release-5. Its seventh iteration alone took 35 min. For the first 1 h 30
min, simulations of the design review (finding S) and of the new reset
check shared the machine with the router's 14 threads; the cause of the
rest was not traced. At 20:10 the first repair round's route was in its
second iteration with 704 violations, and the partition's sign-off, the
top's flow and every later step had not started.

The detailed route stage ended after 5 h 45 min (20,693 s) with the same
slacks as release-5's (setup +26.6 ps at SS, hold +10.5 ps at FF), and
``bankrow-final`` passed after 6 h 07 min. Its sign-off step, the first
with ``scan_en`` timed in shift mode, passed every check but the record::

   PASS  slack        36 of 36 items passed
   FAIL  record       15 of 17 items passed
         fail exceptions: 1, recorded as 2 (within 0.02)
         fail timed_endpoints: 27894, recorded as 23198 (within 464)
   SIGNOFF FAIL bankrow (not signed off): 28 passed; failed: record

Both figures follow from commit 5b17484: the shift case analysis is gone,
and the SE pins are now timed endpoints. The recorded figures were not
renewed (a run with ``--record`` was stopped after 15 min beside the
top's flow), so ``runs/signoff.csv`` still holds release 1.4's, and the
next release run must renew them first. The top's flow started at 22:55
and the ECO's at 22:40.

3. Completion stage by stage
============================

The run was ended with the session, with the top in its detailed route and
the ECO in its own. The next session completed both in release-6's build
folder from a clean clone of commit 6555e27, on the same machine. Between
commit 0d18eaf and that clone, the partition's inputs changed only in a
comment of ``flow/common/session.tcl`` (commit 16db7e2), so the md5 line
of that file was rewritten by hand in the 22 stamps of the partition and
the ECO that list it, and no partition stage ran again. Every other
stamp was left as the build wrote it, and every file sum in them was
compared with the checkout (none differed). The top's stamps do not list
``session.tcl``.

The machine is slower than release-5's (a 2.0 GHz Xeon with 15 cores):
the top's detailed route took 9,431 s on 8 threads and the ECO's 11,579 s
on 7, against a whole top flow of 65 min and an ECO flow of 69 min in
release-5. The stages' own figures are given in the following table.

=====================  ==========  ==========  ===========================================
Stage                  Setup (ps)  Hold (ps)   Note
=====================  ==========  ==========  ===========================================
vrf global route       +20.1       +3.9        no overflow, release-6's stage
vrf detailed route     -3.3        +10.9       0 router violations, 2 repair rounds
vrf hold fix           +15.5       +10.9       4 cells to SLVT on 2 ``scan_in`` paths
vrf final              +15.5       +10.9       19,399 cells, 11 SLVT (0.1%)
ECO final              +31.8       +8.8        205 of 22,519 instances (0.91%)
=====================  ==========  ==========  ===========================================

The ECO's figures equal release-5's (eco-r5: +31.9 ps, +8.8 ps, 205
instances).

4. Sign-off
===========

The recorded figures moved with the shift constraints and the new top, so
the first sign-off of each level after the partition's ran with
``--record``; that run's record check is not applicable, and it judges
every other check. The partition's record was renewed by a run of the
exceptions and constrained checks alone, and its whole sign-off then ran
against it. The results are given in the following table.

======================  ===========  ==========  ==========  ===========  =====================
Run                     Level        Setup (ps)  Hold (ps)   Power (mW)   Verdict
======================  ===========  ==========  ==========  ===========  =====================
bankrow-record-1        bankrow      --          --          --           partial, record written
bankrow-signoff-17      bankrow      +26.9       +10.5       71.647       SIGNOFF PASS, 29 passed
vrf-signoff-14          vrf          +5.9        +10.9       315.489      SIGNOFF PASS, --record
bankrow-eco-signoff-11  bankrow_eco  +36.7       +8.8        71.636       SIGNOFF PASS, --record
vrf-eco-signoff-12      vrf_eco      +5.9        +6.3        315.440      SIGNOFF PASS, --record
======================  ===========  ==========  ==========  ===========  =====================

The top with the ECO partition (``make vrf-eco vrf-eco-gds``, 24 s) takes
the top's wires, since the two partition abstracts are equal. Its hold
at sign-off is +6.3 ps, against +10.9 ps with the frozen partition and
+11.6 ps in release 1.4.

The top's worst setup path is new: ``rst_n`` to ``u_config.both_reset``,
the register of the repair that samples the core reset at an ``axi_clk``
edge, at +5.9 ps. The top's flow read +15.5 ps at its final stage, since
sign-off counts the port's input delay from its own reference register.
Shift mode times ``scan_en`` at both levels, with setup +3,446 ps at SS
at the top and +5,050 ps in the partition.

The project's checks (checks-16) passed on these databases but one::

   PASS  flat_timing  func/SS: setup 5.9 ps, hold 19.5 ps over 49599 endpoints
   PASS  flat_timing  func/FF: setup 181.4 ps, hold 2.3 ps over 49599 endpoints
   PASS  flat_timing  shift/FF: setup 4337.6 ps, hold 2.3 ps over 71174 endpoints
   PASS  config_reset  0 errors in 3000 scenarios
   FAIL  budgets  3 misses: lane input u_bankrow1: top 502.5 of 500 ps;
         lane input u_bankrow2: top 504.8 of 500 ps; lane input u_bankrow3:
         top 509.4 of 500 ps

The lane input maximum had the least margin in release 1.4 (494.3 of 500
ps in ``u_bankrow2``), and the new top delivers the lane inputs of three
placements after it. Flat timing meets setup on those paths, so the miss
is one of the budget that the partition was closed against, not of the
design. Its cause was not traced, and it stands in ``signoff/pending``.
The worst crossing between the clocks in flat timing is the new
``both_reset`` register at +5.9 ps of setup (``clk`` to ``axi_clk``, SS);
the worst crossing hold is +13.8 ps at FF (``axi_clk`` to ``clk``).

The project's checks with the ECO partition (checks-eco-16) failed on flat
hold at FF and on the same lane budget (500.4, 502.4 and 507.2 ps)::

   FAIL  flat_timing  func/FF: setup 181.4 ps, hold -1.4 ps over 49855 endpoints
   FAIL  flat_timing  shift/FF: setup 4337.6 ps, hold -1.4 ps over 71558 endpoints

The path runs from ``u_bankrow3/u_rd0.u_xout_s6.data_out[139]`` through
the ECO partition's output buffer to the station register
``g_source[3].g_slot[2].u_station.u_rd0.data_out[3]``; it arrives at 369.4
ps against a required 370.8 ps. With the frozen partition the same top
keeps 2.3 ps of flat hold at its worst path (checks-16); whether that is
the same path was not read. The top's sign-off with the ECO partition reads +6.3 ps on the
partition's views, so only flat timing sees the miss. A hold cell at that
station's input, by a scripted stage on the routed top, was not made in
this session; the miss stands in ``signoff/pending``.

5. Top models against flat timing
=================================

``make handoff`` now compares every port of the top's models with flat
timing of the hand-off netlists and parasitics (setup at SS, hold at FF,
tolerance 3 ps). Its first run (handoff-compare-1) found every input
within the tolerance or pessimistic, but hold at every output class
optimistic by 13 to 16 ps::

   hold   lane_rd      2056     357.7     344.1     13.6        16.0  lane_rd1_data[846]
   hold   cmd_ready       3     411.0     395.5     15.5        15.8  cmd_rd1_ready
   hold   axi_out        41     351.2     338.1     13.1        13.3  axi_rdata[20]

A Liberty arc holds one table, and ``write_timing_model`` filled each
clock to output arc from the latest path to the output (``axi_rdata[9]``
reads 354.7 ps on the model without derates, and its earliest path 338.1
ps in flat timing with the 0.95 early derate, about 348 ps without). Commit 4c1df41 writes a minimum library for each corner, with
each such arc lowered by the spread between the latest and the earliest
path from its clock (up to 23.0 ps at SS and 12.1 ps at FF). With it,
the second run (handoff-compare-2) still fails::

   hold   lane_rd      2056     355.4     344.1     11.3        13.8  lane_rd1_data[846]
   hold   cmd_ready       3     399.9     395.5      4.4         4.4  cmd_rd1_ready
   hold   axi_out        41     342.0     338.1      3.9         3.9  axi_rdata[20]
   hold   scan_out        5     367.0     364.7      2.2         4.3  scan_out[3]

Of the 4.4 ps, 2.0 ps come from the model's clock pin, which loads the
port with 12.0 fF where the netlist presents 7.9 fF. Each ``lane_rd``
output is fed by one partition register, so its 13.8 ps do not come from
the path spread, and their cause was not traced. The miss stands in
``signoff/pending`` and the integration notes give the chip a hold margin
of 14 ps at the top's outputs. The check fails as it must on models whose
setup and hold arcs have the derate taken back out (handoff-compare-bad-1:
15 classes optimistic, up to 48.2 ps at setup on ``axi_in``).

6. Not run
==========

No ``make signoff`` from a clean checkout of the head has run: the levels
above were built and signed off from release-6's build folder, and the
head is listed as such in ``signoff/pending``. The comparison of the
top's models covers setup at SS and hold at FF, not hold at SS or setup
at FF.
