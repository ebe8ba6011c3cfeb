================================
Portulaca-VRF Integration Notes
================================

1 Block
=======

The block ``vrf`` is the vector register file of one matrix-vector core, and the chip holds one per core.
It is a hardened hierarchy of four placements of the partition ``bankrow`` (``u_bankrow0`` to ``u_bankrow3``) on either side of a vertical spine, on a die of 202.554 um x 330.480 um (Portulaca-VRF Specification, section 6.5).
The spine holds the exchange stations, and a control strip at the north end holds the view decoder, the configuration registers and the reset logic.
The block has 3,357 signal ports (Portulaca-VRF Interface, section 1.1) and the supply pins ``VDD`` and ``VSS``.
Its behaviour at the ports is specified in Portulaca-VRF Interface, and the partition is integrated only inside ``vrf``.

The views described here are those of the top of release-6, with the reset repair of Portulaca-VRF Interface, section 8.4 (runs/release_run_6.rst).
Its partition is run release-6's clean build and gives ``SIGNOFF PASS``, and so does its top, placed, routed and signed off on that partition's views in release-6's build folder; no single ``make signoff`` from a clean checkout built them.
After sign-off the bypass was changed by an ECO on the routed partition (Portulaca-VRF Interface, section 4.1 Read after write).
The ECO partition gives ``SIGNOFF PASS``, and so does the top with it in all four placements. That top keeps the top's wires, since the two abstracts are equal, and adds a hold ECO of 14 delay cells that flat timing with the ECO partition called for (section 3.2).
The partition's port budgets of section 3.2 are met in every class but one: the ``lane`` input maximum is missed in three placements by up to 9.4 ps (section 3.2).
``signoff/pending`` lists that miss, the models' comparison with flat timing (section 10) and the missing clean build, and every figure below names the run that produced it.

2 Pin plan
==========

2.1 Top ports
-------------

The top's ports are placed as given in the following table, from the database of vrf-final-1.

=============================================  ==========================  =====  ==============================================
Ports                                          Edge                        Layer  Position
=============================================  ==========================  =====  ==============================================
``lane_*`` of lanes 0..3 and 8..11             west                        M4,    at the height of the partition pin that each
                                                                           M6     feeds or reads
``lane_*`` of lanes 4..7 and 12..15            east                        M4,    as on the west edge
                                                                           M6
``cmd_*``                                      north                       M5     west third of the spine
``clk``, ``axi_clk``, resets, ``scan_*``       north                       M5     middle third of the spine
``axi_*``                                      north                       M5     east third of the spine
``VDD``, ``VSS``                               M9 straps over the die      M9     section 7.1
=============================================  ==========================  =====  ==============================================

The lane pins of the two partitions on each side meet near the die's mid-height, and the core's lane logic for all sixteen lanes should face the middle of the west and east edges.

2.2 Partition pins and orientations
-----------------------------------

The partition has one pin plan, drawn on the master for the north-west place with the spine on its east edge.
Its pins are on every second track of M4 and M6, in the groups given in the following table, with heights as fractions of the partition height from the master's south edge.

===========================================================  ==========  ===========
Pins                                                         Edge        Height
===========================================================  ==========  ===========
``xin_rd*``, ``xout_wr_*`` (lane-side exchange)              spine       0.02..0.46
``cmd_*``, ``cfg_*``, ``clk``, ``rst_n``, ``scan_*``          spine       0.46..0.54
``xout_rd*``, ``xin_wr_*`` (bank-side exchange)              spine       0.54..0.98
``lane_*``                                                   lane        0.02..0.48
===========================================================  ==========  ===========

The same master serves all four placements (R0, MY, MX and R180, Portulaca-VRF Specification, section 6.2).
MY turns the spine edge to the west, where the spine lies for the east column, and keeps every height.
MX and R180 turn the partition upside down, so the lane halves of the two partitions of one column meet at the die's mid-height, and each vertical exchange net runs from one partition's bank half to the other's lane half.
The control group is centred on mid-height with ``clk`` at its middle, so ``clk`` is at the same place on the partition in every orientation.

A mirror also mirrors the track offsets of the pins.
Both levels therefore start their M6 tracks at 20 nm with a 64 nm pitch, 4 nm above the kit's default, which puts the M4 and M6 offsets 8 nm apart on a common step of 16 nm, a pattern that a mirror keeps.
Every pin of every orientation then lies on the top's tracks, and a parent that routes to the block's M6 must use the same tracks.

3 Port budgets
==============

3.1 Top
-------

