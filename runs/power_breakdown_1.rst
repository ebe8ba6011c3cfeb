===========================================================
Run record: power breakdown of release 1.3 (power-breakdown-1)
===========================================================

1. Method
=========

Sign-off measures power at TT on the final netlist with its extracted
parasitics and the activity of the workload, simulated on that netlist.
``scripts/power_breakdown.tcl`` reads the same inputs from a sign-off
run's folder (database, TT parasitics, port loads and activity), so its
totals are that run's. It was run on release-3's sign-off folders of
``bankrow`` and ``vrf`` (commit 7b03621, release 1.3).

Every cell is put in one group. The clock network is every buffer,
inverter and clock gate reached from a clock port; one whose output
drives nothing is a dummy load that the tree builder added for balance.
A register's internal power is split by holding every pin but its clock
still: what is left is the clock pin's share, the rest goes with data.
Switching power is counted at the driver of each net and split between
the load pins and the wire in proportion to their capacitance. Hold
buffers are the ``hold*`` and ``branch_hold*`` cells and every HB cell,
port buffers the ``input*`` and ``output*`` cells, repeaters the
``wire*`` and ``max_length*`` cells of the long-wire repair, repair
buffers the other buffers and inverters that the flow added, and logic
the synthesized cells.

2. Partition
============

The script gave the following table for one partition (mW).

::

   group                cells  internal    sw_pin   sw_wire   leakage     total
   macros                   8    45.646     0.038     0.091     1.031    46.805
   clock_buffers          687     3.404     2.140     1.006     0.002     6.551
   clock_gates             44     0.049     0.028     0.002     0.000     0.079
   clock_dummy_loads      435     0.820     0.000     0.000     0.002     0.821
   register_clock                 5.567                                   5.567
   register_data         4636     3.363     1.026     1.291     0.012     5.691
   hold_buffers          2110     0.515     0.149     0.108     0.001     0.772
   port_buffers          2093     1.047     0.615     0.250     0.003     1.914
   repeaters               16     0.007     0.006     0.018     0.000     0.032
   repair_buffers        1087     0.314     1.074     1.194     0.001     2.583
   logic                12115     1.980     1.090     1.679     0.007     4.757
   total                                                                 75.573

The macros' 46.8 mW is internal power of their clock pins: the macro's
Liberty gives 1.345 pJ for every edge of ``rclk`` and of ``wclk``,
enabled or not, which is 2.85 mW a pin at 1.06 GHz. The clock network
(tree buffers, gates, dummy loads and the registers' clock pins) draws
13.0 mW, 45% of the 28.8 mW that the partition's own cells draw. Its
largest parts are the trees below the 44 clock gates, where the tree
builder hangs 6 to 10 registers on each leaf buffer (56 BUFx12 for the
512 read data registers), and the 435 dummy loads. The largest contributors outside the clock are the
crossbars' AO21 cells (2.31 mW) and the read data, exchange and lane
registers (1.1 to 1.5 mW for each group of about 512).

In the workload the read ports are enabled in 98.5% of the cycles and
the write port in 96.5% (``ren_in`` and ``wen_in`` of the activity), and
34 of the 4,636 registers never change, which draw 0.05 mW. Clock
gating by data therefore has nothing left to take, except at the macro
clock pins.

3. Top
======

The script gave the following table for the top's own cells (mW). The
partitions are counted in their own run, at 75.57 mW each.

::

   group                cells  internal    sw_pin   sw_wire   leakage     total
   clock_buffers          450     2.626     1.266     0.560     0.002     4.453
   clock_gates             42     0.047     0.027     0.011     0.000     0.086
   clock_dummy_loads      270     0.345     0.000     0.000     0.001     0.346
   register_clock                 3.281                                   3.281
   register_data         2749     1.932     0.541     0.473     0.007     2.953
   hold_buffers          2790     0.397     0.191     0.160     0.001     0.749
   port_buffers          3297     1.639     1.173     0.153     0.004     2.969
   repeaters             5236     5.936     0.818     8.788     0.015    15.556
   repair_buffers         113     0.000     0.000     0.000     0.001     0.001
   logic                 4624     0.420     0.731     3.007     0.003     4.161
   total                                                                 34.555

The spine's repeaters draw 15.6 mW, of which 8.8 mW is the switching of
the wires they drive and 5.9 mW their own internal power. Of the 5,236
repeaters, 1,813 are BUFx12, 942 BUFx10 and 2,352 BUFx6f. On release
1.3's routed top (SS, sign-off parasitics), 5,100 of them lie on paths
with 340 to 560 ps of setup slack, so they are far larger than timing
needs. The 1,611 inverters that restore the stations' polarity (logic,
2.68 mW) drive the first stretch of the same wires. The station
registers draw 5.4 mW and their 324 BUFx12 tree buffers 3.3 mW.

4. Candidates measured
======================

Each candidate was measured on release 1.3's databases before a change,
at the stage where it acts. The partition's clock trees were built again
from release-3's scan chain database (ctsv trials, 4 threads each), and
their clock power read at TT with placement parasitics, clocks alone
(cts-power-trial-1). The top's trees were built again from release-3's
scan database, and its placement from release-3's grid database, in the
same way (vrf-cts-power-trial-1, vrf-place-power-trial-1).

