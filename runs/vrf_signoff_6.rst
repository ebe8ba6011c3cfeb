=======================================================
Run record: top on the budgeted partition (vrf-final-7)
=======================================================

1. Run
======

The top was rebuilt from its floorplan on the views of bankrow-signoff-9
(budgets with minimum delays, views at 320 ps of input slew with a slew
limit on every input) with the clock tree of commit cb9cd38: the four
partition clock pins hang on a trunk down the spine and four branches of
two stages each, and the delay stages of the partitions and of the
register trees are chosen where the worse of SS and FF is nearest.
``make vrf-final VRF_THREADS=8`` ran beside the ECO's flow (7 threads) and
took 77 min, 59 of them in detailed routing. The detailed route peaked at
17.3 GB, beside the ECO's at 13.2 GB.

The clock tree stage reported the following arrivals at the partitions'
registers (clock pin plus the mean latency inside, from the views) against
the top's own ``clk`` registers:

::

  [INFO FLW-0037] partition trunk of 2 stages to (101.3, 160.5) um, branches of 2 stages up to 98.1 um
  [INFO FLW-0031] partitions' registers at 469.6 to 471.0 ps (slow)
  [INFO FLW-0031] partitions' registers at 290.0 to 291.1 ps (fast)
  [INFO FLW-0032] clk registers at 478.9 ps against 470.3 ps after 4 delay stages (slow)
  [INFO FLW-0032] clk registers at 295.5 ps against 290.6 ps after 4 delay stages (fast)

The four copies lie within 1.4 ps of each other at both corners, and the
top's registers 7.8 to 9.2 ps after them at SS and 4.4 to 5.5 ps at FF,
one delay stage's rounding. In vrf-final-6 the south copies were clocked
about 27 ps after the north ones at FF on extracted wires.

2. Result
=========

``signoff run signoff/vrf.toml -j 4`` ran whole (vrf-signoff-6) and gave
``SIGNOFF FAIL vrf (not signed off): 29 passed; failed: levels``. The one
miss is the partition's own run, bankrow-signoff-9, which failed its IR
drop:

::

  FAIL  levels
        fail bankrow: build/signoff/bankrow/report.json says FAIL

Every other check passed. The figures are set against vrf-signoff-5 in the
following table.

==================================  ======================  ======================
Figure                              vrf-signoff-5           vrf-signoff-6
==================================  ======================  ======================
Setup at SS                         +52.4 ps                +50.5 ps
Hold at FF                          +11.9 ps                +11.5 ps
Port skew at SS (limit 47.2 ps)     24.0 ps                 18.9 ps
Clock slew at TT (limit 60 ps)      32.2 ps                 35.5 ps
IR drop VDD, VSS (limit 2.0%)       0.98%, 1.05%            0.97%, 1.03%
Power on the workload               342.0 mW                336.2 mW
Top cells                           19,487                  19,584
Router markers, DRC, LVS            0, pass, pass           0, pass, pass
==================================  ======================  ======================

The worst hold path is ``u_bankrow0/xout_wr_data[102]`` into its station,
and the worst setup path ``cmd_rd1_valid`` into a clock gate enable, as in
run 5. The flat comparison of the same databases is flat-vs-views-3.

3. Not run
==========

The top was not placed and routed again on the views of a partition with
the IR fix of the tenth partition run (run record of the ninth and tenth
bankrow runs, section 3); the clean build of every level does that.