The external delays that the chip must meet at the top's ports are the budgets of Portulaca-VRF Specification, section 9.2.
They are measured from the mean clock arrival of the top's own registers, with the driver and load given there.
The lane budget of 377 ps assumes that the lane logic of the core sits next to the block's west and east edges.

3.2 Partition
-------------

The partition has one set of port budgets for all four placements, given with their derivation and margins in Portulaca-VRF Specification, section 9.3, and held in its constraints (``constraints/bankrow.func.sdc``, ``constraints/bankrow.shift.sdc``) and its sign-off configuration.
Each budget is an external delay from the mean clock arrival of the partition's own registers, with a maximum for setup and a minimum for hold.
A parent that places the partition must deliver every input no later than the maximum and no earlier than the minimum, at every corner, and must capture every output within the maximum.
The minimum delays of ``xin``, ``cmd``, ``rst_n``, ``cfg`` and ``scan_in`` are positive, so the partition relies on the parent's wire for that much hold delay and adds none of its own.

The partition's delays are measured from the mean clock arrival of its own registers.
The top therefore feeds the four partition clock pins by a branch of their own from the clock port, and delays its own register trees to the partitions' insertion delay.
That delay is the mean clock latency of the partition's registers, which the partition flow writes beside each timing view (``bankrow_SS.latency``, ``bankrow_FF.latency``), since a view holds only the shortest and longest clock tree paths.

The timing views model every data input at the kit's slew limit of 320 ps for setup and at an ideal slew for hold, so a parent must keep the partition's input pins within 320 ps.
The hold arcs of the inputs with a positive minimum are raised to that minimum, so a parent that meets hold with the views also meets those minima. The lane inputs and ``scan_en`` keep the partition's own hold arcs, and a parent must keep their minimum of 0 ps by launching them no earlier than the partition's registers, as the top's clock tree does.

Flat timing across both levels with extracted parasitics meets setup and hold in func and shift at SS and FF (checks-18 on the head's top: func setup +16.5 ps at SS, func and shift hold +3.1 ps at FF; with the ECO partition and the top's hold ECO setup +16.5 ps at SS and hold +5.2 ps at FF in func and shift, checks-eco-18).
The partition's FF views read the hold of its exchange outputs 6.4 to 8.6 ps and of its lane outputs up to 9.2 ps better than flat timing, so a parent that closes hold on the views alone must keep that margin at the loads of those outputs or close it in flat timing, as the top's hold ECO does.
The head's top delivers the ``lane`` inputs at 475.0 ps at the latest, 25.0 ps inside their maximum of 500 ps, and meets every other budget in all four placements (checks-18).
The flat sessions read the top's constraints as the top's sign-off run resolved them, so that every port delay counts from the same register as in the top's own timing.

4 Clocks
========

The chip must supply the two clocks given in the following table.

===========  ==========  ==========  ========================================================================
Port         func        shift       Requirement
===========  ==========  ==========  ========================================================================
``clk``      943 ps      10 ns       core clock
``axi_clk``  1,886 ps    10 ns       divided by two from ``clk`` outside the block, rising on alternate ``clk``
                                     edges
===========  ==========  ==========  ========================================================================

``axi_clk`` must reach its port 0 to 60 ps after the coincident ``clk`` edge, in both modes.
The paths between the two clocks are timed paths without synchronizers, and a divider that leaves this window breaks the configuration path.
In flat timing of the head's top (checks-18, with the window as source latency) the worst crossing keeps 15.7 ps of hold at FF (``axi_clk`` to ``clk``) and 16.5 ps of setup at SS (``clk`` to ``axi_clk``, into ``u_config.both_reset``), with the ECO partition 15.7 ps and 16.5 ps (checks-eco-18).
Only the top has ``axi_clk``, and the partitions run on ``clk`` alone.

5 Resets
========

``rst_n`` and ``axi_rst_n`` are active low and synchronous to ``clk`` and ``axi_clk``, and the chip must assert and release each in step with its own clock.
The minimum lengths are given in the following table (Portulaca-VRF Interface, section 8.1).

==================================  ===================================================
Reset                               Minimum
==================================  ===================================================
``rst_n``                           sampled low at 4 consecutive ``clk`` edges
``axi_rst_n``                       sampled low at 2 consecutive ``axi_clk`` edges
Both together, and at power-up      both sampled low at 4 consecutive ``axi_clk`` edges
==================================  ===================================================

Both resets together load MAP 0 and GEOM 8 into both copies of the configuration.
Afterwards either reset may be asserted alone, with the outcomes of Portulaca-VRF Interface, sections 8.2 and 8.3.
A core reset alone keeps the stored elements and the configuration, and an AXI reset alone keeps the mapping.
The core must wait for ``cmd_*_ready`` after a reset, because a command accepted in the 9 cycles before ``rst_n`` is sampled low may be lost.

