===========================================================
Run record: budgets held by the flow, and release-2
===========================================================

1. Cause and fix
================

On release-1 the partition budgets of Portulaca-VRF Specification,
section 9.3 were missed in two ways (flat-vs-views-4,
``runs/release_run_1.rst``, section 5). The top's clock tree stage had
chosen 3 delay stages for its register trees, which ended them 7.3 ps
before the partitions' registers at SS and 2.8 ps before at FF, so every
path that the top launches into a partition arrived that much earlier.
And the views' hold arcs carry the partition's own hold need, 20 to 50 ps
below the minima on most inputs, so nothing in the top's repair or
sign-off held an input to its minimum. The top with the ECO partition
missed LVS on one short, where the ECO's reroute had filled an M6 gap
that the top's wire ran through.

Commits fe1c3b9 and abd2eda change four things:

* ``flow/vrf/cts.tcl``: the register trees get the stage count nearest
  the latest copy's registers among those that end them at or after it
  at both corners, with the errors FLW-38 when no count within 40 does
  and FLW-39 when the last round still ends before it.
* ``flow/bankrow/views.tcl``: each hold arc of an input whose minimum is
  above 0 ps is raised to the mean register latency plus that minimum,
  less the 8 ps hold uncertainty (FLW-99 counts them). Inputs with a 0 ps
  minimum keep their own arcs.
* ``flow/vrf/eco_route.tcl``: the routed top is routed again with the ECO
  partition's M6 shapes as obstructions in each placement, every wire
  kept, into ``build/vrf_eco``, which the ECO sign-off and checks now
  read.
* ``scripts/compare_views.sh``: the comparison reads the top's sign-off
  constraints as resolved (``effective.sdc``), fails on a budget miss or a
  missing figure, and runs in ``make checks`` and ``make checks-eco`` as
  ``check-budgets``.

2. Trials on release-1's databases
==================================

views-trial-1
-------------

``views.tcl`` ran at SS and FF on release-1's partition database, and the
top's sign-off timing with the FF view (``compare_views.tcl``, views
session) on release-1's top. Three versions ran. The first raised the
arcs of all 980 data inputs (1,960 values), the lane inputs' by 23.7 ps.
The second left out the inputs with a 0 ps minimum and counted the floor
from the reference register's early clock arrival (129.5 ps at FF). The
third, committed in abd2eda after one reviewer pointed out that the
budgets and their check count from the mean register latency (138.9 ps at
FF), counts from the mean, and raises 691 inputs (1,382 values) by 27 to
81 ps at FF:

=============  ===============  ===============  =================
Input          Arc, release-1   Arc, raised      Budget minimum
=============  ===============  ===============  =================
cmd_rd0_null   147.2 ps         195.9 ps         65 ps
xin_rd0_data   128.0 ps         185.9 ps         55 ps
rst_n          147.8 ps         185.9 ps         55 ps
cfg_key_col    109.1 ps         145.9 ps         15 ps
scan_in        126.5 ps         160.9 ps         30 ps
=============  ===============  ===============  =================

The worst hold slack by class in the top's view timing at FF on
release-1's top is given in the following table, with release-1's views
and with the third version. The classes below zero are those that
flat-vs-views-4 found under their minima, so the views now show the
misses that they hid.

========  ==============  ==============  ==============  ==============
Class     u_bankrow0      u_bankrow1      u_bankrow2      u_bankrow3
========  ==============  ==============  ==============  ==============
cmd       33.6 / -16.8    35.9 / -14.5    116.6 / 60.1    115.9 / 60.6
rst       14.6 / -14.9    46.2 / 14.4     137.3 / 99.2    137.0 / 98.9
cfg       42.7 / -11.0    42.3 / -11.7    105.7 / 49.8    119.8 / 62.7
scan      22.0 / -7.8     23.0 / -6.7     42.6 / 42.6     37.0 / 37.0
xin       45.7 / 5.0      37.4 / 2.4      35.8 / -1.5     53.6 / 10.1
lane      16.1 / 16.1     16.0 / 16.0     19.7 / 19.7     21.3 / 21.3
========  ==============  ==============  ==============  ==============

