===========================================================
Run record: partition budgets, ninth and tenth bankrow runs
===========================================================

1. Run 9
========

The partition was rebuilt from its floorplan with the budgets of
Portulaca-VRF Specification, section 9.3 (commit f87a6a2, views of
ba61bd1): new maxima from flat-vs-views-2, minimum input delays on
``xin``, ``cmd``, ``rst_n``, ``cfg`` and ``scan_in`` in func and shift
mode, the scan chain stitched one gated clock at a time, an M5 offset
chosen by the longest rail run from the row ends beside the macros, and
routed rounds that aim 4 ps over the hold target in up to four rounds.
``make bankrow-final NUM_CORES=8`` took 80 min, 75 of them in detailed
routing with three routed rounds (0 router markers),
and ``make bankrow-views`` 82 s. ``signoff run signoff/bankrow.toml -j 8``
then ran whole beside the ECO's flow (bankrow-signoff-9).

The changes of the flow's own figures are given in the following table,
against bankrow-signoff-8.

=========================================  ===================  ===================
Figure                                     bankrow-signoff-8    bankrow-signoff-9
=========================================  ===================  ===================
Hold buffers from the clock tree stage     5,405                1,700
Placed cells (sign-off)                    27,048               22,932
Scan chain, Manhattan stitch length        7,689 um             12,811 um
Scan chain, links between gated clocks     2,021                44
Mean register latency (views), SS and FF   224.3, 135.2 ps      238.2, 144.6 ps
=========================================  ===================  ===================

2. Result of run 9
==================

The verdict was ``SIGNOFF FAIL bankrow (not signed off): 27 passed;
failed: ir, record``. Every timing, clock, electrical, layout, DRC, LVS,
bench, gate simulation and mutant check passed:

::

  slack setup/func/SS     0.062791 ns, scan_in to g_bank[3].u_bank.g_port[1].u_data_s5.data_out[61]$_DFF_P_/SI
  slack hold/func/SS      0.008467 ns, scan_in to g_bank[3].u_bank.g_port[1].u_data_s5.data_out[61]$_DFF_P_/SI
  slack hold/func/FF      0.010002 ns, u_wr.lane_data_s1[43]$_DFF_P_/QN to u_wr.u_command_s2.data_out[43]$_DFF_P_/D
  slack hold/shift/FF     0.010002 ns
  clocks port_skew/func/SS/clk 0.03686 ns (at most 0.04715)
  clocks slew/func/TT     31.499 ps (at most 60)
  FAIL  ir  drop/VDD: 1.0254 % (at most 1), 7.18 mV at input574 (74.763, 37.53)
            drop/VSS: 1.1664 % (at most 1), 8.17 mV at input575 (74.763, 37.26)

The ``record`` check compares the run's figures with those recorded in
``runs/signoff.csv`` by bankrow-signoff-8, and failed on the cell area
(3,301 against 3,612 um2) and the setup slack, which the new budgets were
meant to change; it passes once a run records its figures.

The IR drop failed at the spine edge. The new offset search (4.05 um)
took the nearest M5 pair 5.2 um away from the input buffers along the
spine edge, where the offset of runs 7 and 8 (0.75 um) had kept it
3.1 um away, because its score counted only the row ends beside the
macros and not those at the core's edges.

3. Fix
======

The offset search now counts every row end, at the macros and at the
core's edges. Its best offset is then 0.75 um again, with its longest run
of 5.08 um at the known spot west of the port-1 macros of banks 1 and 3,
where the VDD strap lies past the row end. A row end more than 4 um from
a strap of one net gets a strap of that net of its own beside it: one VDD
strap at x 44.514 um. The placement of the strap keeps 0.2 um from the
pair's straps, since pdngen left out a strap placed 0.084 um from one
without a message.

