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
