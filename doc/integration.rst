================================
Portulaca-VRF Integration Notes
================================

1 Block
=======

The block ``vrf`` is the vector register file of one matrix-vector core, and the chip holds one per core.
It is a hardened hierarchy of four instances of the partition ``bankrow`` (``u_bankrow0`` to ``u_bankrow3``) around a vertical spine, on a die of 202.6 um x 330.5 um (Portulaca-VRF Specification, section 6).
Its behaviour at the ports is specified in Portulaca-VRF Interface.

2 Hand-off views
================

The views handed to chip integration are given in the following table.

=============  ==========================  ===========================  ==========================================
View           Levels                      Corners or modes             State
=============  ==========================  ===========================  ==========================================
GDS            vrf, with bankrow inside    none                         both built, not signed off
LEF abstract   bankrow, vrf                none                         bankrow built (M6 bands free); vrf not yet
Liberty        bankrow, vrf                SS, TT, FF                   bankrow built; vrf not yet
Netlist        bankrow, vrf                none                         both built, not signed off
SPEF           bankrow, vrf                SS, TT, FF                   bankrow all three, vrf SS and FF
SDC            bankrow, vrf                func, shift                  committed under ``constraints/``
=============  ==========================  ===========================  ==========================================

The views are built by make from the routed databases (``make bankrow-final bankrow-views``, ``make vrf-final``).
Both levels reach GDS and have run the sign-off command whole, with failed items on each.
The open items and their figures stand in ``signoff/pending``, and no view is signed off.
The macro timing and power figures of the specification are estimates from the typical-only SRAM model.

3 Clocking
==========

The chip must supply the two clocks given in the following table.

===========  ==========  ==========  ====================================================================
Port         func        shift       Requirement
===========  ==========  ==========  ====================================================================
``clk``      943 ps      10 ns       core clock
``axi_clk``  1,886 ps    10 ns       in func, divided by two from ``clk`` outside the block, rising on alternate ``clk`` edges
===========  ==========  ==========  ====================================================================

``axi_clk`` must reach its port 0 to 60 ps after the coincident ``clk`` edge, in both modes.
The block has no synchronizers between the two clocks, and a divider that breaks this relation breaks the configuration path.
Only the top has ``axi_clk``, and the partitions run on ``clk`` alone.

4 Reset sequencing
==================

``rst_n`` and ``axi_rst_n`` are active low and synchronous to ``clk`` and ``axi_clk`` respectively. The chip must release each in step with its clock.
At power-up both resets must be low together for at least 4 ``axi_clk`` cycles, which loads MAP 0 and GEOM 8.
Afterwards either reset may be asserted alone, with the minimum lengths and outcomes of Portulaca-VRF Interface, section 8.
A core reset alone keeps the register file contents and the configuration.
The core must wait for ``cmd_*_ready`` after a reset, and a command accepted up to 9 cycles before ``rst_n`` is sampled low may be lost.

5 Scan
======

Scan is full, with multiplexed SDFH scan flops and ICGx1 clock gates whose SE pin is driven by ``scan_en``.
The chains are given in the following table.

=========  ==========  ==========================================================
Chain      Clock       Path
=========  ==========  ==========================================================
0          clk         ``scan_in[0]``, ``u_bankrow0``, ``scan_out[0]``
1          clk         ``scan_in[1]``, ``u_bankrow1``, ``scan_out[1]``
2          clk         ``scan_in[2]``, ``u_bankrow2``, ``scan_out[2]``
3          clk         ``scan_in[3]``, ``u_bankrow3``, ``scan_out[3]``
4          axi_clk     ``scan_in[4]``, top only, ``scan_out[4]``
=========  ==========  ==========================================================

Each ``clk`` chain passes through its partition's chain, and no chain mixes the two clocks.
Shift runs at 100 MHz on both clock ports, with ``scan_en`` high for the whole shift mode.
Chain lengths are set by scan insertion and are given with the netlist.

6 Power and layers
==================

The supplies are ``VDD`` and ``VSS``.
The layers are used as given in the following table.

=========  ===================================================================
Layers     Use
=========  ===================================================================
M1 to M6   partition cells, signals and grid (M6 straps are its supply pins)
M7         top signals (north-south over the partitions and in the spine), straps down to the partitions
M8, M9     top power grid, fed from bumps on M9
=========  ===================================================================

The top uses signal layers up to M7, and M8 and M9 carry power only.
Both levels start their M6 tracks at 20 nm with a 64 nm pitch, 4 nm above the kit's default, so that the pins of the mirrored placements land on the top's tracks. A parent that routes to the block's M6 must use the same tracks.
The static IR-drop limit of 3% per rail is split as 1.0% in each partition and 2.0% at the top. The chip's grid must deliver the supply at the block's M9 bumps.
Each rail has a bump on every second M9 strap of its own, 43.2 um apart in both directions, with the VSS rows half a pitch below the VDD rows (40 VDD and 35 VSS bumps). The sign-off analysis feeds each bump at three points along its strap, 6 um apart, and the list is generated from the top's grid into ``signoff/vrf.bumps.toml``.
Each of the 32 macros is assumed to draw 3 mW, which is an estimate.

7 M6 reservation
================

A third of the M6 tracks over each partition is left to the top, in bands outside the tile rows that the partition abstract shows free.
The top routes through these bands, and no other top wiring may use M6 over a partition.

8 Ports and budgets
===================

The lane ports are on the west and east edges, with lanes 0..3 and 8..11 on the west and lanes 4..7 and 12..15 on the east.
The lane pins of the two partitions on each side meet near the die's mid-height.
The command and AXI4-Lite ports enter on the north edge at the spine.
The external delays that the chip must meet are the top port budgets of Portulaca-VRF Specification, section 9.2.
The lane budget of 377 ps assumes that the lane logic of the core sits next to the block's west and east edges.
