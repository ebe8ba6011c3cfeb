=======================================================
Run record: cells added after synthesis (cells-added-1)
=======================================================

1. Run
======

The whole design synthesizes to 79,326 standard cells (18,000 in each
partition copy and 7,326 in the top), and the routed databases hold 124,479
standard cells without taps, end caps, fill, macros and partition instances.
The specification's 79,330 also counts the four partition instances of the
top. Run cells-added-1 explains the difference of 45,153 cells level by
level.

``make check-added-cells`` ran ``scripts/count_added_cells.tcl`` on the
final databases of bankrow-signoff-4 (flow of commit 4dd7082) and
vrf-signoff-1 (commit 4b243b1), copied before the next runs replaced them.
Both levels took 15 s together. The synthesized netlists were read from
the build folders. Their stamps list the same RTL and synthesis scripts as
the two commits, and every synthesized name in the databases is found in
them.

2. Method
=========

Each cell of the final database is matched by instance name against the
synthesized netlist. A cell found there with the same master is kept, and
one with another master was resized or swapped. A cell that is not found
was added, and a synthesized cell that is not in the database was removed.
The count fails when more than a fifth of the synthesized names are
missing, since the netlist is then not the database's synthesis
(``make check-added-cells-bad`` pairs the partition's netlist with the
top's database and fails with 18,008 of 18,008 names missing).

Added cells are classified by their connectivity first and by their names
next:

* Clock tree: every cell reached from a clock port through buffers,
  inverters and clock gates, dummy loads included. The names then tell CTS
  buffers (``clkbuf_``), delay buffers (``delaybuf_``) and dummy loads
  (``clkload``) from the flow's own buffers (``macro_clock_root_buffer``,
  the macro clock buffers, ``partition_clock_root``, the partition branch
  ``u_bankrowN_clock_K``, its delay stages and the register tree delays
  ``clk_register_delay_K`` and ``axi_clk_register_delay_K``).
