===========================================================
Run record: hold delay on the partition branches
===========================================================

1. Cause
========

On release 1.2 the budget check (checks-11) found the ``cmd`` input
maximum of 480 ps exceeded in the south copies: ``cmd_wr_kind[0]``
reached ``u_bankrow2`` 521.3 ps and ``u_bankrow3`` 530.8 ps after their
registers' mean at SS. Both paths start at the decoder's view register
``u_decoder.u_write_view.data_out[71]``, whose output goes through an
HB4 delay cell, an inverter and a chain of spine buffers that feeds all
four copies. On release 1.2's clock tree database ``u_bankrow2`` had
97 ps of hold slack on that input at FF, while ``u_bankrow1`` missed the
repair's 10 ps hold margin by 2.1 ps (slack 7.9 ps against the raised
65 ps minimum).

``repair_timing -hold`` walks a failing path from its start and puts its
delay cell at the first driver whose loads miss the margin. On this net
that is the register's output, whose single load (the inverter) carries
the worst slack of all four copies, so the cell went ahead of the branch
point, and its 110 ps at SS landed on the south copies' 200 um of spine
as well. ``cmd_wr_valid`` (``hold8810``) and ``rst_n`` (``hold10673``,
469.4 of 480 ps in ``u_bankrow3``) were built the same way. The HB4
behind release-2's 4.1 ps setup miss on ``scan_in[0]`` sat on a net of
its own, ahead of a second hold buffer, where one HB1 was enough at global
route in the trial below.

2. Fix
======

Commit 7b03621 adds ``flow/vrf/branch_hold.tcl``, which the top's repair
stage runs after setup repair and ahead of ``repair_timing -hold``. For
each net that drives a partition input with a budget minimum (``xin``,
``cmd``, ``rst_n``, ``cfg``, ``scan_in``) and misses the hold margin, it
puts an HB1 beside those pins, driving only them, steps it up to HB4
while they still miss, and adds a second cell after an HB4 that is not
enough. A step that takes the pins' setup slack under the 10 ps setup
margin is taken back, and a net without 25 ps of setup slack is left to
the stock repair. Lanes and ``scan_en``, whose views keep the partition's
own hold arcs, are left to the stock repair as before.

3. Trials on release 1.2's tree
===============================

vrf-floor-trial-1 ran the top from its floorplan on changed views, and
vrf-branch-trial-1 from release 1.2's clock tree database on its own
views, both on 8 threads in folders of their own. Slack is the worst at the partition pins by class and copy, setup at
SS and hold at FF, measured with views whose setup arcs were raised to
each input's budget maximum (views-trial-2), so that a setup slack below
0 reads as a maximum exceeded in the views' terms.

views-trial-2 and vrf-floor-trial-1
-----------------------------------

The first attempt raised each setup arc of the views to the budget
maximum after the mean register latency, less the 28 ps setup
uncertainty (1,958 values at SS and FF), so that the top's repair and
sign-off would hold every maximum as the hold floors hold every minimum.
The top ran from its floorplan to global route on those views
(vrf-floor-trial-1). The stock hold repair still put the HB4 at the
decoder register's output, because at placement the south copies kept
18 ps of setup slack with it, and the routed wires of release 1.2 added
up to 85 ps to those spine paths. The global route stage ended at -6.9 ps of setup
(-703 ps in all) on the lane floors and had turned 1,051 cells to SLVT
(6.0% of the top). On release 1.2's routed top the same views read the
lane inputs 0.3 to 5.9 ps over their maximum, where flat timing has them
11 to 17 ps inside it. The budget check counts from the mean of the
copy's registers in flat timing, and the views' check counts from the
copy's clock pin with the early derate of the capture clock; the
difference of about 15 ps was not split further. The views were not
changed.

vrf-branch-trial-1
------------------

The repair and global route stages of commit 7b03621 on release 1.2's
tree: 21 HB1 cells went on branches, each driving one pin, none needed a
step up, and the stock repair no longer delayed the south copies'
``cmd``. Six are in ``u_bankrow0`` (``cfg_key_row``, ``cmd``, ``rst_n``,
``scan_in``), nine in ``u_bankrow1`` (``cfg_key_row``, ``cmd``,
``scan_in``) and six on ``xin_wr_data`` of ``u_bankrow2``. At global
route, in the raised views' terms:

=======  ==========  ==================  ==================
Class    Copy        Release 1.2 (ps)    Trial (ps)
=======  ==========  ==================  ==================
cmd      u_bankrow2  -33.7               +76.6
cmd      u_bankrow3  -44.8               +67.0
rst_n    u_bankrow2  -7.2                +98.7
rst_n    u_bankrow3  -12.6               +93.7
scan_in  u_bankrow0  -16.3               +97.1
scan_in  u_bankrow3  +0.2                +11.7
lane     u_bankrow3  -10.1               -7.4
=======  ==========  ==================  ==================

The hold slack at every class stayed above 12 ps at FF.

vrf-branch-trial-2
------------------

The same commit ran ``make vrf-final`` in release-2's build folder from
the repair stage, which gave the trial's figures. Its global route stage
ended at +14.6 ps of setup, where the trial and release-3 reached
+30.2 ps after repair stages with the same figures; the cause was not
traced. The run was stopped 8 min into its detailed route to free the
machine for release-3, and nothing of it was kept.

4. Release run
==============

