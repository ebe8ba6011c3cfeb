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
port-1 macro of bank 3 the VSS strap crosses the halo edge, and the VDD
strap (x 45.26 to 45.57 um) lies wholly inside the halo, 0.17 um past the
row end at 45.09 um.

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
M5) more, 124 on the VDD strap at x 18.41 um and 126 on the VSS strap at
x 45.03 um, and none fewer; pdngen lengthens the M2 rail by 0.10 to 0.21
um under each new via. Power was 76.8 mW in both.

The fix is partial. The VDD strap west of the port-1 macros of banks 1
and 3 lies inside the row halo and has no rail via there in either grid,
so those rows still draw their VDD current over 5.1 um of rail from the
strap at x 40.01 um: the remaining VDD worst (0.842 %) is that spot. An
M5 offset chosen by the rail length from each row end (about 0.45 um
instead of 0.75 um) would bring both nets within 0.5 um of those row ends;
it was not probed. The new stacks sit in the strip where the macros' pins
escape, and in the probe database they lie on or beside the wires of 209
signal nets, which were not routed again; routability and pin access are
judged by the next full run.

3. Fix
======

Commit 8ad8273 defines the macro grid without a halo. The probe does not
show the new vias against the signal routing (the signal wires were not
routed again), so DRC and LVS are judged by the next full run of the
partition (bankrow-signoff-8).