* Tie cells, by their master type.
* Hold buffers (``hold``), by what they drive. Each tree of hold buffers
  starts at a net driven by another cell. It counts as shift when every
  sink is a scan input (SI, a partition's ``scan_in`` or ``scan_out``) or a
  scan enable, as func when none is, and as both otherwise.
* Port buffers (``input``, ``output`` and the scan port buffers of the
  stitching scripts), each on a net with a port.
* Slew and load repair (``wire``, ``load_slew``) and the repair inside
  timing-driven global placement (``place``). The 1,075 ``place`` buffers
  appear with the same count in the ``global_place.odb`` of a later run of
  the same partition flow.
* Setup repair (``rebuffer``, ``split``).

A leaf is the net on a register's clock pin, and the gated clock of a leaf
is the clock gate output or clock port above it.

3. Results
==========

The added cells of each level are given in the following table. The
partition is counted once, and the design column holds four partitions and
the top.

=========================================  ========  ========  ========
Added cells                                bankrow   vrf       design
=========================================  ========  ========  ========
Clock tree, CTS buffers                       661       385     3,029
Clock tree, CTS delay buffers                  18        19        91
Clock tree, CTS dummy loads                   473       272     2,164
Clock tree, the flow's own buffers              9        38        74
Hold buffers, func                          3,703     3,748    18,560
Hold buffers, func and shift                  651         6     2,610
Hold buffers, shift                         1,645       165     6,745
Port buffers                                2,095     3,299    11,679
Slew and load repair                        1,100       594     4,994
Setup repair                                    0         2         2
Tie cells                                       0        28        28
Not classified                                  0         0         0
Total                                      10,355     8,556    49,976
=========================================  ========  ========  ========

The synthesized cells that changed or went are given in the following
table.

=========================================  ========  ========  ========
Synthesized cells                          bankrow   vrf       design
=========================================  ========  ========  ========
Scan swap, DFFHQNx1 to SDFHx1               4,636     2,733    21,277
Resized                                        82     1,646     1,974
Removed                                     1,205         3     4,823
=========================================  ========  ========  ========

The partition's removed cells are the 1,204 fanout buffers of synthesis,
which ``remove_buffers`` takes out before placement, and the tie on
``scan_out``. The top lost the buffer that drove ``scan_out[4]`` from a tie
and its two synthesized ties, which ``repair_tie_fanout`` replaced by 28.
With 79,326 + 49,976 - 4,823 = 124,479 the count accounts for every cell.

Hold buffers are 27,915 of the 49,976 added cells. The report splits them
as follows for the partition:

::

  Mode   Hold sinks by launch                sinks   passed
  func   from an input port                   1952     3298
  func   registers on one leaf                   0        0
  func   registers on other leaves             676      819
  func   to a macro or block                    21       21
  shift  registers on one leaf                   0        0
  shift  registers on other leaves            1429     2190

  Scan links by leaf          links    with hold hold buffers
  one gated clock               698           26       26
  one leaf                     1916            0        0
  two gated clocks             2021         1403     2164

A buffer passed counts once for every sink behind it. The top's hold trees
start mostly at partition outputs (1,582 sinks, 3,372 passed), which are
the paths from ``xout`` to the stations.

4. Findings
===========

No hold buffer at either level lies on a path whose launch and capture
registers share a leaf.

The partition's scan chain crosses between gated clocks on 2,021 of its
4,636 links, because it is stitched by place in strips. Those links carry
2,164 of the 2,190 hold buffers on scan links, while the 2,614 links inside
one gated clock carry 26. Several buffers in series on a short link are
common: 356 links under 2 um carry two or more. For example, the link from
``u_rd1.u_lane_s9.data_out[245]`` to ``u_rd0.u_pass_s7.data_out[53]`` is
0.27 um long and has three hold buffers, and the 0.46 um link from
``g_bank[0].u_bank.u_write_s6.data_out[64]`` to
``g_bank[1].u_bank.bypass_hit_s4[0]`` has six.

Every ``xin``, ``cmd`` and ``lane`` input of the partition has hold buffers
on its worst hold path (600, 83 and 288 pins, with 1,895, 297 and 1,096
buffers). The cause is the minimum input delay of 0 ps from the registers'
mean clock arrival, while the gated registers behind these pins are
clocked later than that mean. For example, ``xin_rd0_data[166]`` passes an
HB4xp67 and three BUFx2 before its register.

391 of the partition's hold buffers are HB4xp67_ASAP7_75t_L, a cell that
the kit settings keep out of repair (``*xp*``). The routed repair rounds
run without ``set_cell_limits``, so the resizer chose the kit's hold cell
there. They passed routing and DRC in bankrow-signoff-4.

The top's 3,748 func hold buffers sit mostly behind the partitions'
``xout`` pins. At FF the stations are clocked about 65 ps after the
registers of ``u_bankrow0`` (see the run record flat-vs-views-1).

5. Proposals
============

The proposals keep the function as it is. Their expected effects are given
in the following table, for the design. They are estimates, and none has
been run through the flow.

=================================================  ==========  ===============
Proposal                                           Cells now   Expected change
=================================================  ==========  ===============
A. Scan chain stitched by gated clock              6,580       about -6,400
B. Minimum input delays on ``xin`` and ``cmd``     8,768       -8,768
C. Station clocks balanced at FF                   3,748       not estimated
D. HB cells in place of buffers in series          14,628      up to -8,712
=================================================  ==========  ===============

A. The partition has 45 gated clocks (44 clock gates and ``clk``), which
are known from the netlist before the tree is built. A chain that visits
them one at a time, in strips within each, crosses a gated clock 44 times
in place of 2,021. At the present rate of about one buffer per crossing,
the 1,645 shift buffers of a copy fall to about 50. The 651 buffers that
also drive functional loads keep that part. The longer stitch wire that
this order takes was not measured.

B. The top delivers every ``xin`` input at least 42 ps and every ``cmd``
input at least 100 ps after the partition's mean clock arrival at FF, in
all four placements. With minimum input delays of 35 ps and 90 ps, the
partition alone at FF keeps its 6 ps routed hold margin on every such pin
without the hold buffers of its worst path (2,192 a copy). The minimum
delays must be derived again after the top repairs its spine slews, which
changes the wire delay that they include.

C. The top balances its register tree and the partition branch at the slow
corner only. At FF the stations need data from ``xout`` up to 78 ps after
the mean arrival of the copy's registers, while the partition delivers it
from 19 ps. Balancing at both corners would let most of these buffers go.

D. Of the partition's 5,999 hold buffers, 3,657 sit in 1,479 trees with
two or more in series. An HB4xp67 gives about 30 ps at FF against 12 to
14 ps for a BUFx2. HB cells are kept out for pin access, and HB4xp67 costs
52 ps at SS and far more behind a slow slew (255 ps at 800 ps in
flat-vs-views-1). After A and B, few series remain.

The CTS dummy loads (473 a copy and 272 at the top) and the timing-driven
placement's 1,075 buffers a copy were not examined further. Port buffers
stay, because sign-off asks for a buffer at each switching port.

6. Not checked
==============

The expected effects rest on the worst hold path of each pin and on the
present rate of buffers per crossing. No flow run has tested them, and the
stitch wire of proposal A and the top's hold after proposal C were not
estimated. The classification relies on the resizer's names for the
kinds other than the clock tree and the port buffers, whose nets were
checked.

6. Second count (cells-added-2)
===============================

``make check-added-cells`` ran on the final databases of bankrow-signoff-9
(budgets with minimum input delays, scan chain by gated clock, commit
f87a6a2) and vrf-final-7 (placed and routed on its views, commit cb9cd38),
both in the build folder, in 14 s. The added cells by kind are given in the
following table against cells-added-1. The design column holds four
partitions and the top.

=========================================  ================  ================  ================
Added cells                                bankrow (1 / 2)   vrf (1 / 2)       design (1 / 2)
=========================================  ================  ================  ================
Clock tree, CTS buffers                    661 / 639         385 / 387         3,029 / 2,943
Clock tree, CTS delay buffers              18 / 26           19 / 13           91 / 117
Clock tree, CTS dummy loads                473 / 435         272 / 270         2,164 / 2,010
Clock tree, the flow's own buffers         9 / 11            38 / 49           74 / 93
Hold buffers, func                         3,703 / 1,720     3,748 / 2,587     18,560 / 9,467
Hold buffers, func and shift               651 / 15          6 / 10            2,610 / 70
Hold buffers, shift                        1,645 / 92        165 / 215         6,745 / 583
Port buffers                               2,095 / 2,095     3,299 / 3,299     11,679 / 11,679
Slew and load repair                       1,100 / 1,104     594 / 5,339       4,994 / 9,755
Setup repair                               0 / 0             2 / 0             2 / 0
Tie cells                                  0 / 0             28 / 28           28 / 28
Total                                      10,355 / 6,137    8,556 / 12,197    49,976 / 36,745
=========================================  ================  ================  ================

The partition lost 4,218 added cells, 4,172 of them hold buffers. Its scan
chain now crosses between gated clocks on 44 links, which carry 14 hold
buffers (2,164 on 2,021 links before), and the minimum input delays took
the hold buffers behind ``xin`` and ``cmd`` out: the partition's hold trees
from input ports now reach 578 sinks, the lane inputs, against 1,952. The
top's hold buffers fell by 1,107, mostly behind ``xout``, since its
stations are now clocked together with the partitions at FF. The top's
slew and load repair grew by 4,745 cells because cells-added-1 counted
vrf-signoff-1, before the repeaters on nets over 100 um (Portulaca-VRF
Specification, section 6.6); against vrf-final-6 the top has 111 cells
more (19,584 against 19,473).

The placed cells of the whole design, without taps, fill and macros, are
given in the following table against the requirements' estimate.

=============================  ===========================  ==============================
Level                          vrf-final-6, bankrow-s.-8    vrf-final-7, bankrow-signoff-9
=============================  ===========================  ==============================
Partition, one copy            27,048                       22,932
Top                            19,473                       19,584
Design (four copies and top)   127,665                      111,312
=============================  ===========================  ==============================

The design has 111,312 placed standard cells and 32 macros against the
requirements' estimate of about 95,000, 17% over it. Synthesis gives
about 79,400 cells (18,000 per partition and about 7,400 at the top); the
rest are port
buffers (11,679), hold buffers (10,120), clock tree cells (5,163) and slew
and load repair (9,755).

7. Third count (cells-added-3)
==============================

``make check-added-cells`` ran on the final databases of release-4's
partition (commit a4777b3, bankrow-signoff-14) and of its top after the
flavour step (vrf-flavour-1, commit d4da1f7), in a folder of its own, with
the classifier of commit c86d5af, which counts the top's ``branch_hold``
cells as hold buffers (before it, those 15 cells were of no known kind, which now fails
the count). The added cells by kind are given in the following table
against cells-added-2.

=========================================  ================  ================  ================
Added cells                                bankrow (2 / 3)   vrf (2 / 3)       design (2 / 3)
=========================================  ================  ================  ================
Clock tree, CTS buffers                    639 / 392         387 / 69          2,943 / 1,637
Clock tree, CTS delay buffers              26 / 23           13 / 13           117 / 105
Clock tree, CTS dummy loads                435 / 0           270 / 0           2,010 / 0
Clock tree, the flow's own buffers         11 / 179          49 / 161          93 / 877
Hold buffers, func                         1,720 / 1,555     2,587 / 2,755     9,467 / 8,975
Hold buffers, func and shift               15 / 6            10 / 12           70 / 36
Hold buffers, shift                        92 / 23           215 / 205         583 / 297
Port buffers                               2,095 / 2,095     3,299 / 3,299     11,679 / 11,679
Slew and load repair                       1,104 / 1,423     5,339 / 5,296     9,755 / 10,988
Setup repair                               0 / 0             0 / 0             0 / 0
Tie cells                                  0 / 0             28 / 28           28 / 28
Total                                      6,137 / 5,696     12,197 / 11,838   36,745 / 34,622
=========================================  ================  ================  ================

The dummy loads are gone at both levels, and the merged gated trees moved
the leaf buffers from the tree builder's count to the flow's own (the
partition's 150 ``gated_leaf`` buffers and its macro branch, the top's
station leaves). The partition's slew and load repair grew by 319 cells,
with the first routed round's 330 slew and capacitance misses of release-4
(section 2 of ``release_run_4.rst``). The design has 109,269 placed
standard cells without taps and fill (22,511 in each partition copy and
19,225 in the top) and 32 macros, against 111,312 in cells-added-2 and the
requirements' estimate of about 95,000.

Release 1.4 (run release-5, ``release_run_5.rst``) repeats the final
DEFs of both databases counted here byte for byte, so the count holds for
release 1.4; it was not run again on release-5's folder.