Commit 7b03621 was cloned into a fresh folder, with ``build/`` a link to
an empty folder under ``/var/cache``, and ``make signoff`` was started at
06:35:04 (release-3). It ended 3 h 45 min 50 s later with ``make signoff:
0 of 11 steps did not pass``. The summary of the steps is given in the
following table.

=====================  =======  ========  =========  =========================================
Step                   Result   Elapsed   Peak GiB   Last line
=====================  =======  ========  =========  =========================================
bankrow-final          pass     1:07:29   30.7
signoff-bankrow        pass     0:07:12   6.2        ``SIGNOFF PASS bankrow: 29 passed``
vrf-final              pass     1:29:19   17.7
signoff-vrf            pass     0:16:27   8.9        ``SIGNOFF PASS vrf: 30 passed``
bankrow-eco            pass     1:23:26   12.3
signoff-bankrow_eco    pass     0:10:07   6.2        ``SIGNOFF PASS bankrow_eco: 30 passed``
vrf-eco-gds            pass     0:14:05   16.7
signoff-vrf_eco        pass     0:18:46   8.9        ``SIGNOFF PASS vrf_eco: 30 passed``
checks                 pass     0:10:00   1.5
checks-eco             pass     0:12:27   1.5
handoff                pass     0:03:36   0.9
=====================  =======  ========  =========  =========================================

The partition's and the ECO partition's DEF are byte for byte those of
release-2 (the partition step again ran alone on 14 threads), so the
ECO's frozen exceptions held. The partition step took
1 h 07 min against 56 min in release-2. The top's detailed route left 0
violations, and its route against the ECO partition's 321 M6 shapes left
0 as well. The branch pass of the top's repair stage placed the same 21
HB1 cells as in vrf-branch-trial-1, and the repair and global route
stages gave the trial's figures exactly.

5. Results
==========

The figures of release 1.2 (checks-11, vrf-signoff-9, vrf-eco-signoff-7)
and of release-3 (its checks and sign-off steps) are given in the
following table. Budget figures are the worst use of any copy, from the
budget check's flat timing.

======================================  ==============  ==============
Figure                                  Release 1.2     Release-3
======================================  ==============  ==============
cmd maximum, u_bankrow2 / u_bankrow3    521.3 / 530.8   421.6 / 421.5
rst_n maximum, u_bankrow3               469.4           362.3
scan_in maximum, u_bankrow0             739.5           644.9
scan_in maximum, worst (u_bankrow3)     746.9           741.9
lane input maximum, worst               488.9           484.2
Least minimum margin                    16.3 (lane)     8.3 (cmd, u_bankrow1)
Budget misses                           2               0
Top setup at sign-off                   +12.8           +16.9
Top hold at FF at sign-off              +11.5           +4.1
Top with the ECO, setup / hold          +15.6 / +9.3    +19.7 / +4.0
Flat func setup / hold at FF            +43.3 / +5.5    +43.3 / +5.8
Flat shift hold at FF                   +10.4           +7.3
Flat hold at FF with the ECO            +4.1            +3.6
Crossings clk and axi_clk, hold at FF   +16.9           +7.3
Placed cells (top)                      112,514         112,463
                                        (19,622)        (19,571)
Top power at sign-off                   336.9 mW        336.85 mW
======================================  ==============  ==============

All values are in ps unless stated. Every class and copy is within its
maximum and minimum with and without the ECO (``PASS budgets 36 classes
and copies within their maxima and minima``). The south copies' ``cmd``
now keeps 58 ps of its maximum. The top has 70 fewer cells of the stock
hold repair (2,769 against 2,839), 21 branch cells and 2 fewer wire
buffers, 51 fewer cells in all.

The top's hold margins fell. Its worst hold path at sign-off is now
``u_decoder.view_valid[2]`` into ``u_bankrow1/cmd_wr_valid`` at +4.1 ps
(FF), which met the 10 ps margin on placement estimates and so got no
branch cell, where in release 1.2 the shared HB4 padded it with the other
copies. The routed stages repair hold only below 0 ps. The budget check
reads the same input 8.3 ps above its 65 ps minimum. The crossing hold
from ``axi_clk`` into ``u_config_apply.status[2]`` fell from 16.9 to
7.3 ps, and flat shift hold from 10.4 to 7.3 ps; neither path was traced.

6. Not done
===========

* The branch pass's steps up, the taking back of a step for setup and the
  second cell after an HB4 did not act in any run (0 of each); only the
  first HB1 of each net was used.
* The views' setup arcs were not raised to the budget maxima, so the
  top's own timing still does not hold the input maxima; the budget check
  does. In views-trial-2's terms the lanes were 1 to 7 ps over at global
  route, from the views' pessimism against flat timing.

7. Recorded figures
===================

Release-3's sign-off steps passed their record check against the figures
of release 1.2, within 2% of the period on each slack. The figures of
``vrf`` and ``vrf_eco`` in ``runs/signoff.csv`` were then renewed by whole
runs with ``--record`` on release-3's databases, in folders of their own
(vrf-signoff-11, vrf-eco-signoff-9, 7 threads each, side by side, about
26 min). Both give ``SIGNOFF PASS`` with 29 passed and the record check
not applicable while recording, and the same figures as release-3's
steps: ``vrf`` setup +16.9 ps, hold +4.1 ps, 336.85 mW; ``vrf_eco`` setup
+19.7 ps, hold +4.0 ps, 336.99 mW. The partition's figures were not
recorded again, since its databases did not change.
