==========================================================
Run record: hold ECO of the top with the ECO partition
==========================================================

1. Miss
=======

On release-6's layout the top with the ECO partition gave ``SIGNOFF PASS``
(vrf-eco-signoff-12, hold +6.3 ps on the partition's views), but flat
timing across both levels missed hold at FF in func and in shift
(checks-eco-16):

::

  Startpoint: u_bankrow3/u_rd0.u_xout_s6.data_out[139]$_DFF_P_
  Endpoint: g_source[3].g_slot[2].u_station.u_rd0.data_out[3]$_DFF_P_
   23.0  369.2 v u_bankrow3/output1650/Y (BUFx2_ASAP7_75t_L)
          369.4   data arrival time
          370.8   data required time
          -1.4   slack (VIOLATED)

With the frozen partition the same path keeps +2.3 ps (checks-16). The
ECO rebuilt part of the partition's clock tree, and its exchange outputs
launch about 3.7 ps earlier at FF. The partition's FF views read
exchange-out hold 6.4 to 8.6 ps better than flat timing in each copy (the
budget check's comparison table), so the top's routed repair, which
stops once the views show no hold miss, left these station inputs at
+10.9 to +12 ps on the views and +2 to +5 ps flat.

2. Fix
======

The top with the ECO partition is no longer a copy of the top's database.
A stage on the top's routed database (``flow/vrf/eco_hold.tcl``, made by
``make vrf-eco``) first runs four flat sessions with the ECO partition
(func and shift, SS and FF, ``scripts/check_flat_timing.tcl``), which list
every endpoint under 5 ps of hold on a path from a register. Each top
endpoint on the list gets an HB1 delay cell beside its pin, stepped up
while the views gain less than flat timing lacks. The fillers are taken
out, the new cells are legalized with every other cell locked, only their
nets are routed again, and the fillers go back. An endpoint inside a
partition, or one that the largest delay cell cannot mend within the
setup margin, stops the stage.

On release-6's top the flat sessions found 14 endpoints under 5 ps at FF
(none at SS), all of them inputs of the stations of slot 2 fed by
``u_bankrow2`` and ``u_bankrow3`` and one of ``u_bankrow0``. The stage
added 14 HB1 cells, each worth 10.6 to 11.0 ps at FF on the views, routed
28 nets again in 36 minutes on 8 threads (38 markers in the first
iteration, none after the fifth), and wrote the database, DEF, netlist
and parasitics of ``build/vrf_eco``.

3. Results
==========

The figures before and after the stage are given in the following table.

===========================================  =============  ===============
Figure                                       Before         After
===========================================  =============  ===============
Flat hold at FF, func and shift (own check)  -1.4 ps        +5.0 ps
Flat hold at SS                              +19.5 ps       +19.5 ps
Flow's views hold at FF                      +10.9 ps       +11.5 ps
Flow's views setup at SS                     +15.5 ps       +15.5 ps
Top cells                                    19,399         19,413
===========================================  =============  ===============

The flat figures after the stage come from the same flat sessions on the
new netlist and parasitics, with the plain constraints, before sign-off.

Sign-off of the result, ``signoff run signoff/vrf_eco.toml -j 7``
(vrf-eco-signoff-13), compared its figures with vrf-eco-signoff-12's
record and passed every check:

::

  PASS  record       17 of 17 items passed, 0 s
  figures: ... power_mw=315.44 period_ns=0.943 setup_slack_ns=0.005489 hold_slack_ns=0.011482 ...
  SIGNOFF PASS vrf_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make checks-eco`` on it (checks-eco-17) passed scan shift, flat timing,
the M6 cover and the IR split, and failed the budget check on the lane
inputs alone, as before the stage:

::

  PASS  flat_timing  func/SS: setup 5.5 ps, hold 19.5 ps over 49855 endpoints, ...
  PASS  flat_timing  func/FF: setup 182.2 ps, hold 5.0 ps over 49855 endpoints, ...
  PASS  flat_timing  shift/FF: setup 4338.3 ps, hold 5.0 ps over 71558 endpoints, ...
  FAIL  budgets  3 misses: lane input u_bankrow1: top 500.7 of 500 ps; lane input u_bankrow2: top 502.8 of 500 ps; lane input u_bankrow3: top 507.6 of 500 ps
  PASS  ir:sum             0.62% bankrow + 0.98% vrf = 1.60% of the supply, limit 3.0%

Setup at SS fell from +5.9 to +5.5 ps on the path from ``rst_n`` to
``u_config.both_reset``, which the stage did not touch. Sign-off counts
that port's input delay from the register that it picks nearest the mean
clock arrival, and it picked
``u_decoder.g_read_register[1].u_view.data_out[20]`` in place of
``g_source[2].g_slot[1].u_station.u_rd1.data_out[32]``. The router's ECO
pass can move neighbouring wires, so the mean moves by a fraction of a
ps; this was not traced further.

4. Not checked
==============

The top with the frozen partition keeps +2.3 ps of flat hold at FF on the
same station inputs (checks-16) and was not changed. The stage's own
failure on an endpoint it cannot mend (inside a partition, or short of
the target with the largest delay cell) was not provoked on a bad input.
The top's models were not written again for the top with the ECO
partition. The stage ran in release-6's folder, not in a clean
``make signoff``.
