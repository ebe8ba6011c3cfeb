========================================================================
Run record: partition ports, timing views against flat (flat-vs-views-1)
========================================================================

1. Run
======

Sign-off of vrf-signoff-1 times the top with the partition's timing views
and finds no setup miss, while ``make check-flat-timing`` on the same
databases reads -62.7 ps of func setup at SS, from
``u_config_apply.key_col[1]`` into a write register of ``u_bankrow2``. Run
flat-vs-views-1 compares the two ways of timing for every port class of the
partition in each of its four placements.

The run used copies of the final netlists, SPEF and timing views of
bankrow-signoff-4 and vrf-signoff-1, kept in a folder ``$H``. ``PINS``
names the worst pins of a first pass, so that every session reports paths
through the same pins.

::

  WORK=$H/final_views TOP_NETLIST=$H/vrf_vrf.v BLOCK_NETLIST=$H/bankrow_bankrow.v \
    SPEF_PATTERN=$H/LEVEL_LEVEL_CORNER.spef BLOCK_LIBERTY_PATTERN=$H/LEVEL_LEVEL_CORNER.lib \
    PINS=$H/work/pins.txt bash scripts/compare_views.sh

``scripts/compare_views.sh`` runs ``scripts/compare_views.tcl`` in OpenSTA
once a session, each session loading the design as
``check_flat_timing.tcl`` does. The flat sessions reproduce its -62.7 ps
setup and -18.9 ps hold. The sessions and their times are given in the
following table.

==============  ==================================================  ======
Session         Design                                              Time
==============  ==================================================  ======
views.SS        top with ``bankrow_SS.lib``, setup                  15 s
flat.SS         both netlists, SPEF of the top and of each copy     82 s
views.FF        top with ``bankrow_FF.lib``, hold                   18 s
flat.FF         both netlists, SPEF of the top and of each copy     74 s
partition.FF    partition alone with its own constraints, hold      53 s
==============  ==================================================  ======

The whole run took 4 min 2 s. A flat session peaks at 1.6 GB.

2. Method
=========

The slack of a class is the worst slack at the pins that carry its timing,
in func mode, for setup at SS and hold at FF. In the views sessions these
are the model's own pins. In the flat sessions they are the first cells on
each port net inside the copy (the input buffer or a hold buffer at an
input, the output buffer at an output), which every path through the port
passes. ``rst_n`` is given a row of its own.

The budgets are read against the mean clock arrival of each copy's 4,636
registers in the flat sessions, measured as ``at_mean_arrival`` measures
it. At SS the top's time runs from that mean to an input pin, or from an
output pin to the top's capture, and the partition's time is the rest of
the 943 ps period less the slack. At FF the earliest arrival at a pin and
the latest time that the capturing side needs are both given against that
mean, where the budgets set 0 ps.

3. Worst slack by class and placement
=====================================

The worst slack of each class is given in the following table, in ps.
Differences over 10 ps are flagged.

=====  ==========  ========  ========  =======  =======  =======  =======  ===========
Class  Copy        Setup     Setup     Diff     Hold     Hold     Diff     Flag
                   views     flat               views    flat