=======================================  ==========================  ==============  ==========
Candidate                                Measured on                 Saving (mW)     Taken
=======================================  ==========================  ==============  ==========
No dummy loads, partition                clock tree (7.56 mW)        1.21            yes
Clusters of 40 within 60 um, partition   clock tree, with the above  2.52 in all     no (6)
Clusters of 30 or 20, partition          clock tree                  2.43, 2.16      no
Clusters of 30, no BUFx12, partition     clock tree                  2.58            no (1)
Buffer cap derate 0.3 or 1.0             clock tree, clusters of 40  2.66            no (2)
Macro clock gates                        macro pins' activity        1.13 (3)        yes
Input port buffers BUFx2, partition      final database, estimate    about 0.25      yes
Small gated trees, partition (5)         clock tree, clusters of 40  0.52            changed (6)
Output port buffers BUFx2, partition     final database, estimate    about 0.3       yes
Flops to RVT, partition                  final database              0.43            yes (6)
Clock tree to RVT, partition             final database              0.58            no (4)
Every cell to RVT, partition             final database              1.73            no (4)
No dummy loads, top                      clock tree (4.86 mW)        0.61            yes
Small gated trees, top (5)               clock tree, no dummy loads  1.78            yes
Exchange repeaters from BUFx2 to BUFx4f  placement (24.43 mW)        2.95            yes
Output port buffers BUFx2, top           estimate                    about 0.5       yes
=======================================  ==========================  ==============  ==========

(1) 2,438 hold buffers against 2,172, for 0.06 mW. (2) 344 more hold
buffers and 3 ps less setup slack, for 0.14 mW. (3) The read and write
clocks of each macro are idle in 1.5% and 3.5% of the cycles; the saving
is 2.85 mW a pin times those shares, less the gates' own power. (4) Kept
for later: each costs setup at both levels, and together they give less
than the clock tree changes. (5) Below a clock gate with at most 96
registers within 40 um, the tree builder's H-tree ends in leaves of 6 to
10 registers (9 BUFx12 for the 64 read data registers of a bank port, 9
to 13 for each station's 70 registers). The tree keeps its first buffer
and gets one BUFx8 leaf for every 32 registers: in the partition 97
buffers gave way to 33 (clock network 5.05 to 4.53 mW), at the top 310 to
93 (4.25 to 2.47 mW). The mean register latency moved by 0.6 ps in the
partition and 1.3 ps at the top. (6) Decided by the routed partition trial
and the clock tree trials that followed it (power-trial-1): the clusters
failed the clock check, the partition's gated trees now get their leaf
level with their latency kept, and the registers went to RVT to make up
the difference.

Clusters of 40 registers raised the mean register latency by 11.6 ps
at SS and added 269 hold buffers; the top's tree follows the partitions'
latency. The top's clusters did not change with the same settings, since
its gated nets (56 to 75 registers) are below the size at which the tree
builder clusters. The exchange repeaters moved the latest exchange-in
arrival from 271.3 to 283.3 ps at placement (ideal clocks), against the
450 ps ``xin`` maximum that release-3 used to 414.3 ps.

Hold buffers (0.77 mW in each partition, 0.75 mW at the top), the far
register buffers (0.12 and 0.08 mW) and the buffer on each side of a
partition boundary net are small against these, and were left as they
are apart from the port buffers' size.

5. Plan
=======

The goals are 72.0 mW for the partition and 320.0 mW for the top, so
each partition must save 3.6 mW, and the top 16.9 mW with the four
partitions counted in. From the table above:

=================================  =============  ==============
Change                             Level          Estimate (mW)
=================================  =============  ==============
Clock tree without dummy loads,    bankrow        -2.5
clusters of 40
Small gated trees                  bankrow        -0.5
Macro clock gates                  bankrow        -1.1
Port buffers BUFx2                 bankrow        -0.55
Partition                          bankrow        75.57 to 70.9
No dummy loads                     vrf            -0.6
Small gated trees                  vrf            -1.8
Exchange repeaters BUFx2 to x4f    vrf            -3.0
Output port buffers BUFx2          vrf            -0.5
Top's own cells                    vrf            34.56 to 28.7
Top with four partitions           vrf            336.85 to 312.3
=================================  =============  ==============

The Vt swap of registers and clock buffers (about 1.0 mW a partition)
stays the next step if a rebuilt level misses its goal. The macro clock gates are an RTL change:
the SRAM wrapper gates each macro clock pin with its port's enable, so
the function, latency and throughput are unchanged.

6. Hold margins of release 1.3
==============================

The three figures that fell in release 1.3 were traced in release-3's
reports.

* Top at FF, +4.1 ps, ``u_decoder.view_valid[2]`` into
  ``u_bankrow1/cmd_wr_valid``: the register is clocked at 285.3 ps, its
  QN, an INVx3 and a BUFx16f spine buffer bring the data to the pin at
  377.3 ps, and the partition's raised hold arc asks for 373.2 ps. The
  path has no delay cell. It met the repair's 10 ps margin on placement
  estimates, so the branch pass left it, and it lost the rest on the
  routed wires, where the routed stages repair only below 0 ps. In
  release 1.2 the shared HB4 at the register's output padded it.
* Crossing from ``axi_clk``, 7.3 ps at FF in func and in shift (flat
  timing), ``u_config.axi_status_clear[2]`` into
  ``u_config_apply.status[2]``: the capture register hangs on
  ``far_register_clock_10``, whose 41.5 ps between the tree buffer and
  the register clocks it at 337.0 ps against the launch at 253.7 ps
  (``axi_clk`` at its early source latency of 0), with an HB4 on the
  data. The flat shift figure is the same path. Both move with the far
  register groups of the top's tree.

7. Not measured
===============

The switching power of the spine's wires (about 12 mW with the
stations' inverters) follows their length and the workload's data, and
no change to either was tried. Leakage (1.06 mW a partition, 0.03 mW at
the top) was not a target.
