==============================================================
Run record: the top's register trees against the partitions'
==============================================================

1. Miss
=======

The top of release-6 delivers the ``lane`` inputs of ``u_bankrow1`` to
``u_bankrow3`` at 502.5 to 509.4 ps against their 500 ps maximum
(checks-16). A lane input counts from the top register that sign-off picks
nearest the mean clock arrival of the top's registers, so the top uses the
offset between that mean and the copy's own registers' mean. The tree
stage chooses the fewest delay stages that end the top's mean at or after
the latest copy's registers at both corners, which on its placement
estimates put the top 24.0 ps after the copies at SS and 11.7 ps at FF,
about one stage (section 8.1 of the specification).

2. Measurement
==============

``scripts/clock_tree_means.tcl`` read the top's checkpoints of vrf-final-r6
at three stages, each with the wires of that stage, and gave the mean of
the top's ``clk`` registers and each copy's clock pin arrival plus the
partition's mean register latency from its views (tree-means-1). The
figures are given in the following table, in ps.

==================  ===========  ============  ===========  ============  =============  =============
Checkpoint, wires   Top at SS    Copies at SS  Top at FF    Copies at FF  Offset at SS   Offset at FF
==================  ===========  ============  ===========  ============  =============  =============
cts, placement      502.1        476.7-478.1   309.0        296.2-297.3   +24.0-+25.4    +11.7-+12.8
global_route, GRT   516.6        466.0-474.7   319.4        286.5-293.2   +41.9-+50.6    +26.2-+32.9
final, extracted    537.8        485.2-494.8   337.3        303.0-311.3   +43.0-+52.6    +26.0-+34.3
==================  ===========  ============  ===========  ============  =============  =============

The offset is set by global routing. With global-route parasitics the
top's register trees read 14.5 ps later at SS than on placement estimates,
and the copies' clock pins 3.4 to 10.9 ps earlier, and detailed routing
and extraction keep that offset within 2 ps. The tree stage models every
clock wire with the RC of M5 (``set_wire_rc -clock -layer M5``); on which
layers global routing put the two sides' clock wires was not read.

3. Consequence and fix
======================

The top's registers end about two stages after the copies at SS instead of
one, and the lane inputs lose the difference. One delay stage less (about
24 ps at SS and 14 ps at FF) would leave the top 18 to 27 ps after the
copies at SS and 11 to 20 ps at FF on this layout, still after them at
both corners, and the lane inputs near 484 ps. It costs the exchange
outputs about 14 ps of hold at the stations, which the top's hold repair
adds. The stage count could be chosen again on global-route parasitics
before detailed routing. This needs a new top layout from the tree stage
and was not run; the miss stays in ``signoff/pending``.

4. Trial
========

tree-trial-1 ran the top's tree and repair stages again on vrf-final-r6's
scan database, in a folder of its own, with an uncommitted change of
``flow/vrf/cts.tcl`` that lowered the register trees' target by 17.0 ps at
SS and 14.0 ps at FF (the shift of section 2 less about 1 ps). The stage
chose 4 delay stages for ``clk`` and 15 for ``axi_clk``:

::

  [INFO FLW-0032] clk registers at 477.6 ps against 461.1 ps after 4 delay stages (slow)
  [INFO FLW-0032] clk registers at 294.7 ps against 283.3 ps after 4 delay stages (fast)
  [INFO FLW-0033] slow  u_bankrow0 clock pin  233.6 ps, registers inside  478.1 ps,  +0.5 ps from the top's

On placement estimates the top's registers then lie 0.9 ps before to 0.5
ps after the copies at SS and 1.5 to 2.6 ps before them at FF; section 2
puts them 18 to 27 ps after at SS on global-route parasitics. The repair
stage stopped in the branch hold pass:

::

  [ERROR EST-0104] inconsistent parasitics state
  Error: repair.tcl, 24 EST-0104