6 Scan
======

Scan is full, with multiplexed SDFH scan flops and ICGx1 clock gates whose SE pin is driven by ``scan_en``.
Chain p (0..3) runs from ``scan_in[p]`` through the chain of ``u_bankrow{p}``, then from the partition's ``scan_out`` through the top's ``clk`` flops of that partition's quadrant to ``scan_out[p]``.
Chain 4 holds the top's ``axi_clk`` flops, and no chain mixes the two clocks.
The chains are given in the following table.

=======  ========  ==============  ==========  ===========  ================
Chain    Clock     Partition       Top flops   Length       Inversions
=======  ========  ==============  ==========  ===========  ================
0        clk       4,636           789         5,425        even
1        clk       4,636           713         5,349        even
2        clk       4,636           604         5,240        even
3        clk       4,636           604         5,240        even
4        axi_clk   none            39          39           odd
=======  ========  ==============  ==========  ===========  ================

The counts are those of the head's top, whose netlists passed the scan shift check with 128 bits through every chain (checks-18).
With the ECO partition, each partition chain holds 4,668 flops (32 more strobe flops), and chains 0 to 3 hold 5,457, 5,381, 5,272 and 5,272 flops; they passed the same check (checks-eco-18).
Every flop inverts, because SDFH has only a QN output. A bit therefore leaves ``scan_out[4]`` inverted and the other chains unchanged.
From commit b4cb098 on, each chain enters its partition at its own port and the top's flops follow the partition's scan_out.

Shift runs at 100 MHz on both clock ports, with ``scan_en`` high.
``scan_en`` switches between shift and capture with the port budget of shift mode (4.0 ns of the 10 ns period), and the shift constraints time it to every SE pin.
In func, ``scan_en`` must be held low.

7 Power
=======

7.1 Supply pins
---------------

The supplies are ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF).
The block's supply pins are its M9 straps, which run north-south over the whole die, 1.8 um wide, each rail every 6.48 um, with a VDD and a VSS strap straddling the middle of each partition column.
Below them, M8 straps of the same size run east-west, and M7 straps of 0.288 um carry the supply down to the partitions' M6 straps, every 0.36 um across the middle of each partition (Portulaca-VRF Specification, section 7).
The sign-off IR analysis feeds each rail at 39 bumps in six columns (the two partition middles, two over the spine and one inside each lane edge), with the rails alternating every 24.3 um along a column.
Each 16 um pad feeds every M9 strap of its rail that lies wholly under it, at four points along the strap, 340 points a rail in all.
The list is generated from the top's grid by ``make vrf-bumps``, and the chip's grid must deliver the supply at these points.

7.2 Current and IR drop
-----------------------

The static IR-drop limit of 3% per rail is shared as 1.0% in each partition and 2.0% at the top, because the drops of the two levels add.
Power is measured at TT on the bench's workload, and current is that power at 0.70 V.
The figures of each level are given in the following table.

=============  ==========  ===========  ==========  =================  ==================
Level          Power       Current      IR share    IR measured        Run
=============  ==========  ===========  ==========  =================  ==================
``bankrow``    71.6 mW     102 mA       1.0%        VDD 0.579%,        bankrow-signoff-17
                                                    VSS 0.635%
``vrf``        315.1 mW    450 mA       2.0%        VDD 0.802%,        vrf-signoff-15
                                                    VSS 0.979%
``bankrow``    71.6 mW     102 mA       1.0%        VDD 0.572%,        bankrow-eco-signoff-11
after the ECO                                       VSS 0.621%
``vrf`` with   315.1 mW    450 mA       2.0%        VDD 0.802%,        vrf-eco-signoff-14
the ECO                                             VSS 0.979%
=============  ==========  ===========  ==========  =================  ==================

Of the block's 315.1 mW, the four partitions draw 286.6 mW at the figure of their own run, and the top's own cells 28.5 mW.
Both levels meet their shares, and the drops of both levels add to 1.61% (IR split check of checks-18; 1.60% with the ECO, checks-eco-18), within the rail's 3%.
Release 1.3 drew 336.8 mW (75.6 mW in each partition).

8 Layers and the M6 reservation
===============================

The layers are used as given in the following table.

=========  =======================================================================================
Layers     Use
=========  =======================================================================================
M1 to M6   partition cells, signals and grid, with the partition's supply pins on its M6 straps
M7         top signals, north-south over the partitions' lane halves and in the spine, and
           straps down to the partitions; over each bank half the top blocks M7 for its signals
