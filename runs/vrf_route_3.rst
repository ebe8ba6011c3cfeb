=================================================
Run record: first routed top on the new floorplan
=================================================

1. Run
======

vrf-route-3 took the top from its floorplan to detailed route on the
partition of bankrow-signoff-4 (M6 tracks 4 nm higher at both levels),
with the flow of commit a616ab8. Global route ended without overflow, and
the detailed route without markers; its passes ran down as the following
lines give.

::

  [INFO DRT-0199]   Number of violations = 4950.
  [INFO DRT-0199]   Number of violations = 1814.
  ...
  [INFO DRT-0199]   Number of violations = 0.

The first detailed route on the old tracks had stopped at 3,002 markers,
1,332 of them rect-only on M6 (``vrf_global_route.rst``).

2. Timing on extracted wires
============================

The first routed repair round read the following slacks on the extracted
top, with the partitions' timing views:

::

  detail_route_round1 slow   setup worst    -18.7 ps  total      -56.2 ps
  detail_route_round1 slow   hold  worst    -83.4 ps  total   -67654.8 ps
  detail_route_round1 fast   hold  worst    -76.2 ps  total  -117712.0 ps
  round 1: 778 slew and capacitance misses

At global route the same design read +46.0 ps of setup and +3.6 ps of hold.
The worst hold path runs from a partition's exchange-out pin into a
station register. The partition's clock pin is reached at 67 ps, but the
station register's clock arrives at 320 ps, through a register tree whose
root and leaf buffers took 66 ps and 64 ps on their routed nets:

::

  20.3   20.6   66.4  154.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
   9.6   15.1   63.5  266.9 ^ clkbuf_leaf_10_clk/Y (BUFx8_ASAP7_75t_L)
         9.3    1.1  320.1 ^ g_source[2].g_slot[2].u_station.u_rd1.data_out[24]$_DFF_P_/CLK

The first reading blamed the register tree, whose trunk nets carry mostly
coupling capacitance in the spine (14.4 of 17.5 fF on ``clknet_0_clk``).
The cause was elsewhere. The clock tree's delay buffers and the partitions'
clock branches (``partition_clock_root``, ``u_bankrowN_clock_1`` to ``_3``)
drive nets named like the buffers themselves. A SPEF read by name then
leaves those nets without parasitics, so each partition's clock pin was
timed as reached at 67 ps over ideal wires, while the station registers got
their full routed tree. Sign-off found the same 29 nets without parasitics,
and its Verilog reader stopped on the duplicated names:

::

  fail SS: 29 of 21284 loaded nets have no or partial parasitics (unrouted or open?): partition_clock_root, u_bankrow0_clock_1, ...
  ERROR: Cannot add cell `\axi_clk_register_delay_1' because a signal with the same name was already created

The final stage now gives every such net a suffix before it writes the
database, the netlist and the parasitics. With the names apart, the same
routed top reads the following slacks (final stage, vrf-final-1):

::

  final slow   setup worst     73.2 ps  total        0.0 ps
  final slow   hold  worst     15.4 ps  total        0.0 ps
  final fast   hold  worst    -12.5 ps  total    -2789.3 ps

3. Repair round
===============

The round, misled by the missing parasitics, added or resized 5,090 cells
for hold and slew and routed 9,558 nets again. The detailed router's first
pass then reported 45,583 markers, and the run was stopped. The routed
repair rounds of the top were turned off for the run that reached GDS
(vrf-final-1). They read the same misnamed nets, so they come back once the
clock tree names its nets apart from its buffers, as the partition's tree
already does; the 12.5 ps of hold at FF is theirs to mend.