=====  ==========  ========  ========  =======  =======  =======  =======  ===========
lane   u_bankrow0  269.3     270.1     0.8      23.3     32.5     9.3
lane   u_bankrow1  273.6     274.3     0.7      25.9     30.3     4.4
lane   u_bankrow2  288.9     287.1     -1.8     27.5     1.9      -25.6    hold
lane   u_bankrow3  295.0     293.2     -1.8     21.8     -3.9     -25.7    hold
xin    u_bankrow0  254.1     133.4     -120.8   115.9    121.0    5.1      setup
xin    u_bankrow1  262.6     74.0      -188.6   115.2    119.5    4.3      setup
xin    u_bankrow2  283.4     91.6      -191.8   71.0     76.4     5.4      setup
xin    u_bankrow3  315.2     191.3     -123.9   66.5     71.6     5.1      setup
xout   u_bankrow0  659.0     649.3     -9.7     -12.5    -18.9    -6.4
xout   u_bankrow1  658.6     648.8     -9.8     -7.8     -12.9    -5.1
xout   u_bankrow2  637.3     631.5     -5.8     1.8      -3.9     -5.7
xout   u_bankrow3  641.5     635.6     -6.0     10.8     4.7      -6.1
cmd    u_bankrow0  346.1     282.0     -64.2    133.7    126.5    -7.2     setup
cmd    u_bankrow1  360.6     298.6     -62.0    131.8    124.8    -6.9     setup
cmd    u_bankrow2  287.0     203.1     -83.8    172.3    163.4    -8.8     setup
cmd    u_bankrow3  291.0     206.9     -84.1    166.4    157.8    -8.7     setup
cfg    u_bankrow0  140.5     80.7      -59.8    210.8    244.0    33.2     setup, hold
cfg    u_bankrow1  146.5     69.9      -76.6    215.5    243.4    27.9     setup, hold
cfg    u_bankrow2  73.2      -62.7     -135.9   243.7    280.3    36.6     setup, hold
cfg    u_bankrow3  84.4      -49.2     -133.6   239.3    276.4    37.1     setup, hold
rst    u_bankrow0  467.0     402.0     -65.0    190.5    198.1    7.7      setup
rst    u_bankrow1  463.7     396.5     -67.2    194.0    202.0    7.9      setup
rst    u_bankrow2  402.4     308.7     -93.7    233.9    245.8    11.9     setup, hold
rst    u_bankrow3  409.9     316.9     -93.1    226.8    238.5    11.7     setup, hold
scan   u_bankrow0  272.6     247.0     -25.6    65.1     73.2     8.2      setup
scan   u_bankrow1  251.9     225.8     -26.1    75.9     84.6     8.7      setup
scan   u_bankrow2  96.9      75.7      -21.2    94.9     97.2     2.3      setup
scan   u_bankrow3  77.4      56.0      -21.4    90.0     91.9     1.8      setup
=====  ==========  ========  ========  =======  =======  =======  =======  ===========

4. Causes
=========

The worst paths of each flagged class were read side by side. The top's
wire delays agree between the sessions (262.3 ps and 262.8 ps to
``u_bankrow1/xin_rd0_data[166]``), and the views were extracted from the
same database with the same rules as the partition's SPEF, so the
parasitics are no cause. The causes are given in the following table,
with the placements numbered as the instances.

=====  ===========  ==========  ==================================================================
Class  Placements   Diff (ps)   Cause
=====  ===========  ==========  ==================================================================
xin    all          -121, -192  Input slew of 590 to 810 ps at the pins, which the view ignores
cmd    all          -62, -84    Input slew of 530 to 740 ps at ``cmd_rd0_valid``
cfg    all          -60, -136   Input slew of 390 to 720 ps at ``cfg_key_col[1]``
rst    all          -65, -94    Input slew of 360 to 600 ps
scan   all          -21, -26    Reference register of the top's port budgets, view without derate
lane   2 and 3      -26         Reference register, hold constraint without derate
cfg    all          +28, +37    Input slew, which delays the data in flat (views pessimistic)
rst    2 and 3      +12         As for ``cfg``
=====  ===========  ==========  ==================================================================

The views are written without port drivers, since ``write_timing_model``
would count the clock port's driver into every arc. Their input
constraints are single values, so the first cell behind each input is
modeled at an ideal slew. The top's spine nets arrive far slower, and that
cell then takes 68 to 255 ps in flat. The worst ``xin`` pin shows it:

::

  views   801.2  262.3  875.7 v u_bankrow1/xin_rd0_data[166] (bankrow)
  views                 17.0 1138.3   library setup time
  flat    802.4  262.8  876.1 v u_bankrow1/hold10474/A (HB4xp67_ASAP7_75t_L)
  flat     75.2  255.2 1131.4 v u_bankrow1/hold10474/Y (HB4xp67_ASAP7_75t_L)

The slack there is 262.6 ps by the view and 74.0 ps flat. The flat setup
miss of -62.7 ps is the same effect on ``cfg_key_col[1]``, which one
BUFx24 (``wire3787``) drives into all four copies. The pin sees 722.6 ps
after 240.4 ps of wire, and the input buffer then takes 152 ps:

::

  flat    393.3 1075.3 v u_bankrow2/input3/Y (BUFx4_ASAP7_75t_L)

The top's port budgets count from the register that ``at_mean_arrival``
chooses. Flat timing chooses it among the 21,238 registers of both levels,
and the views session among the top's own, so every path from or to a top
port moves by about 15 ps:

::

  flat    VIEWS reference clk u_bankrow2/u_rd0.u_xin_s8.data_out[105]$_DFF_P_/CLK at 461.8 ps
  views   VIEWS reference clk g_source[1].g_slot[3].u_station.u_rd0.data_out[12]$_DFF_P_/CLK at 476.3 ps