With the lanes raised too (first version), their slack fell to 1.7 to
7.4 ps, under the top's 12 ps routed hold margin in every copy, so the
top's repair would have padded all 1,152 lane inputs; the lanes were
therefore left out. The ``scan`` class of the south copies is set by
``scan_out``, whose figure the floors do not change.

vrf-cts-trial-1
---------------

The top's clock tree, repair and global route stages ran on release-1's
top placement (``scan.odb``) with the views of the second version of
views-trial-1, on 8 threads, in a folder of their own:

::

  [INFO FLW-0031] partitions' registers at 461.1 to 462.4 ps (slow)
  [INFO FLW-0031] partitions' registers at 283.5 to 284.6 ps (fast)
  [INFO FLW-0032] clk registers at 478.7 ps against 462.4 ps after 4 delay stages (slow)
  [INFO FLW-0032] clk registers at 295.4 ps against 284.6 ps after 4 delay stages (fast)

The hold buffers of the global route database are given by what drives
their chain in the following table.

===============================  ============  ===============
Source                           release-1     vrf-cts-trial-1
===============================  ============  ===============
Partition outputs (``xout``)     1,906         2,387
Top cells                        296           292
Top ports (``cmd``, axi, scan)   93            94
All                              2,295         2,773
Placed cells at global route     19,074        19,554
Setup at SS, global route        +59.3 ps      +19.7 ps
Hold at FF, global route         +2.9 ps       +6.8 ps
===============================  ============  ===============

The later register trees cost the exchange outputs about 120 hold buffers
per copy at the stations, which capture them 13.6 ps later at FF. The
hold buffers behind the top's own cells, which include its launches into
the partitions with their raised arcs, stayed at 292 against 296. The worst setup path at global route
is ``scan_in[3]`` into ``u_bankrow3`` with the scan enable free, as the
flow times it: the port's 470 ps count from a top register, which now
lies 24 ps later at SS. Sign-off holds ``scan_en`` low in func mode.

vrf-cts-trial-2
---------------

The same three stages ran again with the third version's views (commit
abd2eda), on 4 threads. The tree stage chose the same 4 stages. The
floors from the mean latency added hold buffers at global route (661
against 434), and the stage ended with 3,017 hold buffers in the top
against 2,773 (2,616 behind ``xout``, 304 behind top cells, 97 behind
ports), 19,798 placed cells, setup +22.0 ps at SS on the same
``scan_in[3]`` path and hold +8.0 ps at FF.

vrf-eco-signoff-5
-----------------

The reroute of release-1's top against eco-10's partition (the trial of
``runs/release_run_1.rst``, section 8) was streamed to GDS and signed off
with ``build/vrf_eco/final.odb`` as the configuration's database (commit
fe1c3b9's ``signoff/vrf_eco.toml``, in release-1's build folder, 7
threads): ``SIGNOFF PASS vrf_eco: 30 passed``. LVS has no short, setup
+41.3 ps, hold +9.2 ps at FF, IR VDD 0.96%, VSS 1.03%, 336.9 mW.
3. Release run
==============

Commit abd2eda was cloned into a fresh folder, with ``build/`` a link to
an empty folder under ``/var/cache``, and ``make signoff`` was started at
01:01:50. An earlier start at fe1c3b9 was stopped after 13 min, inside the
partition's detailed route, when the review of finding O changed the
views' floors; nothing of it was kept. The summary of the steps is given
in the following table.

=====================  =======  ========  =========  ==================================================
Step                   Result   Elapsed   Peak GiB   Last line
=====================  =======  ========  =========  ==================================================
bankrow-final          pass     0:55:48   30.7
signoff-bankrow        pass     0:06:43   6.2        ``SIGNOFF PASS bankrow: 29 passed``
vrf-final              pass     1:45:46   17.3
signoff-vrf            FAIL     0:20:15   8.9        28 passed; failed: slack, record
bankrow-eco            pass     1:20:13   12.1
signoff-bankrow_eco    pass     0:11:06   6.2        ``SIGNOFF PASS bankrow_eco: 30 passed``
vrf-eco-gds            stopped  0:05                 stopped after signoff-vrf failed
signoff-vrf_eco        not run
checks                 not run
checks-eco             not run
handoff                not run
=====================  =======  ========  =========  ==================================================

