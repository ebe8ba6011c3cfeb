===============================================================
Run record: power breakdown of release-4 (power-breakdown-2)
===============================================================

1. Run
======

``scripts/power_breakdown.tcl`` (``make power-breakdown``, the method of
power-breakdown-1) was run on the folders of bankrow-signoff-14
(release-4's partition, commit a4777b3) and vrf-signoff-12 (release-4's
top after the flavour step, commit d4da1f7), each 1 thread. Release-4 is
the fourth ``make signoff`` from a clean checkout and not a release
(``release_run_4.rst``). Both totals equal their sign-off runs' (71.647
and 315.38 mW). Release 1.4 (run release-5, ``release_run_5.rst``)
repeats both final DEFs byte for byte and its sign-off steps read the
same totals, so the table holds for release 1.4; the breakdown was not
run again on release-5's folders.

2. Table
========

The power of each level by group, release 1.3 (power-breakdown-1) against
release-4, in mW. The top's column is its own cells; the top's total adds
four partitions at their own run's figure.

======================  ===========  ===========  ==============  ==============
Group                   bankrow 1.3  bankrow r-4  vrf's own 1.3   vrf's own r-4
======================  ===========  ===========  ==============  ==============
Macros                  46.805       45.719       --              --
Clock buffers           6.551        5.144        4.453           2.434
Clock gates             0.079        0.313        0.086           0.083
Dummy loads             0.821        0            0.346           0
Register clock pins     5.567        5.405        3.281           3.290
Register data           5.691        5.104        2.953           2.944
Hold buffers            0.772        0.611        0.749           0.792
Port buffers            1.914        1.413        2.969           2.488
Repeaters               0.032        0.096        15.556          12.551
Repair buffers          2.583        3.126        0.001           0.001
Logic                   4.757        4.717        4.161           4.204
Total                   75.573       71.647       34.555          28.788
Level total             75.573       71.647       336.849         315.376
======================  ===========  ===========  ==============  ==============

The partition saved 3.93 mW (5.2%) and the top 21.47 mW (6.4%), 15.7 of it
in the four partitions and 5.77 in the top's own cells.

3. Where it came from
=====================

Partition, by change of power-breakdown-1's plan:

* Macro clock gates in the SRAM wrapper: 1.09 mW less in the macros
  (46.805 to 45.719), since the ports are enabled in about 98% of the
  workload's cycles; the ICGx5 gates carry the 25 fF pins' switching
  (clock gates 0.079 to 0.313).
* No dummy loads (0.821), the merged gated trees (150 ``gated_leaf``
  BUFx8 for up to 24 registers, 1.281 mW) and the three-leg macro branch:
  clock buffers 6.551 to 5.144.
* RVT registers: register data 5.691 to 5.104, clock pins 5.567 to 5.405.
* BUFx2 port buffers: 1.914 to 1.413.
* Repair buffers grew by 0.543 mW: the first routed round of release-4 read
  330 slew and capacitance misses (52 in release-3), and its repair sized
  and added buffers (1,374 cells against 1,087).

Top's own cells:

* Exchange nets repaired with BUFx2 to BUFx4f (commit bf39bc3) in place
  of the BUFx12, BUFx10 and BUFx6f of release 1.3 on paths with 340 to
  560 ps of slack: repeaters 15.556 to 12.551, 11.277 mW of it in 4,557
  BUFx4f.
* No dummy loads (0.346) and merged station trees (111 ``gated_leaf``
  BUFx8, 1.247 mW): clock buffers 4.453 to 2.434.
* BUFx2 output port buffers: 2.969 to 2.488.

4. Largest contributors of release-4
====================================

Partition: the macros 45.719 mW; AO21x1 of the crossbars 2.277 mW (6,923
cells); BUFx2 repair buffers 2.209 mW (1,029); the exchange-in, read data,
lane and exchange-out register groups 1.06 to 1.32 mW each (about 512
registers each); 150 ``gated_leaf`` BUFx8 1.281 mW; 1,114 BUFx2 output
port buffers 0.992 mW.

Top: 4,557 BUFx4f repeaters 11.277 mW; 1,536 station read registers
3.487 mW; 1,611 INVx2 2.807 mW; 864 station write registers 1.877 mW;
2,084 BUFx2 output port buffers 1.685 mW.

5. The script's tables
======================

Partition (bankrow-signoff-14), first lines of the script's output:

::

   power breakdown of so_bankrow at TT on the workload, mW
   group                cells  internal    sw_pin   sw_wire   leakage     total
   macros                   8    44.557     0.038     0.093     1.031    45.719
   clock_buffers          594     2.771     1.478     0.893     0.002     5.144
   clock_gates             60     0.083     0.227     0.003     0.000     0.313
   clock_dummy_loads        0     0.000     0.000     0.000     0.000     0.000
   register_clock                 5.405                                   5.405
   register_data         4636     3.149     0.948     1.006     0.001     5.104
   hold_buffers          1584     0.384     0.116     0.110     0.001     0.611
   port_buffers          2093     0.551     0.612     0.248     0.001     1.413
   repeaters               51     0.022     0.014     0.059     0.000     0.096
   repair_buffers        1374     0.400     1.158     1.566     0.001     3.126
   logic                12119     1.990     1.066     1.654     0.007     4.717
   total                                                                 71.647

Top (vrf-signoff-12):

::

   power breakdown of so_vrf at TT on the workload, mW
   group                cells  internal    sw_pin   sw_wire   leakage     total
   macros                   4     0.000     0.000     0.000     0.000     0.000
   clock_buffers          243     1.121     0.860     0.453     0.001     2.434
   clock_gates             42     0.047     0.027     0.009     0.000     0.083
   clock_dummy_loads        0     0.000     0.000     0.000     0.000     0.000
   register_clock                 3.290                                   3.290
   register_data         2749     1.935     0.541     0.461     0.007     2.944
   hold_buffers          2972     0.423     0.210     0.157     0.001     0.792
   port_buffers          3297     1.155     1.184     0.147     0.003     2.488
   repeaters             5189     3.024     0.779     8.740     0.008    12.551
   repair_buffers         109     0.000     0.000     0.000     0.001     0.001
   logic                 4624     0.421     0.652     3.128     0.003     4.204
   total                                                                 28.788
