=====================================================================
Run record: the top laid out with the lowered tree target, signed off
=====================================================================

1. What ran
===========

The top's tree stage aims its register trees below the partitions'
registers by the shift that global routing adds (17.0 ps at SS, 14.0 ps
at FF), and the branch hold pass puts a cell after the driver where it
serves every load of its net (commit 4387d66; the trial and its cause are
``vrf_tree_means.rst``, sections 3 and 4). Those are the changes of
``tree_trial_2.patch``, with which run tree-trial-2 had laid out the top in
a folder of its own, from vrf-final-r6's scan database to GDS, its
detailed route on 14 threads.

After the commit, every stamp of tree-trial-2's top was checked against
the head's files: each md5 sum in its 14 stage stamps equals the sum of
the named file in the checkout (scripts, settings, constraints, RTL, and
release-6's partition views, which the trial's folder read through a
link). The trial's top folder was therefore taken as the head's top in a
new build folder beside copies of release-6's partition, ECO partition and
their sign-off runs; ``make vrf-final`` there found nothing to do. The one
difference from the flow's defaults is the router's thread count: the
stage ran on 14 threads where the flow runs 8, so commit 4387d66 names
the count (``VRF_DETAIL_ROUTE_THREADS``, default 8). On 8 threads the
stage gave the same database byte for byte (dr-threads-1, section 5).

The runs that followed, on that folder:

=====================  =====================================================
Run                    What
=====================  =====================================================
vrf-signoff-15         ``signoff run signoff/vrf.toml -j 7 --record``
eco-hold-2             ``make vrf-eco vrf-eco-gds``
vrf-eco-signoff-14     ``signoff run signoff/vrf_eco.toml -j 7 --record``
checks-18              ``make -k checks``
checks-eco-18          ``make -k checks-eco``, after vrf-eco-signoff-14
handoff-compare-3      ``make -k handoff``, which ends with the comparison
                       of the top's models with flat timing
=====================  =====================================================

2. Sign-off
===========

Both runs gave ``SIGNOFF PASS`` with 29 checks passed; as ``--record``
runs they wrote their figures to ``signoff.csv`` and did not compare them.
Run again without ``--record`` on the same databases, vrf-signoff-16 and
vrf-eco-signoff-15 gave ``SIGNOFF PASS`` with 30 checks passed, the record
check included (17 of 17 figures within their tolerance).

=====================  ========  ========  =========  ==========  =======
Run                    Setup     Hold      Power      IR (VSS)    Slew
=====================  ========  ========  =========  ==========  =======
vrf-signoff-14 (r6)    +5.9 ps   +10.9 ps  315.49 mW  0.979%      33.3 ps
vrf-signoff-15         +16.5 ps  +11.9 ps  315.12 mW  0.979%      37.4 ps
vrf-eco-signoff-14     +16.5 ps  +11.5 ps  315.07 mW  0.979%      37.4 ps
=====================  ========  ========  =========  ==========  =======

The worst setup path is still ``rst_n`` to ``u_config.both_reset``. The
top has 18,295 placed cells (19,399 on vrf-final-r6), 7 of them SLVT.

3. The top with the ECO partition
=================================

eco-hold-2 is the hold ECO of ``vrf_eco_hold.rst`` on this top. Flat
timing with the ECO partition read hold +2.6 ps at FF in func and shift,
and listed 13 top endpoints under its 5 ps target, all station inputs fed
by exchange outputs (``u_xout_s6`` and ``u_xout_s3`` registers), the
worst::

  g_source[0].g_slot[2].u_station.u_rd1.data_out[4]$_DFF_P_/D  2.60
      from u_bankrow0/u_rd1.u_xout_s6.data_out[140]$_DFF_P_/QN

13 delay cells went in, none short of its target, 26 nets were routed
again, none left without a wire; the stage took 35 min. Its views then
read setup +23.8 ps and hold +11.5 ps.

4. Project checks
=================