The probe ir-probe-2 took the routed database of bankrow-signoff-8 (the
0.75 um grid), removed its supply wires and ran the new grid commands on
it, then ``signoff run --only power,ir`` on a copy of the configuration
that names the probe database:

=========  ==========================  ==========================
Net        bankrow-signoff-8           ir-probe-2
=========  ==========================  ==========================
VDD        0.851 %, macro clock        0.743 %, clock buffer at
           buffer west of bank 3's     (69.93, 59.13)
           port-1 macro
VSS        0.778 %, input85            0.778 %, input85
=========  ==========================  ==========================

The VSS figure, which the extra strap does not touch, repeats the
signed-off one, so the probe adds no error of its own. The probe does not
show the new strap against the signal routing; DRC and routing are judged
by run 10.

4. Run 10
=========

The partition was rebuilt from its floorplan with the grid fix of section
3 (commit 3227295) and views that carry the partition's own derate (commit
90d6aea), in a second checkout of the same commits with its own build
folder, since the top and the ECO were still reading run 9's database;
the result was then put in place of run 9's folder, where every stage's
content stamp matched. ``make bankrow-final bankrow-views NUM_CORES=8``
took 98 min, 75 of them in detailed routing, part of it beside two
sign-off runs.

::

  [INFO FLW-0021] M5 pairs at offset 0.75 um, 0.59 um from macro edges, longest rail run 5.08 um
  [INFO FLW-0024] VDD strap at 44.514 um for the row end at 45.090 um, 5.08 um from the pair's strap

``signoff run signoff/bankrow.toml -j 8 --record`` ran whole
(bankrow-signoff-10) and gave ``SIGNOFF FAIL bankrow (not signed off): 27
passed; failed: clocks``. The IR drop passed at VDD 0.718% and VSS
0.730%, with setup +64.3 ps and hold +8.8 ps, DRC, LVS and routing clean.
The miss:

::

  FAIL  clocks  slew/func/TT: 65.326 ps (at most 60), g_bank[0].u_bank.u_write_s6.data_out[51]$_DFF_P_/CLK; 9 of 4636 pins over

Those registers hang on one leaf of the gated clock of
``g_bank[0].u_bank.u_write_s6``, whose leaf buffer the tree builder left
far from them. The clock tree stage split off 2 of them onto a buffer of
their own (``FLW-0072``), and the routed wires did the rest: the spread of
register clock arrivals grew from 81 ps at the tree stage to 107 ps after
detailed routing at SS. The same leaf was the worst of bankrow-signoff-8
at 53.5 ps, so the class is marginal in every placement of the flow, and
runs 8, 9 and 10 differ in it with the placement. Those nine registers lie 30 um
from their leaf buffer, within the 40 um reach beyond which the clock tree
stage gives registers a buffer of their own. Commit 4cefcf5 sets the
reach to 25 um. The clock tree stage alone, run again on this run's
placement, then gave those nine registers their buffer, with 15 far groups
in all instead of 2, and a spread of register clock arrivals at SS of
94 ps against 81 ps; the partition was not routed with it.

The figures of the three runs are given in the following table.

==================================  ===================  ===================  ===================
Figure                              bankrow-signoff-8    bankrow-signoff-9    bankrow-signoff-10
==================================  ===================  ===================  ===================
Verdict                             PASS                 FAIL (ir, record)    FAIL (clocks)
Setup at SS, hold (sign-off)        +41.6, +6.1 ps       +62.8, +8.5 ps       +64.3, +8.8 ps
IR drop VDD, VSS (limit 1.0%)       0.851%, 0.778%       1.025%, 1.166%       0.718%, 0.730%
Clock slew at TT (limit 60 ps)      53.5 ps              31.5 ps              65.3 ps
Port skew at SS (limit 47.2 ps)     30.3 ps              36.9 ps              42.1 ps
Placed cells                        27,048               22,932               23,048
Power on the workload               76.8 mW              75.4 mW              75.4 mW
==================================  ===================  ===================  ===================