The model also has one clock-to-output arc for both checks and carries no
derate of the partition's own. That costs about 7 ps on ``scan_out``
(383.3 ps by the view, 390.1 ps flat), 6 ps of hold at ``xout`` and about
11 ps of hold at the lane inputs, where the view's hold constraint lacks
5% of the partition's 150 ps clock path. On the lane inputs' setup the
reference and the derate cancel.

The placements are clocked apart at both corners. The early arrivals at
the copies' clock pins are 202.4, 206.3, 221.9 and 227.8 ps at SS and
117.7, 120.2, 145.9 and 151.2 ps at FF, from ``u_bankrow0`` to
``u_bankrow3``. The top's registers average 476.7 ps at SS and 298.1 ps at
FF, against 448.3 ps and 263.6 ps for the registers of ``u_bankrow0``.

5. Budgets against flat
=======================

The time that each side uses in flat, at its worst over the four
placements, is given in the following table against the partition's
budgets. The partition's share is the period less the budget.

========  ===========  ===========  ===============  ===============  ==============  ==============
Class     Budget       Share of     Top uses (ps)    Partition uses   Earliest at FF  Needed at FF
          (ps)         partition                     (ps)             (ps)            (ps)
========  ===========  ===========  ===============  ===============  ==============  ==============
lane in   400          543          471.5 (0)        206.3 (3)        -15.7 (3)       -11.3 (3)
lane out  400          543          436.8 (3)        206.5 (3)        21.9 (3)        -8.3 (0)
xin       450          493          521.6 (0)        426.9 (1)        42.3 (3)        -28.4 (2)
xout      450          493          153.3 (0)        230.0 (3)        18.8 (3)        77.9 (0)
cmd       600          343          434.5 (2)        338.9 (2)        100.0 (0)       -14.4 (2)
cfg       450          493          495.7 (2)        547.8 (2)        176.9 (1)       -47.4 (0)
rst       600          343          358.0 (2)        276.3 (2)        153.6 (0)       -44.5 (0)
scan in   600          343          243.3 (0)        215.0 (0)        56.6 (3)        -35.3 (3)
scan out  450          493          715.0 (3)        178.7 (1)        40.0 (3)        -30.8 (0)
========  ===========  ===========  ===============  ===============  ==============  ==============

The number in parentheses is the placement. For an input, the earliest
arrival is what the top delivers and the needed time what the partition
needs. For an output the roles are reversed.

The top uses more than its budget on ``lane`` (by 72 ps), ``xin``
(72 ps), ``cfg`` (46 ps) and ``scan_out`` (265 ps), and the partition more
than its share on ``cfg`` (55 ps). On ``cmd`` the partition keeps 4 ps of
its 343 ps. For hold, the top delivers the lane inputs of ``u_bankrow3``
15.7 ps before the copy's mean clock arrival, against a budget of 0 ps,
and needs ``xout`` data up to 77.9 ps after it, while the partition
delivers it from 18.8 ps.

6. Proposals
============

The following changes are proposed for the views in
``flow/bankrow/views.tcl``:

* Set an input transition on the data inputs at the slew limit that the
  top must meet (320 ps at SS in the electrical check of vrf-signoff-1),
  keeping the clock port undriven. The single-valued constraints then
  include the first cell at that slew, and sign-off sees what flat sees on
  ``xin``, ``cmd``, ``cfg`` and ``rst`` as long as the top keeps its pins
  under the limit. The spine nets reach 590 to 810 ps now, with the top's
  routed repair rounds off.
* Until the views carry separate early arcs and the partition's derate,
  give the top's hold repair a margin of at least 12 ps at partition pins
  (its routed margin is 3 ps).

The following budgets are proposed for ``signoff/bankrow.toml`` and the
partition's func constraints. A maximum that the table above cannot
support is left as it is.

========  ============  ===========  ===========================================================
Class     Max now       Proposed     Reason
          (min now)     (min)
========  ============  ===========  ===========================================================
lane      400 (0)       500 (0)      Top 472, partition 206 of 443; hold by clock balance below
xin       450 (0)       450 (35)     Top 522 needs the spine slews repaired first
xout      450 (0)       450 (0)      The top must meet the minimum by clock balance
cmd       600 (0)       480 (90)     Top 435, partition 339 of 463
cfg       450 (0)       450 (170)    Top and partition exceed the period together
rst       600 (0)       480 (145)    Top 358, partition 276 of 463
scan in   600 (0)       480 (50)     Top 243, partition 215 of 463
scan out  450 (0)       750 (0)      Top 715 in func mode, partition 179 of 193
========  ============  ===========  ===========================================================