``insert_buffer`` stopped there on a group of one load pin, in its
single-load path (``insert_buffer_before_load_cmd``). Release-6's branches
all had several pins, and the top's hold ECO, which inserts on single pins
after reading extracted parasitics, did not meet the error; its cause was
not traced further. Estimating the parasitics again before each insertion avoided the
error, but the pass had not ended after 30 minutes (80 s for the whole
stage in release-6), and the trial was stopped there. Neither change was
kept. The global route and the lane inputs of the new tree were not
reached.

A count on the trial's tree database, with the pass's own pin list and
margin, found 551 nets into partition inputs with a budget minimum under
the 10 ps hold margin, 529 of them with a single load (mostly ``xin``
branches from one station each), where release-6's pass put in 12 cells.

tree-trial-2 ran the same tree again with the branch hold pass changed so
that a cell for every load of a net goes after the net's driver
(``insert_buffer -net``), and a cell before some of a net's loads follows
a fresh estimate of the parasitics. Both changes are
``runs/tree_trial_2.patch`` (``git diff`` against commit ec09901); neither
is in the flow. The repair stage then passed and the global route ended
without overflow. The figures at global route are given in the following
table, against release-6's top.

========================================  ===============  ===============
Figure at global route                    vrf-final-r6     tree-trial-2
========================================  ===============  ===============
``clk`` delay stages                      5                4
Top registers after the copies at SS      +41.9 to +50.6   +19.1 to +28.1
Top registers after the copies at FF      +26.2 to +32.9   +13.2 to +20.1
Branch delay cells (repair stage)         12               554
Hold buffers added at global route        1,988            672
Top cells                                 19,249           18,190
Setup at SS, hold at FF                   +20.1, +3.9 ps   +43.4, +1.1 ps
Overflow                                  0                0
========================================  ===============  ===============

The top then ends about one stage after the copies at both corners on
global-route parasitics, as the tree rule intends, and the lane inputs
would lose about 22 ps less than on release-6's top, which puts their
worst delivery near 487 ps against the 500 ps maximum. The later partition
inputs cost 542 more branch cells, and the earlier stations need 1,316
fewer hold buffers. Run release-7 was then stopped, and tree-trial-2 went on to GDS in its
folder, with the top's detailed route on 14 threads in place of the
flow's 8. The figures of the routed trial against release-6's top are
given in the following table.

========================================  ===============  ===============
Figure of the routed top                  vrf-final-r6     tree-trial-2
========================================  ===============  ===============
Detailed route                            2 h 37 min, 8    1 h 09 min, 14
Flow's setup at SS, hold at FF            +15.5, +10.9 ps  +23.8, +11.9 ps
Top registers after the copies at SS      +43.0 to +52.6   +14.8 to +20.3
Top registers after the copies at FF      +26.0 to +34.3   +8.6 to +13.7
Sign-off setup, hold (timing alone)       +5.9, +10.9 ps   +16.5, +11.9 ps
Lane input, worst copy (max. 500 ps)      509.4 ps         475.0 ps
Least lane input change (min. 0 ps)       22.6 ps          7.1 ps
Top cells, SLVT among them                19,399, 11       18,295, 7
========================================  ===============  ===============

The top's registers end after the copies at both corners on extracted
wires. The sign-off figures are ``signoff run signoff/vrf.toml --only
slack`` on the trial (every slack item passed, setup on ``rst_n`` to
``u_config.both_reset`` as before), and the lane figures are
``make check-budgets`` with that run's resolved constraints, which passed
in all 36 classes and copies:

::

  PASS  budgets  36 classes and copies within their maxima and minima

The least margin on a minimum is 7.1 ps (lane inputs of ``u_bankrow0``,
22.6 ps on release-6's top), and on a maximum 25.0 ps (lane inputs of
``u_bankrow3``). Commit 4387d66 then put these changes into the flow, and the trial's
top became the head's; its whole sign-off, the top with the ECO
partition, the project's checks and the hand-off models are recorded in
``vrf_tree_adopted.rst``.