The partition's database, netlist and DEF are byte for byte those of
release-1 (the same flow on 14 threads), so its sign-off figures are
release-1's, and the ECO on it repeated eco-10 with the same 182 changed
instances, which the frozen exceptions of f02b977 name. The partition's
step took 56 min against 47 in release-1, because vrf-cts-trial-2 and
the SS view of views-trial-1 ran beside it on 2 to 4 threads for about
20 min. The top's detailed route took
5,720 s against 4,628 s.

The top's sign-off failed on one path:

::

  FAIL  slack  29 of 30 items passed, 238 s
        fail setup/func/SS: -0.00413 ns (at least 0), scan_in[0] to u_bankrow0/scan_in;
             1 of 9448 endpoints miss, by 0.00413 ns in all
  FAIL  record 16 of 17 items passed
        fail setup_slack_ns: -0.00413, recorded as 0.05236 (within 0.0189)

The flow's final report gave the same path at -2.9 ps. The top's port
``scan_in[0]`` lies beside ``u_bankrow0``, and to hold its raised 30 ps
minimum the top's repair had put an HB4 delay cell (116.7 ps at SS) and a
buffer on it; its input delay of 470 ps counts from a top register that
now lies 24 ps later at SS. The routed rounds repair hold and slew only,
so nothing took the setup back. The remaining steps were stopped at 04:15,
with the top's route against the ECO partition 5 min in.

Commit 606fd49 adds a setup step to the top's hold fix stage: a delay cell
on a path that misses setup by the extracted figure steps down to the next
smaller one while the path's endpoint keeps the 12 ps routed hold margin.
In release-2's build folder ``make vrf-final`` then ran the hold fix,
final and GDS stages again (986, 69 and 18 s) and left every other stage
as it was:

::

  [INFO FLW-0137] u_bankrow0/scan_in: hold11403 to HB3xp67_ASAP7_75t_L
  [INFO FLW-0138] setup fix: 1 delay cells stepped down on 1 paths under 3.0 ps
  [INFO FLW-0110] final slow   setup worst     14.0 ps  total        0.0 ps
  [INFO FLW-0110] final fast   hold  worst     11.5 ps  total        0.0 ps

4. Sign-off runs and checks of release 1.2
==========================================

In release-2's build folder, after the hold fix stage, the steps that
followed the top's sign-off ran one by one, the first two at commit
606fd49 and the rest at 4f42d4f, which only changes the budget
comparison:

* ``signoff run signoff/vrf.toml --record -j 8`` (vrf-signoff-9):
  ``SIGNOFF PASS vrf: 29 passed``, setup +12.8 ps at SS on ``scan_in[3]``
  into ``u_bankrow3``, hold +11.5 ps at FF on an exchange output into a
  station, clock slew 35.9 ps at TT, port skew 25.7 ps at SS (limit
  47.2), IR VDD 0.96%, VSS 1.03%, 336.9 mW.
* ``make vrf-eco-route vrf-eco-gds``, beside it (vrf-eco-route-2): the
  321 M6 shapes of the ECO partition's abstract in each placement, 1,284
  obstructions; the router found 6 violations and left 0, in 17 min on 8
  threads; setup +16.8 ps, hold +9.3 ps by the flow's own extraction.
* ``signoff run signoff/vrf_eco.toml --record -j 7`` (vrf-eco-signoff-6):
  every check passed but ``lvs``, which found no short and no open and
  failed only on the row ``vrf_eco:lvs`` that ``signoff/pending`` still
  held (``nothing fails under the pending row vrf_eco:lvs: remove the
  row``); setup +15.6 ps, hold +9.3 ps, IR VDD 0.96%, VSS 1.03%, 337.0 mW.
  With the row removed (commit 5880510) the same database gave
  ``SIGNOFF PASS vrf_eco: 30 passed`` (vrf-eco-signoff-7).
* ``make -k checks`` (checks-11): scan shift, four-state, targets, IR
  split, clock slew and flat timing pass (func setup +43.3 ps at SS, func
  hold +5.5 ps and shift hold +10.4 ps at FF, crossings hold +16.9 ps at
  FF); the budget check fails on the ``cmd`` maximum of the south copies
  (section 5).
* ``make -k checks-eco`` (checks-eco-11), on the ECO partition and the
  top routed against it: scan shift, flat timing (func setup +43.3 ps at
  SS, func hold +4.1 ps and shift hold +10.4 ps at FF) and the IR split
  pass; the budget check fails on the same two ``cmd`` maxima (519.3 and
  528.6 ps), every minimum met by 16.0 ps at the least.
