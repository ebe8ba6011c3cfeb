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
Worst key path at placement (SS)      +6.6 ps              +496 ps or more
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

Section filled from the run's report below.