The ``cfg`` keys need a driver of their own for each copy at the top,
since one BUFx24 cannot bring four copies' pins under the slew limit. The
minimum delays are 5 ps below what the top delivers in every placement.
The partition session then shows which hold buffers they make unnecessary,
as given in the following table, for one copy.

=====  =====  ========  ==========  ==========  ===========
Class  Pins   Buffers   Min delay   Removable   More needed
=====  =====  ========  ==========  ==========  ===========
xin    600    1,895     35          1,895       0
cmd    83     297       90          297         0
cfg    6      1         170         1           0
rst    1      5         145         5           0
scan   1      4         50          4           0
lane   288    1,096     -25         0           382
=====  =====  ========  ==========  ==========  ===========

A buffer counts as removable when the pin's worst hold path keeps the
flow's 6 ps routed margin without it. A lane minimum of -25 ps would cost
382 BUFx2 a copy. The lane and ``xout`` hold are better served at the top
by balancing the partition branch and the register trees at FF as well as
at SS in ``flow/vrf/cts.tcl``, which now leaves the south copies about
30 ps late at FF and the top's registers 34 ps after those of
``u_bankrow0``.

7. Not checked
==============

None of the proposals has been run through either flow. How repeaters on
the spine nets would change the top's time and the minimum delays that it
delivers is not known, so the ``xin`` budget stays open until then. Setup
at FF, hold at SS and the shift mode were not compared. The flat sessions
read the top's constraints only, so the macros carry 5% in place of the
partition's 10% there, which does not touch port paths. The flat slack of a
pin is taken at the first cell behind it, which leaves out the short wire
from the pin to that cell.

8. Second run on vrf-final-4 (flat-vs-views-2)
==============================================

The same script ran on the final netlists, SPEF and timing views of
bankrow-signoff-8 and vrf-final-4, straight from ``build/``, without a
list of pins:

::

  WORK=$H/cmpv TOP_NETLIST=build/vrf/vrf.v BLOCK_NETLIST=build/bankrow/bankrow.v \
    SPEF_PATTERN=build/LEVEL/LEVEL_CORNER.spef BLOCK_LIBERTY_PATTERN=build/LEVEL/LEVEL_CORNER.lib \
    bash scripts/compare_views.sh

The worst slack of each class is given in the following table, in ps.
Differences over 10 ps are flagged.

=====  ==========  ========  ========  =======  =======  =======  =======  ===========
Class  Copy        Setup     Setup     Diff     Hold     Hold     Diff     Flag
                   views     flat               views    flat
=====  ==========  ========  ========  =======  =======  =======  =======  ===========
lane   u_bankrow0  282.7     277.8     -4.9     33.6     29.2     -4.5
lane   u_bankrow1  291.0     285.8     -5.2     38.7     23.7     -15.0    hold
lane   u_bankrow2  294.4     286.2     -8.2     28.8     7.6      -21.1    hold
lane   u_bankrow3  290.4     281.8     -8.5     32.0     11.0     -21.0    hold
xin    u_bankrow0  332.6     301.2     -31.3    119.1    114.1    -5.0     setup
xin    u_bankrow1  331.3     309.7     -21.6    110.5    103.7    -6.8     setup
xin    u_bankrow2  368.3     333.5     -34.8    91.6     85.4     -6.2     setup
xin    u_bankrow3  348.5     307.3     -41.2    96.4     92.0     -4.4     setup
xout   u_bankrow0  583.3     572.5     -10.8    12.0     7.7      -4.3     setup
xout   u_bankrow1  597.1     586.5     -10.6    11.9     7.7      -4.1     setup
xout   u_bankrow2  611.9     605.9     -5.9     20.1     15.3     -4.8
xout   u_bankrow3  615.4     609.7     -5.7     16.2     11.1     -5.1
cmd    u_bankrow0  433.9     410.2     -23.8    118.2    113.6    -4.6     setup
cmd    u_bankrow1  438.2     417.0     -21.2    111.2    105.8    -5.4     setup
cmd    u_bankrow2  319.8     290.7     -29.1    165.3    161.5    -3.8     setup
cmd    u_bankrow3  318.1     290.6     -27.5    167.1    162.5    -4.6     setup
cfg    u_bankrow0  372.8     331.2     -41.6    72.5     76.1     3.5      setup
cfg    u_bankrow1  384.0     342.2     -41.8    64.6     67.7     3.1      setup
cfg    u_bankrow2  290.2     245.6     -44.6    117.5    129.9    12.4     setup, hold
cfg    u_bankrow3  295.9     251.3     -44.6    114.1    126.1    12.0     setup, hold
rst    u_bankrow0  588.6     557.1     -31.5    98.6     94.6     -4.0     setup
rst    u_bankrow1  536.8     513.6     -23.2    124.9    116.3    -8.6     setup
rst    u_bankrow2  413.3     379.0     -34.3    193.2    187.6    -5.7     setup
rst    u_bankrow3  411.5     378.0     -33.4    194.9    189.0    -5.9     setup
scan   u_bankrow0  156.5     152.4     -4.1     46.7     41.1     -5.7
scan   u_bankrow1  165.3     160.1     -5.2     55.8     50.2     -5.6
scan   u_bankrow2  77.8      57.7      -20.1    56.1     49.9     -6.2     setup
scan   u_bankrow3  45.0      25.8      -19.2    51.0     44.8     -6.2     setup
=====  ==========  ========  ========  =======  =======  =======  =======  ===========

