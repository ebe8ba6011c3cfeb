===================================
Run record: third sign-off of vrf
===================================

1. Runs
=======

The top was built with four changes against vrf-signoff-2:

* each partition gets its own copy of the applied keys, placed beside its
  ``cfg_key`` pins (commit 544df2f, design review finding H);
* the top's register trees are delayed to the partition's mean register
  latency, which the partition's view stage writes beside each timing view
  (``bankrow_SS.latency``), in place of the midpoint of the view's shortest
  and longest tree paths (commit 544df2f);
* that target is taken after the register trees leave the clock port's net
  (commit 9de3fc3);
* a route fix stage reroutes the nets of any marker that the detailed
  route leaves (commit 41fdfef).

The runs are given in the following table.

===============  ==============================  =======================================
Run              Partition views                 Result
===============  ==============================  =======================================
vrf-final-3a     bankrow-signoff-6               GDS; signed off as vrf-signoff-3
vrf-final-3      bankrow-signoff-7               stopped in the first routed round's
                                                 detailed route, not converging
===============  ==============================  =======================================

vrf-final-3a ran in a build folder of its own, from the synthesis of
commit 544df2f through the detailed route, on 4 threads and 8 for
detailed routing. Its tree stage ran again after commit 9de3fc3 and its
route fix and final stages ran by their commands on its detailed-route
database, since that stage had started before commit e2f5c07 changed the
routed rounds (the change adds nothing where, as here, every round
changes cells). Its GDS was then streamed again with the layout of
bankrow-signoff-7, and the folder became ``build/vrf``.

vrf-final-3, the same flow on the views of bankrow-signoff-7, reached
global route with setup +56.9 ps and no overflow. The detailed route of
its first routed round ran for 58 min without converging (175 markers,
then 949 and 396 in later passes) while the ECO of the partition was
routing on the same machine, and it was stopped to leave time for sign-off.

``signoff run signoff/vrf.toml -j 5 --record`` (vrf-signoff-3) ran whole
on vrf-final-3a with the views, layout and abstract of bankrow-signoff-7.
The partition's pins in the two abstracts are identical. Its M6
obstructions differ by about 400 um2 of shapes outside those of the older
abstract, which the top's M6 routing did not see; drc and lvs of the merged
layout judge them.

2. Flow figures
===============

The flow's own figures of vrf-final-3a are set against vrf-final-2 in the
following table.

====================================  ===================  ====================
Figure                                vrf-final-2          vrf-final-3a
====================================  ===================  ====================
Worst setup at placement (SS)         --                   +171.6 ps
Partition registers, top registers    --                   446.7, 449.0 ps
at SS after the tree
Setup, hold at global route           --                   +62.8, -2.6 ps
Setup, hold after the routed rounds   -2.9, +10.6 ps       +49.2, +9.3 ps
Router markers after the rounds       0                    1, then 0 after
                                                           the route fix
Top cells (taps and fill aside)       21,262               19,275
====================================  ===================  ====================

Before commit 9de3fc3 the partitions' clock pins were measured with the
register trees still on the port net and read 237 to 246 ps, against 208
to 218 ps once the trees had their own delay chain. The top's registers
then ended 27 ps after the partition's (474 against 447 ps at SS).

The one marker after the routed rounds was a short on M6 between
``g_source[1].g_slot[2].u_station.rd1_out[9]`` and a partition obstruction
at (121.48, 240.13) um, the class of finding F5's single short. The route
fix stage released that net, and the router ended with no marker after
13 min.

3. Sign-off
===========

The verdict was ``SIGNOFF FAIL`` with 25 checks passed, ``lvs`` and
``clocks`` failed, and ``slack`` and ``levels`` open:

::

  fail hold/func/FF: -0.001446 ns (at least 0), u_bankrow3/xout_rd0_data[14] to g_source[3].g_slot[1].u_station.u_rd0.data_out[14]$_DFF_P_/D; 4 of 9448 endpoints miss, by 0.003102 ns in all
  fail shorts: 1 shorts: net4380 to the inside of u_bankrow0
  fail slew/func/TT: 85.543 ps (at most 60), u_inflight.write_valid[5]$_SDFF_PN0_/CLK; 44 of 2749 pins over
  fail bankrow: build/signoff/bankrow/report.json says FAIL

The figures are set against vrf-signoff-2 in the following table.

==================================  ===================  ====================
Check                               vrf-signoff-2        vrf-signoff-3
==================================  ===================  ====================
Setup at SS (sign-off)              -2.9 ps, 1 endpoint  +58.0 ps
Hold at FF (sign-off)               met                  -1.4 ps, 4 endpoints
IR drop VDD, VSS (limit 2.0%)       1.03%, 1.13%         0.87%, 1.05%
drc, routing, electrical            pass                 pass
lvs                                 pass                 1 short
clocks                              pass                 44 pins over 60 ps
                                                         at TT
equiv, rtl, structure               pass                 pass
Power on the workload               342.9 mW             341.7 mW
==================================  ===================  ====================

The hold misses are exchange-out paths of ``u_bankrow3`` into their
stations. The top's routed rounds repaired hold against the views of
bankrow-signoff-6 with a 12 ps margin; the views of bankrow-signoff-7 move
these paths by a few ps. The hold fix stage (``flow/vrf/hold_fix.tcl``)
reruns the rounds with the final views. Its first run, on this database,
added 376 hold buffers and resized cells in its first round and was
stopped in the route of that round to leave the machine to the ECO, so its
result is not known.

The short lies on ``net4380``, which the repeater ``wire4381`` (BUFx12, at
(85.27, 194.40) um) drives over ``u_bankrow0``. The top's M6 routing over
the partitions avoids the partition's M6 shapes as given by the abstract
that it was placed with, and the abstract of bankrow-signoff-7 has about
400 um2 of M6 shapes outside those of bankrow-signoff-6.

The clock slew misses were not traced. vrf-signoff-2 had none, and the top
clock tree of this run has fewer delay stages (4 against 6) for its lower
target.

4. Project checks
=================

The project's checks on the final netlists of vrf-final-3a and
bankrow-signoff-7 gave the following results.

===============  =====================================================================
Check            Result
===============  =====================================================================
flat_timing      fail: func/SS setup +38.5 ps, hold +3.3 ps; func/FF hold -6.2 ps (the
                 exchange-out paths of the slack row); shift hold +31.6 ps at SS and
                 +8.8 ps at FF
scan_shift       pass: 128 of 128 bits on the partition chain and on all five top chains
                 (5,429, 5,345, 5,240, 5,240 and 39 flops)
targets          pass: SLVT 0.5% of 126,507 cells, outline 76.25 x 150.12 um, channels
                 9.624 um, 36.6% of M6 tracks free
ir_split         pass: 1.18% bankrow and 1.05% vrf, 2.23% of the 3.0% rail limit
===============  =====================================================================

Flat setup went from -52.1 ps (vrf-signoff-2) to +38.5 ps with the key
copies, and the flat hold misses of vrf-signoff-2 on ``rst_n`` are gone
with the top's trees balanced to the partition's mean register latency.
The four-state check and the comparison of views against flat slack by
port class (flat-vs-views) were not run on these databases.
