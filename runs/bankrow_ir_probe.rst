=====================================================
Run record: partition IR drop, probe of the macro grid
=====================================================

1. Run
======

bankrow-signoff-7 failed only its IR drop: VDD 1.179 % and VSS 1.137 %
against the partition's 1.0 % share, at the row ends west of the port-1
macros of banks 2 and 3 (x 17.9 and 44.7 um, y 107.5 um), where the macro
clock buffers sit.

The voltage along the VDD rail at y 107.73 um falls steadily from x 16.2
to 17.9 um (0.6941 to 0.6917 V), so the row end drew its current over the
rail from a strap about 5 um away. The M5 pairs lie at a pitch of 5.4 um;
the pair nearest that row end (VSS at x 18.03, VDD at 18.41 um) crosses
the row end at x 18.36 um, that is the edge of the macro's row halo. The
macro grid was defined with that halo on the macro's sides, and pdngen
drops the core grid's rail vias inside a macro grid's halo, so the VDD
strap of that pair had no via to the rails beside the macro. West of the
port-1 macro of bank 3 both straps of the pair cross the halo edge.

Probe ir-probe-1 (commit 61dc1dc's flow, database of bankrow-signoff-7,
run by hand in a scratch folder): the supply wires of the routed database
were taken out and the grid stage's commands run again on it, once as
committed (base) and once with no halo on the macro grid (h0). Signal
wires, placement and power are those of the signed-off database, so the
two differ only in the grid. ``signoff run --only power,ir`` ran on each
with a copy of the partition's configuration that names the probe
database.

2. Result
=========

==========  ============================  ============================
Grid        VDD drop                      VSS drop
==========  ============================  ============================
base        1.178 %, 8.25 mV at the       1.136 %, 7.95 mV at the
            bank 2 macro clock buffer     bank 3 macro clock buffer
h0          0.842 %, 5.89 mV at the       0.781 %, 5.46 mV at input85
            bank 3 macro clock buffer     (74.76, 58.32)
==========  ============================  ============================

The base run gives the figures of bankrow-signoff-7, so the probe's
method adds no error of its own. The h0 grid has 250 via stacks (M2 to
M5) more, all on straps that cross a row end beside a macro, and none
fewer. Power was 76.8 mW in both.

3. Fix
======

Commit 8ad8273 defines the macro grid without a halo. The probe does not
show the new vias against the signal routing (the signal wires were not
routed again), so DRC and LVS are judged by the next full run of the
partition (bankrow-signoff-8).