Every class meets setup and hold flat in all four placements: the least
flat setup is +25.8 ps (scan into ``u_bankrow3``) and the least flat hold
+7.6 ps (lane into ``u_bankrow2``). The setup differences of run 1 from
input slew are much smaller, since the top now buffers its long nets at
placement; views stay optimistic by 20 to 45 ps on cfg, cmd, rst and xin,
with 245 ps or more of flat slack left on each. The lane hold difference of
the south placements (-21 ps) is the class that run 1 traced to the
reference register of the port budgets and a hold constraint without
derate; it was not traced again.

The budget table of the same run shows the top using more than its share
on lane inputs (456 to 464 ps against 400 ps) and on scan inputs (602 to
726 ps against 600 ps) in all four placements, while the partition uses
203 ps and 180 to 192 ps of its share; the total meets the period with the
flat slack above. The budgets in ``signoff/bankrow.toml`` are therefore
not shown valid for lane and scan inputs, and were not changed, since the
partition is signed off with them.

9. Third run on the rebuilt levels (flat-vs-views-3)
====================================================

The same script ran on bankrow-signoff-9, whose partition was built with
the budgets of Portulaca-VRF Specification, section 9.3 and views written
at 320 ps of input slew for setup, and on vrf-final-7, the top placed and
routed on those views with its clock tree balanced at SS and FF (commit
cb9cd38). It ran three times: with the views of record (flat-vs-views-3),
with views that also carry the partition's own derate (3d, written by the
views script of commit e92b712 into a scratch folder from the same
database), and with the ECO partition of eco-8 and its views of record
(3e). Each run took about 4 min 30 s.

::

  WORK=$H/cmpv3 TOP_NETLIST=build/vrf/vrf.v BLOCK_NETLIST=build/bankrow/bankrow.v \
    SPEF_PATTERN=build/LEVEL/LEVEL_CORNER.spef BLOCK_LIBERTY_PATTERN=build/LEVEL/LEVEL_CORNER.lib \
    bash scripts/compare_views.sh

The differences of views against flat (flat less views, in ps, the worst
and the least over the four placements) are given in the following table.

=====  =================  =================  =================  =================  =================  =================
Class  Setup, run 3       Hold, run 3        Setup, run 3d      Hold, run 3d       Setup, run 3e      Hold, run 3e
=====  =================  =================  =================  =================  =================  =================
lane   +71.1 to +71.3     -21.6 to -16.5     +97.4 to +97.6     -17.1 to -16.5     +75.3 to +75.6     -17.1 to -11.5
xin    +23.6 to +37.3     -4.7 to +2.0       +41.1 to +55.0     +3.0 to +9.8       +23.9 to +37.8     -6.5 to +1.2
xout   -7.6 to -5.2       -6.3 to -5.7       -7.6 to -5.2       -6.3 to -5.7       -7.9 to -5.6       -5.4 to -4.8
cmd    +31.5 to +42.3     -8.1 to -3.9       +57.2 to +67.3     -0.7 to +3.4       +32.6 to +42.9     -7.0 to -4.1
cfg    +13.6 to +19.6     -5.7 to +16.5      +48.2 to +54.2     +4.4 to +26.6      +25.3 to +28.0     -6.5 to +17.4
rst    +35.0 to +50.3     -6.8 to +1.4       +55.9 to +71.2     +1.7 to +10.1      +35.5 to +50.5     -7.0 to +1.1
scan   +40.9 to +57.2     -23.0 to -5.6      +58.2 to +74.5     -15.3 to -5.6      +46.0 to +62.2     -26.8 to -4.9
=====  =================  =================  =================  =================  =================  =================

