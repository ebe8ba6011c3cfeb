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

3. Not run
==========

Not run on these commits: the layout of the top with the new reset
logic, the sign-off of the top and of the ECO partition, the
project's layout checks, the top's derated models and their comparison
with flat timing. The figures of release 1.4 (``release_run_5.rst``)
stand for release 1.4 alone.