M8, M9     top power grid, with the block's supply pins on M9
=========  =======================================================================================

A third of the M6 tracks over each partition is left to the top, in three bands across the lane half that lie outside the tile rows, because the bank buses need M6 over the tiles.
From release 1.4 on, the partition's abstract closes M6 outside the bands, except the supply straps and a notch at each M6 signal pin, with 0.096 um of clearance from each, and the top reads the same cover as its own routing blockages (design review finding Q); no top M6 lies over a partition outside its bands (``make check-m6-cover``, checks-15 and checks-eco-15).
The abstract of release 1.3 showed the bands free and the partition's own M6 shapes as obstructions, so a parent could route M6 between those shapes, and release 1.3's top does so in 73 short pieces at the partitions' spine edges.
In checks-15, 33.5% of the M6 tracks of release 1.4's routed partition are free.
The partition keeps all of M6 over its bank half, so M7 there has no way down; the top closes it to its global router and blocks it for its detailed router, which otherwise dropped wires from it onto the partition's M6 shapes beside the partition's edge (vrf-signoff-4, runs/vrf_signoff_5.rst).
The block takes every metal layer, and the chip must route nothing over it.

9 Estimates
===========

The macro ``fakeregfile_128x64`` has only a typical Liberty view and no layout, and the figures that rest on it are estimates.
These are listed below.

* The macro's timing (218 ps clock to output, 50 ps setup and hold) is its typical view at every corner, derated by 10%. Every path through a macro is therefore an estimate, in the partition's timing models and in the top's.
* Power, current and IR drop use the macro's typical power. In bankrow-signoff-3 the eight macros drew 46.8 mW of the partition's 76.6 mW, above the 3 mW per macro that the requirements assume.
* The GDS holds the macro as an empty cell, and DRC and LVS take it as a black box.

10 Hand-off views
=================

``make handoff`` writes the views of the partition, of the partition after the bypass ECO and of the top into ``build/handoff/bankrow``, ``build/handoff/bankrow_eco`` and ``build/handoff/vrf``.
It starts from each level's routed database and calls the level's own targets for the GDS and the views, then writes what the levels lack.
It starts no layout stage and stops when a level's routed database is missing. Each level must therefore first be built to its final stage (``make bankrow-final``, ``make bankrow-eco``, ``make vrf-final``).
Each view is written again only when the content of its inputs changes.

The views are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - View
     - ``bankrow``, ``bankrow_eco``
     - ``vrf``
     - Written by
   * - GDS
     - ``bankrow.gds``
     - ``vrf.gds``, with the partition's layout merged
     - the levels' GDS targets
   * - LEF
     - ``bankrow.lef``, with the M6 bands free
     - ``vrf.lef``, with every metal layer obstructed over the die
     - the partition's abstract target, and a session on the top's database
   * - Liberty
     - ``bankrow_SS.lib``, ``bankrow_TT.lib``, ``bankrow_FF.lib``, and for min analysis ``bankrow_SS_min.lib``, ``bankrow_TT_min.lib``, ``bankrow_FF_min.lib``
     - ``vrf_SS.lib``, ``vrf_TT.lib``, ``vrf_FF.lib``, and for min analysis ``vrf_SS_min.lib``, ``vrf_TT_min.lib``, ``vrf_FF_min.lib``
     - one session per corner
   * - Netlist
     - ``bankrow.v``
     - ``vrf.v``
     - the partition's abstract target and the top's final stage, with taps and fill left out
   * - SPEF
     - ``bankrow_SS.spef``, ``bankrow_TT.spef``, ``bankrow_FF.spef``
     - ``vrf_SS.spef``, ``vrf_TT.spef``, ``vrf_FF.spef``
     - one session per corner
   * - SDC
     - ``bankrow.func.sdc``, ``bankrow.shift.sdc``
     - ``vrf.func.sdc``, ``vrf.shift.sdc``
     - one session per mode

