=====================================
Run record: third sign-off of bankrow
=====================================

1. Run
======

``signoff run signoff/bankrow.toml -j 6 --record`` ran whole on the
partition rebuilt at commit 00685c2. The changes since run 2 were M5
straps of 0.216 um, a hold margin of 3 ps in the routed rounds (whose
incremental global route now reports local overflow instead of stopping),
a slew and capacitance repair in those rounds, and a macro grid whose halo
covers only the macros' sides. The nine macro clock nets that run 2 found
without full parasitics were complete in this build; which change
completed them was not isolated.

Run 2 left power and IR unmeasured. A run on the rebuilt partition before
the last two fixes gave these two misses:

::

  slew/func/SS: 12 pins over; worst g_bank[2].u_bank.g_port[1].u_data_s5.data_out[41]$_DFF_P_/SE 0.3659 ns (at most 0.32)
  drop/VSS: 1.428 % (at most 1), 10 mV at g_bank[2].u_bank.g_port[0].u_data_s5.data_out[32]$_DFF_P_ (29.403, 75.06)

The slew misses were on a scan-enable net that the routed wires had made
longer than the tree's estimate. The VSS drop lay along one rail at
y 75.06 um, the rail of the row under the south tile row: its vias to the
M5 straps stood only at x 14.05 um and 41.05 um, because pdngen leaves out
core vias inside a macro grid's halo and the rail lies on the edge of the
0.54 um halo. With the halo on the macros' sides only, the rail has a via
at every M5 strap.

2. Result
=========

The checks are set against run 2 in the following table.

=============================================  ===========  ================
Check                                          Run 2        Run 3
=============================================  ===========  ================
routing, drc, lvs, electrical                  PASS         PASS
parasitics                                     FAIL         PASS
power                                          ERROR        PASS, 76.6 mW
ir                                             ERROR        FAIL, VSS 1.001%
slack (setup, hold)                            +48.1, +8.5  +39.0, +2.9
=============================================  ===========  ================

The verdict was ``SIGNOFF FAIL`` on ir alone: 26 checks passed. The drop
is 0.93% on VDD and 1.001% on VSS, both at the clock buffers of the
lane-side write exchange register (``u_wr.u_xout_s3``) by the spine edge,
in an M6 band, where the M5 straps carry the current to the M6 straps of
the zones on either side:

::

  fail drop/VSS: 1.001 % (at most 1), 7.01 mV at clkbuf_2_3__f_u_wr.u_xout_s3.gated_clk (70.902, 57.24)

The macros draw 46.8 mW of the 76.6 mW at TT on the workload, above the
3 mW a macro that the requirements assume, so the macro's Liberty was used
without power.macro_mw.

3. Next
=======

The M5 straps are widened to 0.312 um, the next width that the kit allows on M5, for the drop in the bands. Hold at
FF is +2.9 ps, which flat timing is expected to read a few ps worse inside
the partition, so the hold margin of the routed rounds rises from 3 ps to
6 ps. A margin of 20 ps in the tree's repair, tried first, stopped at the
repair's buffer limit (RSZ-0060, 9,417 buffers).
