====================================
Run record: fourth sign-off of vrf
====================================

1. Run
======

The top was rebuilt by ``make vrf-final VRF_THREADS=4`` on the views of
bankrow-signoff-8, from its floorplan (synthesis was unchanged), with the
flow of commit c195a74 and the route fix stage of commit 0496fd7, which
was committed before that stage started. It is the first top of record
placed, routed and signed off on the same partition views. The changes
since vrf-signoff-3 are:

* far register groups of each clock net get a buffer of their own after
  the tree is built (``runs/vrf_clock_slew.rst``, probe C);
* the global route stage repairs hold to the routed rounds' margin of
  12 ps on its own parasitics;
* the route fix stage puts a blockage over each short with a partition
  obstruction before it routes the net again.

A trial of the same flow on the views of bankrow-signoff-7 (vrf-trial-4,
folder of its own) ran alongside to its route fix stage, where it was
killed by the machine's memory limit while the partition and this run
were routing; its detailed route ended at setup +47.7 ps, hold +12.0 ps
and 2 router markers, with 24 cells changed by its first routed round.

2. Flow figures
===============

The stages are given in the following table, with the flow's own figures
(setup at SS, hold at FF; placement estimates up to global route, then
extracted parasitics).

==============  ========  ========  =====================================================
Stage           Setup     Hold      Notes
==============  ========  ========  =====================================================
place           +20.2     --        15,737 top cells
cts             --        --        12 far register groups (54 registers); clk registers
                                    at 453.0 ps, the partitions' registers at 441.8 ps
repair          --        --        19,080 cells
global route    +45.1     +1.2      223 endpoints under 12 ps, 221 hold buffers, routed
                                    again; 0 overflow
detail route    +46.5     +11.9     round 1: hold -1.9 ps, 112 hold buffers, 224 nets
                                    routed again; round 2: nothing left; 5 router markers
route fix       --        --        3 attempts, 6 markers left
hold fix        +46.1     +11.9     nothing to do
final           +46.1     +11.9     19,413 top cells, 0.6% SLVT
==============  ========  ========  =====================================================

Detailed routing took 91 min with its rounds, the route fix 51 min.

Every router marker is an M6 short or spacing of a top wire with one of
the partition's M6 shapes (which the top places as its own blockages) in
the free strip, about 0.2 um wide, between those shapes and the edge of
``u_bankrow3`` at x 121.48 um. A blockage over each marker only moved the
wire along the edge.

3. Result
=========

``signoff run signoff/vrf.toml -j 8 --record`` ran whole on the final
database, after the pending rows vrf:slack, vrf:lvs, vrf:clocks and
vrf:levels were removed (a first whole run had failed only on those rows,
since nothing failed under them any more, and was stopped). The verdict
was ``SIGNOFF FAIL vrf: 28 passed; failed: routing``:

::

  fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: g_source[3].g_slot[2].u_station.rd0_out[7] and obstruction: at 121.468 78.036 um
  fail rules/Short/M6: 2 in .../routing/violations.txt: net8487 and obstruction: ... at 121.475 240.980 um, ... at 121.499 240.980 um

LVS (0 shorts, 0 of 24,858 nets open) and DRC (258 rules) pass on the GDS
with the partition's own layout, so the three markers are overlaps with
the abstract's merged shapes and not with metal. The figures are set
against vrf-signoff-3 in the following table.

==================================  ====================  ====================
Check                               vrf-signoff-3         vrf-signoff-4
==================================  ====================  ====================
Setup at SS (sign-off)              +58.0 ps              +44.5 ps
Hold at FF (sign-off)               -1.4 ps, 4 endpoints  +11.9 ps
Clock slew at TT (limit 60 ps)      85.5 ps, 44 pins      32.9 ps, 0 pins
Port skew at SS (limit 47.2 ps)     30.4 ps               26.4 ps
IR drop VDD, VSS (limit 2.0%)       0.87%, 1.05%          0.97%, 1.05%
Power on the workload               341.7 mW              341.9 mW
LVS                                 1 short               pass
DRC                                 pass                  pass
Routing                             pass                  3 markers (M6)
Levels                              partition FAIL        pass
==================================  ====================  ====================

4. Project checks
=================

``make -k check-scan-shift check-fourstate check-targets-layout
check-clock-slew check-flat-timing`` ran on the same databases. Flat
timing passes in every mode and corner: func setup +25.8 ps at SS, func
hold +7.0 ps at FF, shift hold +32.7 ps at SS and +9.1 ps at FF, over
51,647 endpoints with the four partition copies. The scan shift check
passes through all five chains (5,429, 5,345, 5,240, 5,240 and 39 flops).
The flat-vs-views table of this run is flat-vs-views-2
(``runs/flat_vs_views.rst``).

5. Route fix with edge strips (stopped)
=======================================

The route fix stage was run again with a blockage over the whole free
strip beside each partition M6 shape within 0.3 um of a partition edge,
except across the partition's M6 pins (496 blockages). Existing top wires
in those strips became 206 markers at the first iteration, and the router
stayed at 201 after three more; the run was stopped and the change was
not committed, and the databases of vrf-final-4 were put back. Such
blockages must exist before global routing, which needs a full top run.

6. Not run
==========

The top with the ECO partition (``signoff/vrf_eco.toml``), ``make
checks-eco``, ``make handoff`` and ``signoff run --release`` for the top
were not run on this layout, since the ECO did not route on the
partition of bankrow-signoff-8 (``runs/bankrow_eco.rst``, section 7).
