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

The register tree was balanced to the partitions' insertion delay on
estimated clock wires, and its routed wires run about 100 ps slower. In
the extracted parasitics most of a trunk net's capacitance is coupling to
the signal wires beside it in the spine: 14.4 of 17.5 fF on
``clknet_0_clk`` and 19.4 of 24.4 fF on the 118 um M5 run from the port's
delay chain down the spine (``net3920``). The double-spacing rule that the
tree gives its nets, taken off before global routing to let the router
converge (``vrf_global_route.rst``), is what would have kept those
neighbours away; putting it back on the trunk nets alone is the next step.

3. Repair round
===============

The round added or resized 5,090 cells for hold and slew and routed 9,558
nets again. The detailed router's first pass then reported 45,583 markers,
and the run was stopped. The routed repair rounds of the top are off until
the register tree is built against routed wires, so that the top reaches
GDS and sign-off with its hold misses listed.
