============================
Portulaca-VRF Design Review
============================

1 Scope
=======

The architecture was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets.
Each fault found was fixed before the design went ahead, and the fixes stand in Portulaca-VRF Specification and Portulaca-VRF Interface.
The review also confirmed that every view under every key pair meets each bank once, that bank addresses are unique, that the read-after-write offsets hold, that the pin counts fit both partition edges, that the longest wires fit in one cycle and that the IR-drop split adds up to 3%.

2 Findings
==========

The findings are given in the following table.
The status gives the result of the covering test or run in the runs recorded under ``runs/``; a row stays open until it has passed.
Finding E came from the top's first global route rather than from the review, and its fix changed the top floorplan.
Findings F1 to F8 were found in the first whole sign-off runs of both levels (bankrow-signoff-4, vrf-signoff-1) and in the records made from them.
Finding H is the review of a later change to the top, the partition copies of the applied keys, worked against configuration changes, resets of each domain alone and together, the drain, scan and the four placements.
Finding I is the review of a later change to the partition's power grid, the macro grid without a halo, worked against the kit's DRC deck, the M6 reservation and the IR shares on the databases of the IR probe.
Findings J to M came from the run records flat-vs-views-2 and cells-added-1, and finding N is the review of the budgets that fix them (Portulaca-VRF Specification, section 9.3), worked from the flat timing of the four placements in flat-vs-views-2 against the constraints, the sign-off configuration and the views.
Finding O is the review of the top's clock tree rule and the views' hold floors that hold those budgets (Portulaca-VRF Specification, sections 8.1 and 9.3), worked from the trials on release-1's databases.
Finding P came from the budget check of release 1.2 (checks-11) and the paths that it named.
Finding Q came from the abstract of release 1.3 and the LVS short of release 1.1's top with the ECO partition.
Finding S came from the bench run ``test=reset_touch``, and its review covers the repair of the reset decision and the three checks of the same change (``scan_en`` in shift mode, the top models' derates, the top's synthesis check), worked in simulation through every spacing and order of the two resets with a configuration write at every step of Portulaca-VRF Interface, section 6.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 18 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The kit's Verilog model of the macro has one address, one clock and no mask and ORs every write into the word. A byte write of 0x00 over all ones then leaves all ones, and a netlist using ``raddr_in`` and ``wmask_in`` cannot be elaborated against it.
     - medium
     - The project's own read-first model with the Liberty's pin names and bit mask stands behind the SRAM wrapper, and the kit's model is in no file list.
     - ``test=strobes``, ``test=random,seed=1``, gate-level simulation of both netlists
     - passed (bench runs; gate-level simulation of both final netlists in bankrow-signoff-4 and vrf-signoff-1)
   * - R2
     - A write with strobe 0x00 on one lane, met by a read three cycles later at the same bank address, forwarded the write bus to the read although the element was never written.
     - medium
     - The bypass hit of each element is qualified by the OR of its eight strobe bits.
     - ``test=strobes``
     - passed
   * - R3
     - After a row was written under a non-zero key, an AXI reset alone returned MAP to 0 and the core applied it. The row then read back permuted, with valid and no error.
     - high
     - The applied copy lives in the ``clk`` domain and changes only by an AXI write. A reset of either domain alone reloads its copy from the other, and a MAP write that changes a key leaves the contents undefined.
     - ``test=reset_axi``, ``test=reset_core``
     - passed
   * - R4
     - The column rule would have chosen 3 bank columns on cell count alone, giving 24 macros and 12 KB while the mapping still addresses a fourth column.
     - medium
     - 4 columns are fixed, and the 3-column count is recorded for information. A missed cell estimate corrects the planned size.
     - trial synthesis record in ``runs/``
     - passed (trial synthesis record)
   * - R5
     - Over the east tile's right macro only M6 runs horizontally, and the buses of both banks of the tile row needed 450 of the partition's 350 M6 tracks (129%).
     - high
     - A channel of about 6 um between the tile rows carries the west tiles' buses, and the reserved M6 bands lie outside the tile rows.
     - global route of ``bankrow`` with the M6 reservation and no overflow, recorded in ``runs/``
     - passed (global route of bankrow without overflow; routed partition with no router violation and an abstract with the three M6 bands free, bankrow-signoff-4)
   * - R6
     - 3,168 um2 of cells and 2,247 um2 of macros in a 75 um x 150 um core gave 48.1%, above the 46% starting utilization.
     - medium
     - The outline was planned at 77 um x 154 um (45.7%) and derived again from the first synthesis as 76.2 um x 150.1 um (46.3%), with a die of 192.6 um x 320.8 um; it is derived once more at RTL freeze.
     - CI floorplan check of utilization on the placed partition
     - passed (46.3% measured at the floorplan)
   * - R7
     - The plan claimed no reserve in the read latency, although the edge-3 read address register only drives a short wire to the macro.
     - low
     - That register is recorded as the one reserve cycle, and the read-after-write offsets are restated if it is used.
     - ``test=workload`` (read latency figure), ``test=random,seed=1``
     - passed (read latency 9)
   * - R8
     - Ready rose one cycle before the partitions left reset, and a write in the first ready cycle met lane registers still in reset.
     - medium
     - ``cmd_*_ready`` is released at the depth of the partitions' reset register (extended by D).
     - ``test=reset_core``
     - passed
   * - R9
     - The ``clk`` to ``axi_clk`` paths were timed with no arrival offset for the external divider, and a hold slack of +13.7 ps at FF became -46.3 ps with 60 ps of ``axi_clk`` latency.
     - medium
     - ``axi_clk`` arrives 0 to 60 ps after ``clk``, applied in the func SDC as early and late source latency.
     - sign-off timing in func at SS and FF, with the crossing paths in a run record
     - passed (worst crossing hold +14.2 ps at FF, setup +334.2 ps at SS, flat timing of vrf-signoff-1)
   * - A
     - No reset sequence gave MAP and GEOM a known value, because each single-domain reset reloads its copy from the other.
     - high
     - Both copies load MAP 0 and GEOM 8 when both resets are asserted together, power-up needs an overlap of at least 4 ``axi_clk`` cycles, and the single-reset reloads are kept.
     - ``test=reset_both``
     - passed
   * - B
     - A write view issued after the B of a MAP write could still be decoded with the old keys.
     - high
     - B is held until the applied copy has changed, commands accepted after B use the new values, and a core reset during the change completes it.
     - ``test=config``, ``test=reset_core``
     - passed
   * - C
     - The outcome of a command with an invalid register or kind was undefined.
     - medium
     - The command is accepted and sets the sticky error. A read returns valid with zero data at the normal latency, and a write changes nothing. Kinds 5..7 are included.
     - ``test=illegal``
     - passed
   * - D
     - A command could be accepted after the command register had already entered reset.
     - medium
     - ``cmd_*_ready`` is a register that falls right after the first edge at which ``rst_n`` is sampled low and rises with the partitions' reset release.
     - ``test=reset_core``
     - passed
   * - E
     - The 30 um spine had about 1,700 usable vertical tracks on M3, M5 and M7, and 2,170 nets crossed its worst cut. The rest had to climb to M7 over the partitions' lane halves through the M6 bands, and the top's global route left overflow (2,274 after its first pass, not converged after an hour). At the spine's north end the decoder's fan-out and the northmost exchange pins met in the same rows.
     - high
     - The spine is 40 um wide, and the control logic sits in a 15 um strip above the north partitions. The die is 202.6 um x 330.5 um, the partition is unchanged.
     - global route of the top without overflow, recorded in ``runs/``
     - passed (vrf-route-2 and vrf-route-3 without overflow, and a detailed route with no router marker in vrf-route-3)
   * - F1
     - The partition's bank write registers had clock pins at 67.3 ps of slew at TT against 60 ps: a last buffer of a small gated tree reached three registers 70 um away. Three data pins reached 383 ps at SS (limit 320) after the last routed round, because the resizer judged the rerouted nets by a wire-load model and left them.
     - medium
     - Registers more than 40 um from their tree buffer get a buffer of their own. The routed rounds load placement estimates ahead of the extracted parasitics, size up the driver of every pin still over the slew limit, and run up to three times.
     - bankrow sign-off, clocks and electrical
     - passed (bankrow-signoff-7: clocks and electrical pass, with the far-register buffer beside the tree buffer; bankrow-signoff-8: SIGNOFF PASS, hold inside the block +6.1 ps, at the 6 ps target)
   * - F2
     - The top's IR drop was 8.75% on VDD and 10.48% on VSS against its 2.0% share: the grid above M6 was not derived from the current of four partitions at about 77 mW each.
     - high
     - The top grid is derived from the current in Portulaca-VRF Specification, section 7.
     - vrf sign-off, ir; ir_split
     - passed (vrf-signoff-4: VDD 0.97%, VSS 1.05%; bankrow-signoff-8: 0.85%, 0.78%; IR split 1.90% of 3%)
   * - F3
     - With the routed repair rounds off, the top missed hold by 12.5 ps at FF on 755 exchange paths and had 763 pins over the slew limit, on spine nets of up to 280 um driven by a station's INVx2.
     - high
     - The clock tree names its nets apart from its buffers, so no later stage renames one, and the routed rounds are on with a 12 ps hold margin. Nets over 100 um get repeaters at placement (Portulaca-VRF Specification, section 6.6), and hold is repaired with the kit's hold buffers.
     - vrf sign-off, slack and electrical
     - passed (vrf-signoff-4: hold +11.9 ps at FF and electrical pass on a top routed on the final partition views, with hold repaired to 12 ps at global route and in the routed rounds)
   * - F4
     - Flat timing missed setup by 62.7 ps from ``u_config_apply.key_col[1]`` into a south partition: one buffer drove the key into all four copies at 722 ps of slew, and the partition's views, written without input drivers, model every input at an ideal slew (flat-vs-views-1).
     - high
     - The key nets get repeaters with every other net over 100 um. The table of views against flat slack for each port class and placement is in the run record flat-vs-views-1.
     - check-flat-timing, flat-vs-views-1
     - passed for setup (vrf-signoff-4: +44.5 ps at sign-off and +25.8 ps flat, with a key copy beside each partition, finding H); flat-vs-views-2 shows every class met flat, views optimistic by 20 to 45 ps on cfg, cmd, rst and xin, and the lane and scan input budgets exceeded by the top in all four placements (open)
   * - F5
     - The top's GDS had 72 M4.W.3 markers at the partitions' lane edges. They were lone M4 enclosures of M4-M5 vias inside the partition, where its first M5 pair crossed the west macros' edge, since the pair's offset search had found no offset clear of every edge and kept 0.
     - medium
     - The partition's M5 pairs clear every macro edge by at least 0.2 um (0.59 um found), and among such offsets keep away from row ends.
     - vrf sign-off, drc
     - passed (DRC: bankrow-signoff-8, vrf-signoff-4; the M6 class: vrf-signoff-5, routing 0 markers). vrf-signoff-4's routing check had found 3 markers where top wires dropped from M7 onto the partition's M6 shapes beside the west edge of u_bankrow3, at the corner of its bank half, which rerouting with a blockage over each marker only moved. M7 over each partition's bank half, closed for the global router by its adjustment, is now a routing blockage of the top for both routers (commit 8237bc0); M6 blockages in the edge strips had kept the router near 1,000 markers (vrf-final-5, stopped)
   * - F6
     - The structure check listed 20 constant outputs and 35 unread inputs of the AXI4-Lite port that no [[allow]] named.
     - low
     - Each bit is listed by name with the register map as the reason.
     - vrf sign-off, structure
     - passed (vrf-signoff-2)
   * - F7
     - The stitched top chains drove the partitions' scan_in pins, which the RTL connects to the ports, so equivalence and the RTL comparison failed on four macro inputs.
     - medium
     - Each chain enters its partition at its own port, and the top's flops follow the partition's scan_out, so the only inserted logic is the top's own chain.
     - vrf sign-off, equiv and rtl; scan shift
     - passed (vrf-signoff-2, equiv and rtl; scan shift on all five chains)
   * - F8
     - Of 49,976 cells added after synthesis, 27,915 were hold buffers, and 2,164 of the partition's 2,190 scan-link hold buffers sat on links between gated clocks.
     - low
     - Hold repair at the top uses hold buffers (one cell for two or three). Stitching the partition's chain one gated clock at a time and minimum input delays of 35 ps (xin) and 90 ps (cmd) are recorded as proposals with their expected savings.
     - cells-added-1
     - passed for proposals A and B (cells-added-2: 36,745 cells added after synthesis in the design against 49,976, hold buffers 10,120 against 27,915); C ran as the tree balanced at FF (finding N), D was not run
   * - G
     - The top grid of section 7 was checked against its own derivation: a mesh model with the plan's inputs gives 15.7 to 17.1 mV at the south partitions' middle straps, against the 14.0 mV share, while sign-off measured 5.5 and 6.5 mV; the M8 term fed VDD from a VSS strap, the M7 term assumed a uniform load, and the bump term used the die's average current density. The section 6.5 track table did not count the four more spine straps, whose via stacks close M3 and M5 tracks too, and the integration note still gave the old grid.
     - medium
     - The derivation is marked as an estimate that the measurement overrides, and each full run measures the drop again. Routability of the spine with the new straps is judged at global route of the next full top run. The integration note gives the new grid and bump map.
     - vrf sign-off, ir, of the next full run; global route of the top on the new grid
     - passed for routability and drop (vrf-final-2: 0 overflow, 0 router markers; vrf-signoff-2: VDD 1.03%, VSS 1.13%); the derivation stays an estimate
   * - H
     - The applied keys in the control strip drove the ``cfg_key`` pins of all four partitions through one buffer tree that also fed the decoder. The south partitions' pins lay about 300 um away, and setup missed by 2.9 ps against the 450 ps ``cfg`` input budget (vrf-signoff-2). The review of the fix found no functional fault, and two flow faults: the register latency file had a make rule without a recipe, so a missing file was not rebuilt, and a latency of 0 from a clock without propagation would have passed.
     - medium
     - Each partition gets a copy of the applied keys, loaded at the same edge under the same conditions and placed beside its pins, with no change of latency. The latency file is made together with its view, and a latency of 0 or less stops the flow.
     - vrf sign-off, slack; check-flat-timing; the bench's configuration and reset runs
     - passed for timing (vrf-signoff-3: setup +58.0 ps; flat setup +38.5 ps against -52.1 ps); the bench and mutants pass in CI
   * - I
     - The macro grid had the row halo on the macros' sides, and pdngen drops the core grid's rail vias inside a macro grid's halo. An M5 strap that crossed a row end beside a macro lost its rail vias there, and the rows beside banks 2 and 3 drew their current over about 5 um of rail (IR drop VDD 1.18%, VSS 1.14% against 1.0% in bankrow-signoff-7). The review of the fix found no DRC fault in the 250 new via stacks (the same stack already stands six times in the signed-off partition), and these weaknesses: the VDD strap west of the port-1 macros of banks 1 and 3 lies inside the halo and keeps no via there, so the fix is partial; the offset search's score for row ends is 0 for every legal offset and its comment claims an effect that it never has; the new stacks sit where the macros' pins escape, beside the wires of 209 signal nets in the probe database.
     - medium
     - The macro grid has no halo (IR probe: VDD 0.84%, VSS 0.78%). An M5 offset chosen by rail length from each row end is the next step if the share is not met; the dead score and its comment go with it.
     - ir-probe-1; bankrow sign-off, ir, drc, lvs and routing of bankrow-signoff-8
     - passed (bankrow-signoff-8: IR VDD 0.851%, VSS 0.778%; drc, lvs and routing pass). The offset search now scores the longest rail run from every row end and gives a far row end a strap of its own, the VDD strap at 44.514 um west of the port-1 macros of banks 1 and 3 (ir-probe-2: VDD 0.743%); bankrow-signoff-10 passes IR at 0.718% and 0.730% with drc, lvs and routing clean. A first version of the score that left out the core's edges missed IR at the spine edge (bankrow-signoff-9, VSS 1.166%)
   * - J
     - The top used 456 to 464 ps of the 400 ps ``lane`` input budget and 602 to 726 ps of the 600 ps ``scan`` input budget in all four placements (flat-vs-views-2), and ``signoff/pending`` listed no miss for it, since flat timing met every class.
     - medium
     - The budgets are derived again from the time that each side uses in flat timing (lane in 500 ps, scan_in 760 ps, lane out 480 ps), and the miss is listed in ``signoff/pending`` until a run shows the new budgets valid.
     - flat-vs-views-3 on the rebuilt partition and top
     - passed (flat-vs-views-3, bankrow-signoff-9 with vrf-final-7, with and without the ECO: every class within its maximum and minimum in all four placements; least margins 23.0 ps on the xin maximum and 0.6 ps on the cmd minimum)
   * - K
     - The timing views modelled every input at an ideal slew, so the top's sign-off was 20 to 45 ps optimistic against flat timing on ``cfg``, ``cmd``, ``rst_n`` and ``xin`` setup (flat-vs-views-2).
     - medium
     - The views are written with an input slew of 320 ps for setup and an ideal slew for hold, and every data input of the model carries a maximum transition of 320 ps.
     - flat-vs-views-3
     - passed for setup (flat-vs-views-3: views pessimistic by 14 to 98 ps on every input class, xout within 8 ps). Hold: the views lacked the partition's own derate, which write_timing_model leaves out; with it written into the arcs (commit e92b712, run 3d) the worst lane pin's arc is within 1.7 ps of flat, and the lane and scan differences of -17 to -15 ps are the flat sessions' earlier port reference (15.9 ps at FF). The views of bankrow-signoff-9 predate that commit
   * - L
     - Every input had a minimum delay of 0 ps from the registers' mean arrival, so the partition added hold buffers that the top's wire already provides: about 1,900 on ``xin`` and 300 on ``cmd`` in each copy (cells-added-1).
     - medium
     - Minimum delays about 10 ps below the earliest arrival that the top delivers at FF in any placement: ``xin`` 55 ps, ``cmd`` 65 ps, ``rst_n`` 55 ps, ``cfg`` 15 ps, ``scan_in`` 30 ps, in func and shift mode.
     - cells-added-2; flat-vs-views-3; bankrow and vrf sign-off, slack
     - passed (cells-added-2: the partition's hold buffers fell from 5,999 to 1,827 a copy, none left behind xin and cmd; flat-vs-views-3: every minimum met in all four placements, by 0.6 ps at the least)
   * - M
     - The partition's scan chain was stitched by place in strips and crossed between gated clocks on 2,021 of its 4,636 links, which carried 2,164 of its 2,190 scan-link hold buffers (cells-added-1).
     - low
     - The chain visits one gated clock at a time, 45 in all, so it crosses between them 44 times.
     - cells-added-2; scan shift at both levels
     - passed for the chain (cells-added-2: 44 links between gated clocks with 14 hold buffers; stitch wire 12,811 um against 7,689 um); scan shift at both levels in make checks of bankrow-signoff-9 and vrf-final-7
   * - N
     - Review of the budgets of findings J to L. (1) The flow repairs hold in func mode alone and the shift constraints kept 0 ps minima, while the scan flop's D-pin hold check stays in force with the scan enable high, so every input freed of its buffers would miss shift hold by about 50 ps. (2) The lane minimum of 0 ps is not delivered: the top brings the lane inputs of the south partitions 6.8 ps before their mean at FF, and the views read that class 21 ps optimistic, more than the top's 12 ps hold margin. (3) Nothing held the top to the 320 ps slew behind the views, since the model carried no slew limit and the top's constraints set none. (4) With its three hold buffers the partition needs 192 ps of the 183 ps that a 760 ps ``scan_in`` maximum leaves it. (5) The minima rest on one top build. (6) The top needs ``xout`` data up to 36.7 ps after the mean, against the 0 ps minimum.
     - high
     - (1) Shift mode takes the func minima. (2) The top's tree balances the partition branches at FF as well as at SS. (3) Every data input of the views carries a 320 ps maximum transition. (4) The 30 ps minimum removes the buffers, and the maximum stays at the top's 726 ps plus 34 ps. (5) and (6) flat-vs-views-3 measures every minimum against what the top delivers, and the specification states that the top adds the ``xout`` hold delay itself.
     - bankrow sign-off, slack in shift mode; flat-vs-views-3
     - passed for (1), (3), (4) and (6) (bankrow-signoff-9: shift hold +10.0 ps at FF; every view input carries the limit; scan_in partition share used 130.8 of 183 ps; flat-vs-views-3), and for (2) by the tree balanced at SS and FF (commit cb9cd38: lane earliest +0.9 to +3.5 ps in all four placements); (5) failed on the next top build: on release-1's top, whose register trees end one delay stage before the partitions' registers, the north copies get ``cmd``, ``cfg``, ``rst_n`` and ``scan_in`` 2.3 to 12.6 ps before their minima (flat-vs-views-4), while sign-off and flat timing meet those paths; met on release 1.2 with the tree rule and hold floors of finding O (checks-11: every minimum in all four placements, 16.3 ps at the least)
   * - O
     - Review of the top's tree rule and the views' hold floors that hold the budgets of finding N. (1) The floors counted each minimum from the reference register's early clock arrival (129.5 ps at FF), 9.4 ps before the mean register latency that the budgets and their check count from, so a top that met the views exactly would read about 58 ps on ``cmd`` against its 65 ps minimum. (2) The rule adds a whole delay stage (24 ps at SS, 14 ps at FF), and the inputs driven straight from top ports, whose delays count from a top register, lose that much setup: ``scan_in`` about 742 of its 760 ps, the lanes about 485 of 500 ps, and the flow's worst setup at global route fell from 59.3 to 19.7 ps (vrf-cts-trial-1). (3) The rule holds the mean of the top's registers, and a register on an early leaf still launches up to 10 ps before the partitions' at FF. (4) The stage loop did not check its last round. (5) Two figures of the documents did not match the views.
     - medium
     - (1) The floor is the mean register latency plus the minimum, less the hold uncertainty (commit abd2eda). (2) No finer delay step is made; the setup cost is listed, and the budget check fails if a maximum is exceeded. (3) The specification says so; the floors hold every input with a positive minimum whatever register launches it. (4) The stage fails (FLW-39) when the registers still end before the partitions'. (5) Corrected.
     - release-2: top sign-off (slack), budget check with and without the ECO
     - passed for (1), (3), (4) and (5) (checks-11: every minimum met in all four placements). (2) stands: release-2's top missed setup by 4.1 ps on ``scan_in[0]`` behind an HB4 put there for the raised minimum (vrf-signoff-8), and +12.8 ps after the hold fix stage stepped it down (vrf-signoff-9, commit 606fd49). The same repair holds the north copies' ``cmd`` and ``rst_n`` minima with a delay cell ahead of the net that feeds all four copies, and the south copies' ``cmd`` inputs exceed their 480 ps maximum by up to 50.8 ps (checks-11), met on release-3 by the fix of finding P, whose top keeps +16.9 ps of setup at sign-off with ``scan_in[3]`` at 741.9 of its 760 ps
   * - P
     - The stock hold repair puts its delay cell at the first driver of a failing path whose loads miss the margin. On a net that feeds all four copies this is the source register's output, so a cell sized for a north copy's raised minimum also delays the south copies' 200 um of spine. On release 1.2 an HB4 of 109 ps at SS, placed for a 2.1 ps miss of ``u_bankrow1`` on ``cmd_wr_kind[0]``, brought the south copies' ``cmd`` 521.3 and 530.8 ps after their registers' mean, against the 480 ps maximum (checks-11).
     - medium
     - Ahead of the stock repair, the top's repair stage puts a delay cell beside each partition pin with a budget minimum that misses the hold margin, driving only that net's failing pins, and steps it up from HB1 while they still miss (commit 7b03621). Raising the views' setup arcs to the budget maxima was tried first (views-trial-2, vrf-floor-trial-1) and not kept.
     - release-3: budget check with and without the ECO, top sign-off
     - passed (release-3: every class and copy within its maximum and minimum with and without the ECO, the south copies' ``cmd`` at 421.6 and 421.5 ps of 480, the least minimum margin 8.3 ps; top ``SIGNOFF PASS`` with setup +16.9 ps and hold +4.1 ps at FF). The pass's steps up and its taking back for setup did not act in that run.
   * - Q
     - The partition's abstract and the view that the top's flow reads showed M6 free between the partition's own 330 M6 rectangles outside the reserved bands, and the top routed there. A change of the partition's M6 wiring can then short against the top (release 1.1's ``vrf_eco:lvs``), so the top with the ECO partition was routed again, and chip integration could route over the partition anywhere on M6, where the requirements give the top a third of the M6 tracks in the bands.
     - medium
     - The abstract closes M6 outside the bands, except the supply straps, which the top's grid reaches from M7, and a notch at each M6 signal pin, with 0.096 um of clearance from each (commits f176802 and 33e68ac). The top reads the same cover as routing blockages, and the top with the ECO partition takes the top's database and wires once the two abstracts compare equal, with only the delay cells of its hold ECO and their nets added. ``make check-m6-cover`` finds any top M6 in the cover of the streamed layout, with and without the ECO; release 1.3's top fails it with 73 pieces.
     - release-5: check-m6-cover with and without the ECO, LVS and DRC of the top with the ECO partition
     - passed in release 1.4 (run release-5): the top routed clean on the closed abstract, the ECO partition's abstract compared equal to the frozen partition's, the top with the ECO master on the top's own wires passed LVS and DRC (vrf-eco-signoff-11, ``SIGNOFF PASS``), and ``check-m6-cover`` found none of 71,710 top M6 shapes over a partition outside its bands with and without the ECO (checks-15, checks-eco-15). Before it, on release-4's databases: without the ECO the top routed clean on the closed abstract and ``check-m6-cover`` found none of 71,710 top M6 shapes over a partition outside its bands (checks-13, and checks-14 after the flavour step); with the ECO of commit 951e19f the ECO partition's abstract equalled the frozen partition's, the top with the ECO partition took the top's wires unchanged (vrf-eco-r4), passed LVS and DRC in its sign-off (vrf-eco-signoff-10, ``SIGNOFF PASS``), and ``check-m6-cover`` found none of the same 71,710 shapes over a partition outside its bands (checks-eco-14). Three earlier top trials with one or two M6 spacings of clearance had stalled on spacing to the blockages, which the router takes as wide metal (0.072 um)
   * - S
     - A core reset and an AXI reset that no ``axi_clk`` edge samples low together (the AXI reset 0 to 3 edges after ``rst_n`` is first sampled high, or 1 to 4 edges before it is first sampled low) loaded the reset values into one copy of MAP and GEOM or both, or cleared the request toggle while the acknowledge stayed set, so that a change was pending with no write behind it. Every element of a register then read another element's word, and ready fell for about 10 cycles. The two domains compared samples of different edges: the AXI side used ``rst_n`` two ``clk`` edges late, and the core side the AXI reset of the last ``axi_clk`` edge. The review of the repair found no functional fault in 820,800 simulated scenarios and three low faults: the top models' arcs into a partition count the partition's tree twice (pessimistic), a flow comment still said that sign-off holds ``scan_en`` in each mode, and the integration notes did not say what the models' check arcs include.
     - high
     - Both resets are taken together only where one ``axi_clk`` edge samples both low. The AXI side makes that decision and registers it, and the core side loads the applied copy, the partition key copies and the acknowledge from that register (commit a7226e6). The models' pessimism is stated in the integration notes, and the comment corrected (commits 16db7e2 and a9e342d).
     - ``test=reset_touch`` in both bench configurations, ``make check-config-reset``, the top's sign-off with and without the ECO
     - passed for the RTL (vrf bench 15 of 15 and vrf_eco bench 16 of 16 runs; ``check-config-reset`` 0 errors in 3,000 scenarios, and 479 on release 1.4's RTL); the top laid out with the repair signs off (vrf-signoff-14, with the ECO partition vrf-eco-signoff-12), and flat timing meets the new ``both_reset`` crossing with +5.9 ps of setup (checks-16)