* ``make handoff``: the views of the three levels.

The ``--record`` runs wrote the top's and the top with the ECO's figures
into ``runs/signoff.csv``, since the record check compares each run with
them and the top's setup figure moved from +52.4 to +12.8 ps.

5. Budgets on release 1.2
=========================

The budget check compares every port class of the four copies with the
budgets of Portulaca-VRF Specification, section 9.3, in flat timing with
the top's sign-off references. The worst placement of each class is given
in the following table, in ps, against release-1 (flat-vs-views-4).

=============  =======  =============  =============  =======  =============  =============
Class          Maximum  Top uses,      Top uses,      Minimum  Earliest,      Earliest,
                        release-1      release 1.2             release-1      release 1.2
=============  =======  =============  =============  =======  =============  =============
lane in        500      531.8          488.9          0        -2.2           16.3
lane out       480      418.4          390.9          0        19.1           19.7
xin            450      398.7          411.4          55       57.5           81.3
xout           450      187.9          232.2          0        19.5           20.4
cmd            480      390.6          530.8          65       52.4           82.8
cfg            350      261.0          291.7          15       7.0            33.4
rst_n          480      353.7          469.4          55       44.1           93.2
scan_in        760      717.4          746.9          30       27.7           58.1
scan_out       450      90.4           68.1           0        67.7           68.2
=============  =======  =============  =============  =======  =============  =============

Every minimum is now met, with 16.3 ps at the least. The ``cmd`` maximum
is exceeded in ``u_bankrow2`` (521.3 ps) and ``u_bankrow3`` (530.8 ps):

::

  FAIL  budgets  2 misses: cmd input u_bankrow2: top 521.3 of 480 ps;
                 cmd input u_bankrow3: top 530.8 of 480 ps

The path into ``u_bankrow3/cmd_wr_valid`` starts at
``u_decoder.view_valid[2]``, whose output passes an HB4 delay cell
(``hold8810``, 109.3 ps at SS) and then the inverter that drives the
``cmd_wr_valid`` net of all four copies. The top's hold repair put the
cell there for the north copies, whose raised arcs ask for 65 ps after
their registers' mean, and the south copies' long paths carry it too.
``rst_n`` has the same structure (``hold10673``, 102.0 ps) and uses
469.4 of its 480 ps in ``u_bankrow3``. The partition uses 285 of its
435 ps on ``cmd``, so sign-off and flat timing meet these paths. Hold
delay on the branches to the north copies alone would meet both limits;
it needs the top's hold repair to insert at the loads, or a stage that
moves such cells, and a top run. It was not made.

The views against flat timing (setup at SS, hold at FF, worst copy of
each class) differ by more than 10 ps on every setup class but ``xout``,
where the views are pessimistic by 20 to 66 ps through their 320 ps input
slew, and on the hold of the raised classes (``cfg``, ``cmd``, ``rst``,
``xin``), pessimistic by 29 to 73 ps through the floors. On the lanes,
``xout`` and the ``scan`` class of three copies the views read hold 2.5 to
6.3 ps better than flat timing, as in release-1, and 16.9 ps worse on the
``scan`` class of ``u_bankrow1``, whose ``scan_in`` arc is raised.

6. Not run, and what stays open
===============================

* Release-2 is not a passing ``make signoff``: its top missed setup, and
  the top with the ECO partition, the checks and the hand-off ran one by
  one in its build folder after the hold fix stage, not as steps of one
  ``make signoff`` from a clean checkout. A third clean run at the tag was
  not made.
* The ``cmd`` maximum of the south copies (section 5). The top's hold
  repair is not told to insert at the loads, and no stage moves a delay
  cell from a shared driver onto the branches that need it.
* The top's register trees end a whole delay stage after the partitions'
  (design review finding O, item 2). A finer last step was not tried.
* The hold fix stage's setup step ran on this one database only, where
  it changed one cell. Its undo, when a smaller cell would leave the
  endpoint under the hold margin, has not yet acted in a run.
* The budget check was seen to fail on release-1's databases (ten misses,
  section 5 of ``runs/release_run_1.rst``) and on release 1.2's (two).