The kit has one set of extraction rules, so the three SPEF files of a level hold the same parasitics.
The timing models of both levels are written one corner in a session of its own, because with several corners loaded every model gets the slow corner's clock to output.
They are written without port drivers, because a driver on the clock port would be counted into every arc, and without clock source latency. The top's models are also written without the constraints' 4 fF load on its inputs, which would be counted into each input pin's capacitance; their pin capacitances are the top's own loads.
Each model carries its own clock tree's insertion delay, and the chip adds its own source latency, the ``axi_clk`` window included.
The setup and hold arcs of both levels' models carry the level's own 5% derate on its inner clock and data paths, which ``write_timing_model`` leaves out: an arc v is written as 1.05 v + 0.1 L for setup and 0.95 v + 0.1 L for hold, where L is the mean register latency of the arc's clock at the model's corner.
The chip derates the models' delay arcs (clock to output, input to output) with its own cell-delay derate, and must not derate their check arcs again.
On the top's arcs that end in a partition (``lane_wr_*``, ``scan_in``), L is the top's register latency, which holds the partition's tree a second time, so those arcs are pessimistic by about a tenth of the partition's insertion delay (the partition's mean register latency is 238.2 ps at SS and 144.6 ps at FF in release 1.4).
A Liberty arc holds one table, and ``write_timing_model`` fills each clock to output arc from the latest path to that output.
The ``*_min.lib`` libraries of both levels therefore lower each clock to output arc by the spread between the latest and the earliest path from the arc's clock, measured at the model's corner without derates (partition up to 20.5 ps at SS and 10.8 ps at FF; the top's are written with the partition's minimum libraries read for min analysis).
The chip must read them for min analysis only (``read_liberty -min`` in OpenSTA) and the plain libraries for max analysis; with the plain libraries alone, hold at the top's outputs is read on the longest path.
The top's own flow and sign-off read the partition's plain libraries alone, so they time the partition's outputs on the latest path; flat timing across both levels (``make checks``) times them on their real paths.
``make handoff`` compares every port of the top's models with flat timing of the hand-off netlists and parasitics, setup at SS with ``vrf_SS.lib`` and hold at FF with ``vrf_FF_min.lib``, and fails where a model reads more than 3 ps more slack than flat timing.
On the head's top (run handoff-compare-3) every input is within that tolerance or more pessimistic, at setup and hold, and so is every output class but two.
Setup at SS is optimistic by up to 5.7 ps on ``lane_rd*`` and 5.1 ps on ``scan_out[4]``, and hold at FF by up to 3.5 ps on nine ``lane_rd*`` outputs, so the chip must keep 6 ps of setup margin and 4 ps of hold margin at the top's outputs where it times them with the models.
The top's models time the partitions by the partitions' own timing views. Like every timing model, they hold only the paths that start or end at a top port, and they cover func mode alone, with ``scan_en`` held low.

The SDC files are the constraints of each mode as a session reads them on the routed database and its parasitics, written out by ``write_sdc``.
Each port delay names the clock pin of the register at the level's mean clock arrival as its reference, and the files source nothing from the sign-off tool.
They count in ps and fF, the units of the kit's Liberty.

The state of each level's views is given in the following table.

=================  ========================  ==================================================
Level              Database                  State
=================  ========================  ==================================================
``bankrow``        release-6                 written, signed off (bankrow-signoff-17)
``bankrow_eco``    release-6's ECO (eco-r6)  written, signed off (bankrow-eco-signoff-11)
``vrf``            tree-trial-2              written, signed off (vrf-signoff-15); models
                                             compared with flat timing, failed by up to
                                             2.7 ps over the tolerance (handoff-compare-3)
``vrf_eco``        eco-hold-2                GDS, netlist and SPEF written, signed off
                                             (vrf-eco-signoff-14); no models of its own
=================  ========================  ==================================================

The head's top (tree-trial-2) was placed, routed and signed off with the views of release-6's partition.
The ECO partition keeps the frozen partition's outline, pins, pin order, macro placement and clock tree, but not every M6 shape of the frozen partition's abstract: outside the reserved bands the ECO can route M6 where the top has a wire (one short in vrf-eco-release-2 on release 1.1), so release 1.3's top with the ECO partition was routed again with the ECO partition's M6 shapes as obstructions. With the closed abstract of release 1.4, the ECO partition's abstract equals the frozen partition's (the ``vrf-eco`` target compares them), and the top with the ECO partition takes the top's database and wires (``make vrf-eco``, ``build/vrf_eco``). Its hold ECO (``flow/vrf/eco_hold.tcl``) adds a delay cell beside each top endpoint that flat timing with the ECO partition finds under 5 ps of hold, and routes only their nets. The top's models are written from the top with the frozen partition, and the top with the ECO partition has none of its own. Its delay cells lie on paths between registers, so its port timing differs from the models only by the ECO partition's own arcs. An integrator must not route M6 over the partition outside the reserved bands.
All four placements must use the ECO partition.
The views of the top were written by ``make handoff-vrf`` on tree-trial-2; the partitions' views by their own flows in release-6's folder, and their minimum libraries by the same views stage on the head's commit, which left the plain libraries byte for byte as they were.
