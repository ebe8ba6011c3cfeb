======================================
Run record: fourth sign-off of bankrow
======================================

1. Run
======

``signoff run signoff/bankrow.toml -j 5 --record`` ran whole on the
partition rebuilt with the fixes that run 3 called for: M5 straps of
0.312 um, a hold margin of 6 ps in the routed rounds, and the M6 tracks
4 nm higher for the top's mirrored placements. The flow was that of commit
4dd7082.

2. Result
=========

The checks are set against run 3 in the following table.

=============================================  ================  ================
Check                                          Run 3             Run 4
=============================================  ================  ================
ir                                             FAIL, VSS 1.001%  PASS, 0.875%
slack (setup, hold)                            +39.0, +2.9       +34.1, +6.2
clocks                                         PASS              FAIL, 3 pins
electrical                                     PASS              FAIL, 3 pins
routing, drc, lvs, parasitics, power           PASS              PASS
=============================================  ================  ================

The verdict was ``SIGNOFF FAIL`` on two checks, with 25 passed:

::

  fail slew/func/TT: 67.273 ps (at most 60), g_bank[1].u_bank.u_write_s6.data_out[74]$_SDFF_PN0_/CLK; 3 of 4636 pins over
  fail slew/func/SS: 3 pins over; worst g_bank[0].u_bank.u_write_s6.data_out[22]$_DFF_P_/D 0.3829 ns (at most 0.32)

Both lie at the bank write registers (``u_write_s6``) of the tiles. The
wider straps slowed the detailed route (its first pass ended with 9,629
markers against 8,310) and the routed repair rounds changed 412 and then
10 cells. The second round left three slew misses, which no later round
repaired, since the flow runs two.

3. Next
=======

A third routed round, or a last slew repair after the second, and a clock
buffer nearer the three write registers. Both change the partition, so
they wait for the next partition run together with the top's findings.