checks-18 passed every check, and checks-eco-18 every check with the ECO
partition (flat setup +16.5 ps, hold +5.2 ps at FF, crossings as below,
budgets with the ``lane`` inputs at 472.9 ps at the latest and a least
minimum margin of 6.3 ps, IR split 1.60%). An earlier checks-eco run,
started before vrf-eco-signoff-14 had written its report, failed the IR
split for want of it and is not counted.

* Flat timing (func and shift, SS and FF): setup +16.5 ps at SS, hold
  +3.1 ps at FF (+21.0 ps at SS); crossings: hold +15.7 ps at FF
  (``axi_clk`` to ``clk``), setup +16.5 ps at SS (``clk`` to
  ``axi_clk``).
* Budgets: all 36 classes and copies within their maxima and minima. The
  ``lane`` inputs arrive at 469.2, 469.6, 471.5 and 475.0 ps in
  ``u_bankrow0`` to ``u_bankrow3`` against 500 ps (502.5 to 509.4 ps in
  three copies on vrf-final-r6, checks-16). Least margin on a minimum
  7.1 ps, on the ``lane`` inputs of ``u_bankrow0`` (22.6 ps on
  vrf-final-r6).
* Scan shift through all six chains, four-state reset, the configuration
  registers under 3,000 random reset pairs, SLVT share 0.0%, outline,
  channels 9.624 um, M6 reservation 33.5%, IR split 1.61%, M6 cover: pass.

5. Router threads
=================

dr-threads-1 ran the top's detailed route stage (``flow/vrf/detail_route.tcl``)
on 8 threads, the flow's default, from tree-trial-2's global-route
database, in a scratch folder beside the other runs (2 h 04 min, against
69 min on 14 threads alone). Its violation counts and wire lengths at
every iteration equal those of the 14-thread route, its database has the
same md5 sum (``d2b57484...``, which the trial's route fix and hold fix
stages also wrote unchanged), and its SPEF differs only in the date line.
``make vrf-final`` on the flow's default thread count therefore repeats
the head's top from its global route on.

6. Hand-off models
==================

The partition's views now also write a minimum library per corner, whose
clock to output arcs are lowered by the spread between the latest and
the earliest path from ``clk`` (up to 20.5 ps at SS and 10.8 ps at FF);
the plain libraries stayed byte for byte as they were, in both partition
folders, so no top stage was redone. The top's hand-off models read them
for min analysis (commit 4da4d5b), and the top's models no longer count
the constraints' 4 fF input port load into each input pin's capacitance
(commit a145684: ``clk`` read 7.68 fF where its net presents 3.4 fF flat,
and now 3.68 fF).

On release-6's top and hand-off files, in scratch folders:

====================  ======================================  =========  ========
Run                   Models                                  Setup      Hold
====================  ======================================  =========  ========
handoff-compare-2     before (commit 4c1df41)                 within     13.8 ps
minlib-compare-1      partition minimum libraries             within     6.4 ps
minlib-load-trial-1   and every port load left out            17.6 ps    within
minlib-compare-2      and the inputs' loads alone left out    5.6 ps     3.5 ps
====================  ======================================  =========  ========

(The figures are the largest amount by which a model reads more slack
than flat timing; "within" is within the 3 ps tolerance.) handoff-compare-bad-2
(``make handoff-vrf-compare-bad`` on the head's top) fails as it must, in
14 classes. The run that
dropped the outputs' loads as well shifted every clock to output arc by
about 5.6 ps at FF and made setup optimistic by up to 17.6 ps, so the
outputs keep theirs.

handoff-compare-3, on the head's top: every input and every output
class within the tolerance except setup at SS on ``lane_rd`` (up to
5.7 ps, 1,832 of 2,056 ports) and ``scan_out[4]`` (5.1 ps), and hold at
FF on nine ``lane_rd`` ports (up to 3.5 ps). On the worst setup path the
model reads 731.4 ps from the clock pin to ``lane_rd1_data[171]`` where
flat timing reads 734.4 ps through ``u_bankrow0``'s register, whose
output slew is 79 ps; the remainder was not traced. The miss stays in
``signoff/pending``.