Setup by the views is now pessimistic on every input class, by 14 to
98 ps, because of the 320 ps input slew; run 2 had them 20 to 45 ps
optimistic. ``xout`` setup stays within 8 ps.

The hold differences over 10 ps on the lane inputs and on the scan inputs
of the north placements were traced on the worst pin,
``u_bankrow0/lane_wr_strb[20]``. The top's input delay at its port counts
from the register that ``at_mean_arrival`` chooses, among the 21,000
registers of both levels in a flat session and among the top's own in a
views session, and the top's own are later since its trees were balanced
(316.8 ps against 300.9 ps at FF, 505.9 ps against 487.3 ps at SS), so in
flat every path from a top input port starts 15.9 ps earlier at FF. The
rest was the view's hold arc, which lacked the partition's own derate,
since ``write_timing_model`` leaves the derates out by design: 99.1 ps in
the view against 110.9 ps from the flat path (its inner clock of 161.5 ps
at 1.05 and inner data of 55.6 ps at 0.95). With the derate written into
the arcs (run 3d) the view gives 109.2 ps, 1.7 ps from flat, and the lane
and scan hold differences less the 15.9 ps of reference are -1.2 to +1.4
ps. The reference shift makes flat timing 15.9 ps more pessimistic for
hold and 18.6 ps more optimistic for setup on paths from the top's input
ports than the top's sign-off, whose reference is the one that the top's
port budgets name; the lane and scan setup slack is 95 ps or more flat.

The budget table gives each side's use at its worst placement against the
budgets, in ps, without and with the ECO.

=============  =====  ================  ================  =====  ===============  ================  ================  ===============
Ports          Max    Top uses (3)      Partition (3)     Min    Earliest (3)     Top uses (3e)     Partition (3e)    Earliest (3e)
=============  =====  ================  ================  =====  ===============  ================  ================  ===============
lane in        500    461.5 (1)         279.4 (0)         0      0.9 (0)          462.3 (3)         282.6 (0)         1.2 (0)
xin            450    422.1 (1)         144.7 (2)         55     69.8 (2)         427.0 (1)         141.8 (2)         73.2 (2)
cmd            480    435.3 (3)         293.5 (2)         65     65.6 (0)         435.6 (3)         294.7 (2)         69.0 (0)
rst_n          480    373.6 (2)         185.5 (2)         55     60.1 (0)         377.9 (2)         179.2 (2)         63.4 (0)
cfg            350    277.8 (3)         465.0 (1)         15     17.4 (0)         284.2 (3)         468.7 (0)         20.9 (0)
scan_in        760    717.4 (3)         130.8 (2)         30     31.7 (0)         717.8 (3)         130.4 (2)         32.1 (0)
lane out       480    413.1 (0)         222.3 (0)         0      23.7 (0)         411.5 (0)         219.8 (0)         22.9 (0)
xout           450    231.9 (1)         232.3 (3)         0      21.2 (0)         226.9 (1)         243.4 (1)         23.1 (0)
scan_out       450    71.0 (0)          229.3 (2)         0      71.5 (0)         65.8 (0)          228.7 (2)         72.4 (0)
=============  =====  ================  ================  =====  ===============  ================  ================  ===============

Every class is within its maximum and its minimum in all four placements,
with and without the ECO. The smallest margins are those of the minimum
delays in the north placement ``u_bankrow0``: ``cmd`` 0.6 ps, ``lane`` 0.9
ps, ``scan_in`` 1.7 ps and ``cfg`` 2.4 ps. They are small by construction,
because the top adds hold delay only until the views' hold arcs are met,
and those arcs assume the minimum; the tree balanced at FF brought the
north placements' registers about 18 ps later against the top's, as the
specification estimated. The partition's own hold buffers on the inputs
are now 1,296 on the lane pins and one on ``rst_n``, against 1,895 on
``xin``, 297 on ``cmd`` and 1,096 on the lane pins in run 1.

Not compared: setup at FF, hold at SS and the shift mode. The top's
sign-off and ``make checks`` cover them.
