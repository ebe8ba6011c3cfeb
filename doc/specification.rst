===========================
Portulaca-VRF Specification
===========================

1 Design
========

The Portulaca-VRF block is the vector register file of one matrix-vector core.
It holds 16 KB of 64-bit elements in a 4x4 array of banks.
Each bank contains two copies of the ASAP7 macro ``fakeregfile_128x64`` (1R1W, 128 words of 64 bits).
The two copies are written together and read separately, copy A for read port rd0 and copy B for rd1, so each bank serves two reads and one write per cycle.
The file holds eight 2D registers of 16x16 elements.
A register is accessed as a row, a column, the main diagonal, a 4x4 block or a transposed 4x4 block.
Each of these views has 16 elements and touches each bank once, so two read views and one write view complete in each cycle.

The main figures are given in the following table.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Capacity               16 KB (8 registers of 256 elements of 64 bits)
Banks                  4 x 4, two macros each, 32 macros
Views per cycle        two reads (rd0, rd1) and one write (wr)
Elements per cycle     32 read and 16 written, for every view
Read latency           9 cycles
Core clock             ``clk``, 943 ps (1.06 GHz) at SS, 0.63 V, 100 C
Configuration          AXI4-Lite on ``axi_clk`` (``clk``/2, synchronous)
Technology             ASAP7
=====================  ==========================================================

The design has two levels.
The partition ``bankrow`` holds one bank row (four banks, eight macros) with its address generators and realignment stages, and it is placed four times.
The top ``vrf`` holds the view decoder, the configuration registers and the exchange stations in a vertical spine.
Bank columns per partition are fixed at 4, because three columns would leave 24 macros and 12 KB while the mapping still addresses a fourth bank column.
What is seen at the ports and registers is specified in Portulaca-VRF Interface.

2 Bank mapping
==============

2.1 Element fields
------------------

An element is (reg, r, c), with reg in 0..7 and row r and column c in 0..15.
Row and column are split into 2-bit halves, r = {rh, rl} and c = {ch, cl}.
Arithmetic on 2-bit values is in GF(4), where ``+`` is XOR and ``w*x`` multiplies by the generator w, with w*{x1, x0} = {x1^x0, x1}.
The products by w are w*0 = 0, w*1 = 2, w*2 = 3 and w*3 = 1. Note that 1 + w = w*w and w*w*w = 1.
A linear map modulo 4 cannot serve all views, because the diagonal's condition is the sum of the row's and the column's, and two odd determinants add to an even one.

2.2 Mapping
-----------

The bank row P, the bank column Q and the macro address of an element are given in the following table.

==========================  ==================================
Quantity                    Formula
==========================  ==================================
Bank row P (partition)      rl + w*cl + key_row
Bank column Q               rh + w*ch + cl + key_col
Macro address (7 bits)      {reg, r}
==========================  ==================================

key_row and key_col are the 2-bit keys of the MAP register.
A key is an XOR on P or Q and keeps every view free of bank conflicts.
Lane k (0..15) is served by partition k[3:2] at lane position k[1:0].

2.3 Views and address solutions
-------------------------------

Each view, the element that lane k accesses, and the row r that the address generator of bank (P, Q) solves for are given in the following table.
All arithmetic is in GF(4), jh and jl are the halves of j, and the macro address is {reg, r}.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Lane k accesses (r, c)
     - Row r in bank (P, Q)
   * - Row i
     - (i, k)
     - r = i
   * - Column j
     - (k, j)
     - rl = P + w*jl + key_row, rh = Q + w*jh + jl + key_col
   * - Main diagonal
     - (k, k)
     - kl = w*(P + key_row), kh = w*(Q + kl + key_col), r = {kh, kl}
   * - Block (bi, bj)
     - (4*bi + k[3:2], 4*bj + k[1:0])
     - b = Q + bi + w*bj + key_col, a = P + w*b + key_row, r = {bi, a}
   * - Transposed block (bi, bj)
     - (4*bi + k[1:0], 4*bj + k[3:2])
     - a = Q + bi + w*bj + key_col, b = P + w*a + key_row, r = {bi, b}

Every one of the 65 views of a register (16 rows, 16 columns, the diagonal, 16 blocks and 16 transposed blocks) was checked exhaustively under all 16 key pairs.
Each view meets each bank (P, Q) once, each source partition sends one element to each destination partition, and the addresses {reg, r} within a bank are unique.
The realignment stages are therefore 4x4 crossbars with a 2-bit select per output.
Rotators are not used, because an exhaustive search over GF(2)-linear bank-row maps found none under which a rotation or an XOR serves the lane-side stage of every view.

3 Units
=======

The units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - View decoder
     - vrf
     - Accepts the rd0, rd1 and wr channels, checks each command, and forms for each partition and port the view fields and the selects of both realignment stages. It drains the pipelines before a configuration change is applied.
   * - Configuration registers
     - vrf
     - AXI4-Lite slave on ``axi_clk`` holding ID, MAP, GEOM and STATUS, with the applied copy of MAP and GEOM in the ``clk`` domain and a copy of the applied keys for each partition.
   * - Exchange stations
     - vrf
     - One register stage for each ordered partition pair p to p^d (d = 1..3) and each port.
   * - Address generators
     - bankrow
     - For each bank, the two read addresses and the write address, from the view fields, the keys and the bank's (P, Q).
   * - Bank array
     - bankrow
     - Four banks of two macros, byte-masked writes (each strobe bit expanded to eight bits of ``wmask_in``) and the write-to-read bypass.
   * - Realignment stages
     - bankrow
     - For each of rd0, rd1 and wr, a bank-side and a lane-side 4x4 crossbar.

The macro is wrapped by ``rtl/sram_1r1w_128x64.sv`` and each clock gate by ``rtl/clock_gate.sv``.
The wrapper clocks each macro clock pin through a clock gate enabled by its port's enable (``ren_in`` for ``rclk``, ``wen_in`` for ``wclk``), because the macro takes the same energy on every clock edge whether its port is enabled or not.
A macro port that is not enabled does nothing on an edge, so the gates change no result and no cycle.
Simulation uses the project's model ``model/fakeregfile_128x64.sv``, which has the macro's pin names and bit mask and is read-first.
The kit's Verilog model is used nowhere, because it has one address, no mask and ORs each write into the stored word.

4 Pipeline
==========

4.1 Read path
-------------

The read pipeline is given in the following table, with edge 0 as the ``clk`` edge at which the command handshake completes.

=====  ===========================================================  ========================
Edge   Register loaded                                              Place
=====  ===========================================================  ========================
0      Command register                                             vrf, north end of spine
1      Decoder register                                             vrf
2      Partition command register                                   bankrow, spine edge
3      Read address register (drives ``raddr_in``)                  bank tile
4      Macro samples the read address                               macro
5      Read data register, with bypass                              bank tile
6      Bank-side realignment into the exchange-out register         bankrow, spine edge
7      Station (slot 0: pass register inside the partition)         vrf spine
8      Exchange-in register                                         bankrow, spine edge
9      Lane-side realignment into the lane read register and valid  bankrow, lane edge
=====  ===========================================================  ========================

``lane_rd*_data`` and ``lane_rd*_valid`` are driven straight from the registers loaded at edge 9.

4.2 Write path
--------------

The write pipeline is given in the following table, on the same edge numbering.

=====  ==============================================================  ========================
Edge   Register loaded                                                 Place
=====  ==============================================================  ========================
0      Command register, and lane write register (data and strobes)    vrf, and bankrow lane edge
1      Decoder register, lane write delay register                     vrf, bankrow
2      Partition command register, second lane write delay register    bankrow
3      Lane-side realignment into the exchange-out register            bankrow, spine edge
4      Station (slot 0: pass register inside the partition)            vrf spine
5      Exchange-in register                                            bankrow, spine edge
6      Bank-side realignment into the bank write register (data,       bank tile
       mask, address, enable)
7      Macros write                                                    macro
=====  ==============================================================  ========================

Write data and strobes are presented on the lane ports in the cycle in which the write command is accepted.
The lane write register at edge 0 is free-running, without an enable, because the command is not yet decoded at that edge.
A write thus reaches its bank within the 9-cycle bound.

4.3 Bypass
----------

A read accepted at edge t_r and a write accepted at edge t_w meet at the macro at edge t_r + 4 = t_w + 7, that is when t_r = t_w + 3.
The read data register then loads the write data word in place of the macro output when the bank write is enabled, the addresses are equal and the OR of that element's eight strobe bits is 1.
Because the macro is read-first, reads accepted 0, 1 or 2 cycles after the write return the old word, and reads 4 or more cycles after it return the array.
The frozen design forwards the whole write data word, also under a partial strobe.
Returning the merged element under a partial strobe is a later change, made as an ECO on the signed-off partition.

4.4 Latency reserve
-------------------

The read address register at edge 3 only drives a short wire to the macro and is the one reserve cycle.
If the spine ever needs a second station, the address generator is merged into the edge-2 stage, and the read-after-write offsets of Portulaca-VRF Interface, section 4.1 are restated.

4.5 Bypass ECO
--------------

The merged bypass of section 4.3 is made as an ECO on the signed-off partition.
Each bank keeps the 8 strobe bits of the bypass word in 8 more flops of its bypass register, and each byte of the read data register takes the bypass word only where the bypass hit and that byte's strobe are both set.
The ECO works on the partition's routed database (``make bankrow-eco``), and the RTL change is kept as a patch.
Its patch, placement and a global route run in one session, which saves the database without signal wires, and the partition's own detailed route stage, with its routed repair rounds, routes every signal net again in a session of its own.
Clock nets whose pins the patch leaves as they were keep their wires, so that the tree keeps the slew that the frozen partition was signed off with.
An incremental route in the session that opens the routed database stopped on a pin without an access point, and the reroute that followed there did not converge on the signed-off partition.
The outline, the pins and the macro placement stay as they are, and all four placements use the changed master.
Every cell of the frozen database keeps its place, except a cell that the routed repair resizes, which the legalizer may move.

At most 3% of the partition's instances may be added or resized.
The count is taken against the functional instances of the signed-off database, which are its standard cells and macros.
Taps, fill and decap cells are left out on both sides, because they carry no function, the ECO removes the fill and places it again around every new cell, and the taps are never touched.
An instance that keeps its name and gets another master (a size or a flavour) counts as resized.
Removed instances are reported but do not count against the limit, and neither does a kept cell whose inputs move to other nets.
The figures of the signed-off database of bankrow-signoff-8 are given in the following table.

==============================================  ============
Item                                            Value
==============================================  ============
Functional instances, 8 of them macros          27,056
Taps, left out                                  2,423
Fill, left out                                  160,952
Added and resized instances, at most (3%)       811
==============================================  ============

``make check-eco-size`` compares the ECO database with the frozen one and fails above the limit.

The top keeps its database and wires with the ECO partition in all four places (``make vrf-eco``).
The ECO's clock tree launches some exchange outputs a few ps earlier at FF, and the partition's views read their hold up to 9 ps better than flat timing, so the top with the ECO partition gets a hold ECO of its own.
Flat timing across both levels with the ECO partition, in func and shift at SS and FF, lists every top endpoint under 5 ps of hold on a path from a register, and each gets a delay cell beside its pin, sized on the views by the slack that it lacks (``flow/vrf/eco_hold.tcl``).
Only the new cells are legalized, and only their nets are routed again.

5 Exchange and realignment
==========================

Slot d (0..3) of partition p connects to partition p^d.
Slot 0 stays inside the partition and passes one register in place of the station, so all slots have the same latency and only slots 1..3 cross the spine.
On an exchange pin bus, slot d occupies data bits [64*(d-1)+63 : 64*(d-1)] and strobe bits [8*(d-1)+7 : 8*(d-1)].
Each partition thus sends and receives 3 x (64 + 64 + 72) = 600 bits per cycle, 1,200 exchange pins in all.
The station for partition pair p to p^d and port X registers ``u_bankrow{p}.xout_X`` slot d and drives ``u_bankrow{p^d}.xin_X`` slot d.
Station registers are clock-gated by the top's own copy of the stage valid.

The decoder computes the selects for each partition and port from p and the keys, with the encodings given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Stage
     - Field
     - 2-bit value
   * - Read, bank side (source p)
     - bsel[2d+1:2d]
     - Bank column Q whose element goes to destination p^d
   * - Read, lane side (destination p)
     - lsel[2k+1:2k]
     - Slot d carrying the element for lane position k
   * - Write, lane side (source p)
     - lsel[2d+1:2d]
     - Lane position k whose element goes to bank row p^d
   * - Write, bank side (destination p)
     - bsel[2q+1:2q]
     - Slot d carrying the element for bank q

As an example, row 0 with both keys at zero gives the selects in the following table.

=========  ===========  ===========  ===========  ===========
Partition  Read bsel    Read lsel    Write lsel   Write bsel
=========  ===========  ===========  ===========  ===========
0          0x78         0x78         0x9C         0x9C
1          0x2D         0x2D         0x63         0x63
2          0xD2         0xD2         0xC9         0xC9
3          0x87         0x87         0x36         0x36
=========  ===========  ===========  ===========  ===========

An invalid read reaches the partitions with ``cmd_rd*_null`` set and returns zero data with valid.
An invalid write reaches them with ``cmd_wr_valid`` low. No bank write is then enabled, and the bypass forwards nothing.

6 Floorplan
===========

6.1 Partition outline
---------------------

The planned outline was about 77 um x 154 um, from 20,500 estimated cells at 46% starting utilization, counting macros and cells over the core.
It was derived again from the first synthesis of the complete RTL (``make bankrow-synth``, areas from Liberty), as given in the following table.

===================================================  ====================
Item                                                 Value
===================================================  ====================
Standard cells after synthesis (18,000)              2,414.5 um2
Scan flop swap, 4,636 x 0.0729 um2                   338.0 um2
Tap and end cap cells, 2,423                         70.7 um2
Macros, 8 at 8.36 um x 33.6 um                       2,247.2 um2
Total                                                5,070.3 um2
Core, 1,372 sites x 548 rows                         74.088 um x 147.960 um
Starting utilization of that core                    46.3%
Die, with a 1.08 um margin                           76.248 um x 150.120 um
===================================================  ====================

The height is 1.97 times the width.
The RTL is frozen at commit 3f08f1b, whose synthesis gives the counts above, so this outline is the partition's outline at RTL freeze.
From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit.

6.2 Placements
--------------

The master is drawn for the north-west place, with the spine on its east edge and the lanes on its west edge.
The four placements are given in the following table.

============  ==========  ===========  ===========
Instance      Place       Orientation  Spine side
============  ==========  ===========  ===========
u_bankrow0    north-west  R0           east
u_bankrow1    north-east  MY           west
u_bankrow2    south-west  MX           east
u_bankrow3    south-east  R180         west
============  ==========  ===========  ===========

Instance u_bankrowN serves bank row N, set by the strap ``cfg_row`` tied to N at the top.

6.3 Partition layout
--------------------

The four banks form a 2x2 group of bank tiles in the north half of the master.
A tile is two macros with their pins facing a common 10 um logic column (left macro FN, right macro N), 27 um x 33.6 um.
A routing channel of about 6 um separates the two tile rows.
The bank-side stages and their exchange registers lie between the tiles and the spine edge.
The west tiles' buses run along their logic columns and then east, through the channel for the north row and along the top of the lane region for the south row.
A macro is then crossed on M6 only by the wires of its bank (about 225), which is 64% of the partition's two thirds of the M6 tracks over a tile.
The lane logic fills the south half, with the lane registers along the west edge and the exchange registers along the east edge.
After MX and R180 the lane halves of the two partitions on one side meet at the die's middle, so the vertical exchange runs between one partition's bank half and the other's lane half.

6.4 Pin sides
-------------

The pins are on M4 and M6, and one pin plan serves all four orientations.
Their places on the master are given in the following table.

========================================================  ===========  ============
Pins                                                      Edge         Position
========================================================  ===========  ============
``xout_rd*``, ``xin_wr_*`` (bank side)                    spine, east  north half
``xin_rd*``, ``xout_wr_*`` (lane side)                    spine, east  south half
``cmd_*``, ``cfg_*``, ``clk``, ``rst_n``, ``scan_*``      spine, east  mid-height
``lane_*``                                                lane, west   south half
========================================================  ===========  ============

6.5 Top level
-------------

The top die is 202.554 um x 330.480 um: two partition widths, a 40.014 um spine and 5.022 um margins across, and two partition heights, a 9.72 um channel, a 5.40 um margin at the south edge and a 15.12 um control strip at the north edge down, each rounded to the placement grid.
The channel between the north and south partitions of a column is at most 10 um wide, and a margin of about 5 um on the west and east edges holds the lane port buffers.
The decoder, the configuration registers and the reset logic sit in the control strip, above the north partitions and the spine, where the command and AXI4-Lite ports enter on the north edge.
The partitions' copies of the applied keys are the exception. Each sits in the spine beside its partition's ``cfg_key`` pins, because from the strip the south partitions' pins lie about 300 um away, beyond the ``cfg`` input budget of that time, 450 ps (vrf-signoff-2).
A copy is loaded at the same edge and under the same conditions as the applied keys, and the path to it from the strip has a cycle of its own.
The lane ports are on the west and east edges.
Each station sits beside its source partition's exchange-out pin, so the stations spread along the spine as the pins do and each long spine wire is driven by a top-level register.

The spine width is set by its vertical tracks, which are given with the demand in the following table.
The demand is the number of nets whose pins lie on both sides of a horizontal cut, at the worst cut of the placed top.

===============================================  ==============  ==============
Quantity                                         Spine 30 um     Spine 40 um
===============================================  ==============  ==============
Nets across the worst cut (y about 190 um)       2,170           2,170
M3, M5 and M7 tracks (27.8, 20.8, 15.6 per um)   1,930           2,570
Tracks left by the M7 straps and the routing     about 1,700     about 2,270
margins
===============================================  ==============  ==============

At 30 um the remainder had to climb to M7 over the partitions' lane halves through the M6 bands, and global routing did not converge.
At 40 um the spine carries the traffic with M7 over the lane halves as a reserve.
With the control logic at the north end of the spine, the nets of the northmost exchange pins and the decoder's fan-out met in the same few rows and overflowed them, so the control logic moved to a strip of its own.
The top routes north-south traffic on M7, over the partitions and in the spine.

6.6 Spine wires
---------------

A spine net that runs from a station to a partition at the other end of the die is up to 280 um long, and the placement estimate of its wire does not show the coupling between the parallel exchange buses.
Extracted, such a net carries about 0.26 fF per um, and a station's INVx2 (about 5.8 ps of output slew per fF at SS) on 280 um reached 500 ps of slew against the 320 ps limit (vrf-signoff-1).
The top therefore buffers every net longer than 100 um at placement.
The slew at the end of a wire of length L from an INVx2 is about 5.8 ps/fF x (0.26 L + 1) fF plus 0.9 r c L squared, with r = 0.019 kOhm/um on M5.
The following table gives the two terms at three lengths.

=========  ===============  ===============  ================
Length     Driver term      Wire term        Slew at SS
=========  ===============  ===============  ================
100 um     157 ps           44 ps            about 200 ps
150 um     232 ps           100 ps           about 330 ps
280 um     428 ps           350 ps           over 500 ps
=========  ===============  ===============  ================

At 100 um the weakest common driver stays at about 60% of the limit, which leaves room for routing detours.
Hold misses at the station end of the exchange paths are repaired with the kit's hold buffers (HB1 to HB4), each of which stands for two or three plain buffers.

7 Power
=======

The power grid is given in the following table.

=========  ===============================  =====================================================
Level      Layers                           Purpose
=========  ===============================  =====================================================
bankrow    M1, M2                           cell rails
bankrow    M5                               straps, crossing each macro to its M4 supply pins
bankrow    M6                               straps, the partition's supply pins
vrf        M1, M2                           cell rails of the spine, channel, control strip and margins
vrf        M7                               straps over the top's rows, and over each partition
                                            down to its M6 pins
vrf        M8, M9                           straps, fed from bumps on M9
=========  ===============================  =====================================================

The partition's M6 wiring, straps included, leaves a third of the M6 tracks to the top in bands that the abstract shows free.
The bands lie outside the tile rows, because the bank buses need M6 there.
The static IR drop limit of 3% per rail is split as 1.0% in the partition and 2.0% at the top, since the drops of the two levels add.
The requirements assume 3 mW per macro, an estimate from the abstract SRAM model. The partition's power in the IR analysis takes the macro power from its Liberty, about 5.9 mW per macro on the workload (bankrow-signoff-3), which is above that assumption.

7.1 Load and budget
-------------------

Sign-off judges the static drop at the power of its own power check, which runs the workload at the typical corner (TT, 0.70 V) and counts each partition at the power of the partition's own sign-off run.
The top's share of 2.0% is therefore 14.0 mV per rail, and the grid is sized for 10 mV.
The load of run vrf-signoff-1 is given in the following table.
It rests on the abstract SRAM model and is an estimate.

=====================  ========  =========
Load                   Power     Current
=====================  ========  =========
Whole die              335.5 mW  479 mA
Each partition         76.8 mW   109.8 mA
Top's own cells        28.2 mW   40.3 mA
=====================  ========  =========

Each partition has 18 M6 supply pins per rail, 15 of them 5.4 um apart across the bank half and 3 in the lane half.
A pin carries 6.1 mA on average, and the bank half draws 1.13 mA per um of its height.
Sign-off takes the kit's resistances: 0.40 ohm per square on M7, M8 and M9, 0.38 on M6, 8.2 ohm per V6 or V7 cut and 6.3 ohm per V8 cut.

7.2 Partition feed
------------------

Sign-off draws the current of a hardened partition's supply pin at the middle of the pin, so the drop along the pin from the nearest crossing to its middle counts in full.
The top's signals do not use M7 over a bank half, which global routing closes to them, and over a lane half they use only the 12 um beside the spine.
Each partition therefore gets M7 straps of its own, 0.288 um wide, with VDD and VSS alternating every 0.36 um across its middle 52 um.
A VDD strap lies on the middle of the pins and a VSS strap 0.36 um to either side.
The 12 um at each edge keep one pair, 5.4 um apart, and leave the other M7 tracks there to the top's signals.

Every supply pin is crossed by 75 straps of its rail.
Each crossing is a V6 array of four 0.288 um bars, counted as 32 cuts (0.26 ohm).
Drawn along its pins, a partition loads each strap with 1.46 mA and each crossing with 0.08 mA, and a strap segment between two M8 straps (6.48 um, 9.0 ohm) carries 0.06 mA and drops less than 0.1 mV.
Under sign-off's model the pins' current gathers at their middles, which adds two terms.
The VDD middle is fed through one crossing, so V6 drops 6.1 mA x 0.26 ohm = 1.6 mV.
The VSS middle lies 0.28 um and 0.44 um from its two nearest straps, 0.36 ohm in all with their crossings, which gives 2.2 mV.
The three straps of a rail nearest the middle carry the bank half's 1.13 mA per um between M8 straps 6.48 um apart.
In parallel they have 3.0 ohm per interval, and a uniformly loaded interval fed at both ends drops 7.3 mA x 3.0 ohm / 8 = 2.7 mV.

7.3 Upper straps and bumps
--------------------------

M8 and M9 carry no signals.
Their straps are 1.8 um wide, near the 2.0 um that the kit allows, and VDD and VSS alternate every 3.24 um.
Each rail then has a strap every 6.48 um, a sheet of 0.4 x 6.48 / 1.8 = 1.44 ohm per square along its straps.
A VDD and a VSS M9 strap straddle the middle of each west partition at 1.62 um, and of each east partition at 1.24 um and 2.0 um.
An M8 strap brings the 7.3 mA of its interval from those M9 straps to the middle, which drops 1.3 mV.
Each M7 to M8 crossing has 92 V7 cuts (0.09 ohm), and each M8 to M9 crossing 256 V8 cuts at the 0.114 um pitch that the deck needs (0.02 ohm).
Through these vias the middle's current drops 0.3 mV.

The bumps stand in six columns, which are given in the following table.

=========  ==========================================  ===============
x (um)     Place                                       First bump
=========  ==========================================  ===============
9.000      inside the west edge                        VDD at 24.3 um
43.146     middle of the west partitions               VSS at 24.3 um
81.900     spine, a third from the west middle         VDD at 24.3 um
120.654    spine, a third from the east middle         VSS at 24.3 um
159.408    middle of the east partitions               VDD at 24.3 um
193.554    inside the east edge                        VSS at 24.3 um
=========  ==========================================  ===============

Along each column VDD and VSS alternate every 24.3 um, from 24.3 um to 315.9 um, and the next column starts with the other rail, so each rail has 39 bumps.
A bump's 16 um pad feeds every M9 strap of its rail that lies wholly under it, two or three straps, at 2 um and 6 um to either side of the bump's row.
That gives 8 or 12 feed points a bump and 340 per rail.

Between the partition middles a bump of a rail serves 38.75 um x 48.6 um (1,883 um2), which over a partition draws 18.1 mA.
Spreading over the 1.44 ohm per square of M8 and M9 from a pad of 8 um radius to the 24.5 um radius of that area drops (18.1 mA x 1.44 ohm / 2 pi) x (ln(24.5 / 8) - 0.45) = 2.8 mV.

7.4 Expected drop
-----------------

The terms of the drop to a partition's supply node are given in the following table, with the drop that sign-off measured on the top of vrf-final-1 with this grid (run vrf-grid-ir-1).
The sum is a hand estimate and not a bound. A mesh model with the same inputs, the bank half as a line load on its middle straps and each bump fed at the committed points, gives up to 17 mV at the middle straps of the south partitions, whose nearest bump of the same rail lies 43 um in from the die edge (design review finding G). The measured figures stand, and each full run repeats the measurement.

==========================================  =============  =============
Term                                        VDD            VSS
==========================================  =============  =============
Bumps through M9 and M8                     2.8 mV         2.8 mV
M8 to the straps on the middle              1.3 mV         1.3 mV
V7 and V8                                   0.3 mV         0.3 mV
M7 straps on the middle                     2.7 mV         2.7 mV
V6 and M6 to the pin middle                 1.6 mV         2.2 mV
Expected, sum                               8.7 mV, 1.24%  9.3 mV, 1.33%
Measured, worst partition                   5.5 mV, 0.79%  6.5 mV, 0.93%
==========================================  =============  =============

The top's own cells take their supply from the M1 and M2 rails, which rise to M7 through stacked vias wherever an M7 strap crosses them.
The top's M7 pattern repeats every 9.0 um per rail and is centred on the spine, with a VSS strap on its middle, so that a VSS strap stands 0.9 um inside each spine edge.
The exchange stations along both spine edges draw most of the spine's current, so each edge also gets a VDD strap 0.34 um inside the rows.
The spine then holds eleven M7 supply straps, which take about 77 of its 625 M7 tracks, 28 more than the seven straps of the earlier grid.
The worst points of run vrf-grid-ir-1 are such cells at the north end of the spine, a clock buffer at 7.8 mV (1.11%) on VDD and a cell near the east stations at 8.7 mV (1.25%) on VSS.

7.5 Power by group
------------------

The power goals are 72.0 mW for the partition and 320.0 mW for the top with its four partitions, at TT on the workload, with and without the ECO.
The power of each level by group of cells and nets is given in the following table, in mW, from ``scripts/power_breakdown.tcl`` on the sign-off runs of release 1.3 (bankrow-signoff-13, vrf-signoff-10) and of release 1.4.
The release 1.4 columns were measured on release-4's partition (bankrow-signoff-14) and on its top after the flavour step (vrf-signoff-12), whose final layouts release 1.4's build (run release-5) repeats byte for byte, with the same sign-off totals.
Clock buffers include the macro branch and the far register buffers, and switching power is counted at the driver of each net.
It rests on the typical-only macro model and is an estimate.

======================  ==============  ==============  ==============  ==============
Group                   bankrow, 1.3    bankrow, 1.4    vrf's own, 1.3  vrf's own, 1.4
======================  ==============  ==============  ==============  ==============
Macros                  46.81           45.72           --              --
Clock buffers           6.55            5.14            4.45            2.43
Clock gates             0.08            0.31            0.09            0.08
Dummy loads             0.82            0               0.35            0
Register clock pins     5.57            5.41            3.28            3.29
Register data           5.69            5.10            2.95            2.94
Hold buffers            0.77            0.61            0.75            0.79
Port buffers            1.91            1.41            2.97            2.49
Repeaters               0.03            0.10            15.56           12.55
Repair buffers          2.58            3.13            0.00            0.00
Logic                   4.76            4.72            4.16            4.20
Total                   75.57           71.65           34.56           28.79
======================  ==============  ==============  ==============  ==============

The top of release 1.3 draws 336.85 mW with its four partitions at 75.57 mW, and the top of release 1.4 315.38 mW with four partitions at 71.65 mW.
The macros take 1.345 pJ on each edge of either clock pin, enabled or not, so their clock pins are gated by the port enables (section 3).
The partition's goal is met by 0.35 mW. With the ECO, release 1.4's partition draws 71.636 mW and the top 315.33 mW (bankrow-eco-signoff-10, vrf-eco-signoff-11).

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The clocks are given in the following table.

=========  ===========  ===========  ==========================================================
Clock      func period  shift        Source
=========  ===========  ===========  ==========================================================
clk        943 ps       10 ns        port ``clk``
axi_clk    1,886 ps     10 ns        port ``axi_clk``, divided by two from ``clk`` outside
=========  ===========  ===========  ==========================================================

``axi_clk`` rises on alternate ``clk`` edges and reaches its port 0 to 60 ps after the coincident ``clk`` edge.
The func SDC defines ``axi_clk`` from ``clk`` and applies that window as early and late source latency. Hold repair and sign-off then cover the paths between the clocks.
Only the top has ``axi_clk``.

The top's ``clk`` tree has two parts.
The four partition clock pins hang on a trunk from the clock port down the spine to its middle, and then on four branches with the same number of stages and nearly the same length, so that they keep together at every corner.
The top's own register trees follow a chain of delay stages that shares the trunk's first wire.
The partition branches get delay stages until the four copies' registers, at their clock pins plus their mean latency inside, meet at SS and at FF alike, within the worse of the two corners' mismatches.
The top's register trees then get the fewest delay stages that end their mean at or after the latest copy's registers at both corners, because the top's port delays count from a register at that mean, and the partition's minimum input delays count on the top launching no earlier than the partition's registers.
One stage is about 24 ps at SS and 14 ps at FF, so the top's registers end up to one stage after the copies.
The tree stage judges the stages on placement estimates, and global routing moves the top's register trees later than the copies' registers: 14.5 ps at SS and 10.4 ps at FF on the top itself and 3.4 and 4.1 ps on the latest copy, an offset that extraction keeps (tree-means-1).
The target of the top's register trees therefore lies 17.0 ps at SS and 14.0 ps at FF below the latest copy's registers (``flow/vrf/cts.tcl``), and on the routed top of tree-trial-2 they end 14.8 to 20.3 ps after the copies at SS, with 4 delay stages.
On the placement of release 1.1 that rule gives 4 stages, 16.3 ps after the copies at SS and 10.8 ps at FF at the clock tree stage, where the earlier rule, nearest at the worse corner, chose 3 stages and ended them 7.3 ps and 2.8 ps before the copies (vrf-final-8). The earliest changes on ``cmd``, ``cfg`` and ``rst_n`` of the north copies then fell 8 to 13 ps below their minima (section 9.3).
The later top costs the exchange outputs hold delay at the stations, about 120 more hold buffers per copy in a trial to global route on that placement (vrf-cts-trial-1).

The two clocks are related, and the paths between them are ordinary timed paths without synchronizers.
A signal from the ``clk`` domain to the ``axi_clk`` domain is a level or a toggle held for at least 2 ``clk`` cycles, never a 1-cycle pulse.
A write to MAP, GEOM or STATUS is carried to the ``clk`` domain by a toggle request and returned by a toggle acknowledge.

8.2 Resets
----------

Both resets are active low and synchronous to their own clock, because no ASAP7 scan flop has an asynchronous reset.
``rst_n`` is registered at the top (reset register 1), and that register drives each partition's ``rst_n``, where it is registered again (reset register 2).
``cmd_*_ready`` is a register that falls right after the first edge at which ``rst_n`` is sampled low and rises only with the top's copy of reset register 2, so no command is accepted before the partitions leave reset.
The configuration registers take both resets together only where one ``axi_clk`` edge samples ``rst_n`` and ``axi_rst_n`` low. The ``axi_clk`` side makes that decision from the two ports at its own edge and registers it, and the ``clk`` side loads the applied copy, the partition key copies and the acknowledge toggle from that register, so both copies and both toggles take their reset values from one decision.
Data registers have no reset, and control registers (valid bits, states) have a synchronous reset.
The outcome of each reset is specified in Portulaca-VRF Interface, section 8.

8.3 Modes and scan
------------------

The modes are ``func`` and ``shift``.
Scan is full, with multiplexed scan flops of type SDFH, which has only a QN output.
Each clock gate is an ICGx1 behind the wrapper, with its SE pin driven by ``scan_en``. The flow sizes the 16 macro clock gates of a partition up to ICGx5, which drives the macro's 25 fF clock pin.
The top has five chains, and no chain mixes ``clk`` and ``axi_clk`` flops.
Chains 0..3 are ``clk`` chains.
Chain p runs from ``scan_in[p]`` through the chain of ``u_bankrow{p}``, then from the partition's ``scan_out`` through the top's ``clk`` flops of that partition's quadrant to ``scan_out[p]``.
The partition's ``scan_in`` is therefore driven by its port in the layout as in the RTL, and only the top's part of each chain is inserted.
The partition's chain visits its 45 gated clocks (44 clock gates and ``clk``) one at a time, in strips within each, because a link between two gated clocks needs hold delay for the skew between their trees.
Chain 4 is the ``axi_clk`` chain of the top, from ``scan_in[4]`` to ``scan_out[4]``.

9 Timing budgets
================

9.1 Margins
-----------

The margins applied at sign-off are given in the following table.

=====================================  ================================
Item                                   Value
=====================================  ================================
Setup uncertainty                      28 ps
Hold uncertainty                       8 ps
On-chip variation                      5%
Derate on the macros                   10% (typical view only)
Setup corner                           SS
Hold corners                           SS and FF
=====================================  ================================

The macro timing figures of section 10 are estimates, because the macro has only a typical view.

9.2 Top port budgets
--------------------

The external delays of the top's ports are given in the following table, with a minimum of 0 ps, a BUFx4_ASAP7_75t_R driver and a 4 fF load.
The ``axi_*`` row includes ``axi_rst_n``.

=====================================  =============  ===========  =============
Ports                                  func max       Clock        shift max
=====================================  =============  ===========  =============
``lane_*`` (adjacent lanes)            377 ps         clk          4.0 ns
``cmd_*``                              470 ps         clk          4.0 ns
``axi_*``                              943 ps         axi_clk      4.0 ns
``rst_n``, ``scan_*`` (chains 0..3)    470 ps         clk          4.0 ns
``scan_in[4]``, ``scan_out[4]``        470 ps         axi_clk      4.0 ns
=====================================  =============  ===========  =============

9.3 Partition budgets
---------------------

Each exchange and command pin of the partition is registered on both sides, and each lane pin is a register pin inside the partition.
One set of port budgets serves all four placements.
A budget is an external delay counted from the mean clock arrival of the partition's own registers, with a BUFx4_ASAP7_75t_L driver and a 4 fF load.
The maximum is the top's share of the 943 ps cycle, and the partition keeps the rest, less 28 ps of setup uncertainty.
The minimum is the earliest time at FF at which the top may change an input, so the partition adds hold delay only for an earlier change.

The budgets are derived from what each side uses in flat timing of the four placements (run flat-vs-views-2, bankrow-signoff-8 with vrf-final-4).
A maximum covers the top's longest path in any placement, and the partition's share covers its own longest path, each with a margin.
A minimum lies about 10 ps below the earliest arrival that the top delivers at FF in any placement.
The func budgets are given in the following table, with the time that each side used in flat-vs-views-2 (worst placement in parentheses) and the margin that each side keeps against it.

=============  ====  =====  =====  ==============  ===============  ========  ==========  ==============  ===========
Ports          Dir.  Max    Min    Top uses        Partition uses   Top       Partition   Earliest at FF  Min
                     (ps)   (ps)   (ps)            (ps)             margin    margin      (ps)            margin
=============  ====  =====  =====  ==============  ===============  ========  ==========  ==============  ===========
``lane_wr_*``  in    500    0      464.3 (0)       203.4 (1)        35.7      239.6       -6.8 (2)        -6.8
``xin_*``      in    450    55     368.8 (0)       292.7 (3)        81.2      200.3       66.1 (2)        11.1
``cmd_*``      in    480    65     402.7 (3)       304.0 (2)        77.3      159.0       79.5 (1)        14.5
``rst_n``      in    480    55     360.4 (3)       205.8 (2)        119.6     257.2       68.9 (0)        13.9
``cfg_*``      in    350    15     256.4 (2)       441.7 (1)        93.6      151.3       27.0 (1)        12.0
``scan_in``    in    760    30     726.3 (3)       192.1 (2)        33.7      -9.1        40.9 (1)        10.9
``scan_en``    in    600    0      (held)          (held)
``lane_rd*``   out   480    0      425.5 (1)       196.9 (2)        54.5      266.1       23.7 (3)        23.7
``xout_*``     out   450    0      229.7 (0)       209.9 (1)        220.3     283.1       19.6 (2)        19.6
``scan_out``   out   450    0      80.7 (1)        264.6 (3)        369.3     228.4       81.1 (2)        81.1
=============  ====  =====  =====  ==============  ===============  ========  ==========  ==============  ===========

For an output the partition's earliest change is given, against a minimum of 0 ps.
The top needs the exchange outputs up to 48.6 ps after the mean in release-3 (54.6 ps in release 1.2, 36.7 ps in flat-vs-views-2), because its stations are clocked later than the partitions at FF, and adds that hold delay itself, on the view's clock-to-output arcs.
The top's use of an input runs from the copy's mean register clock arrival to the pin, and of an output from the pin to the top's capture, including its setup and uncertainty.
``scan_en`` is held low in func mode, so it has no func path at sign-off.
Its func maximum serves the layout flows alone, which lift the case analysis to buffer the enable and repair its hold, and time it over ten cycles.
Sign-off times it in shift mode, where it switches.

The lane maximum is the top's 377 ps port budget plus about 90 ps of port buffer and wire to the partition pin, and the lane output maximum is 377 ps plus about 50 ps.
``scan_in`` carries the top's 470 ps port budget for ``scan_in[p]`` and about 256 ps of wire from the north end of the spine to the south-east partition, which together leave the partition 183 ps.
The partition used 192 ps of that in flat-vs-views-2, of which 81 ps were three hold buffers for a minimum of 0 ps. With the 30 ps minimum they are expected to go, which the next flat comparison must show.
The lane minimum stays at 0 ps. The top delivered the lane inputs of the south partitions up to 6.8 ps before their registers' mean at FF, because its tree balanced the partition branches at SS alone, and the tree of section 8.1 balances them at FF as well (+0.9 to +3.5 ps in the four placements of vrf-final-7, flat-vs-views-3).
A negative lane minimum would instead cost the partition about 240 more hold buffers per copy.
The same balance brings the north partitions' registers about 18 ps later at FF relative to the top's, so the earliest arrivals on ``cmd``, ``cfg``, ``rst_n`` and ``scan_in`` of the north copies fall by about that much.
The top of release 1.1 delivered 52.4, 7.0, 44.1 and 27.7 ps there, below the minima, and the lane inputs of ``u_bankrow0`` used 531.8 ps of their 500 ps maximum, 79.5 ps of it a hold buffer on one port (flat-vs-views-4).
Two rules of the flow now hold the minima.
The mean of the top's register trees ends at or after the partitions' registers at both corners (section 8.1), so the top's port reference and most of its registers launch no earlier than the registers that they feed. A top register on an early leaf can still launch up to about 10 ps before them at FF.
Each hold arc of an input with a minimum above 0 ps is raised in the views to that input's earliest allowed change, so that the top's hold repair and sign-off hold every such input to its minimum, whatever register launches it (below).
The north copies sit beside the decoder and the south copies behind about 200 um more spine, so one source often needs hold delay for the north copies alone.
The top's repair therefore puts the delay for these inputs on the branch of the copy that needs it, beside its pins, ahead of the stock hold repair, which would place it at the source register's output, ahead of the net that feeds all four copies (release 1.2 brought the south copies' ``cmd`` 530.8 ps after their registers' mean in this way, against the 480 ps maximum).
On release-3 the budget check finds every maximum and every minimum met in all four placements, with and without the ECO. The least margins are 8.3 ps on a minimum (``cmd``, ``u_bankrow1``; 8.2 ps with the ECO) and 15.8 ps on a maximum (``lane``, ``u_bankrow2``), and the south copies' ``cmd`` inputs use 421.6 ps of their 480 ps.

In shift mode every port has 4.0 ns of the 10 ns period on either side, and the func minimum delays.
``scan_en`` has no case analysis in shift mode, so its paths to the SE pins of the scan flops and clock gates are timed there, beside the SI and D paths of every scan flop.
Hold does not depend on the period, and the top drives every pin over the same wires in both modes.

The partition's timing views, which the top is placed, routed and signed off with, model every data input at the kit's slew limit of 320 ps for setup and at an ideal slew for hold, and give every data input a maximum transition of 320 ps, which the top's repair and sign-off then hold.
Setup by the views is then at least as pessimistic as flat timing.
The hold arc of every input whose minimum is above 0 ps (``xin``, ``cmd``, ``rst_n``, ``cfg``, ``scan_in``) is raised to the input's minimum delay counted from the mean clock latency of the partition's registers, less the 8 ps hold uncertainty that the top adds, wherever the partition's own need lies below it.
On the partition of release 1.1 that raised the arcs of 691 inputs by 27 to 81 ps at FF (views-trial-1), so the views' hold is pessimistic on those classes by the partition's own margin over its minimum.
The inputs with a minimum of 0 ps keep the partition's own arcs, because a floor there would lift the lane arcs by about 24 ps and the top's hold repair would pad every lane input for its margin. Their minimum is held by the clock balance of section 8.1 and shown by the budget check.

The budgets are held in the partition's constraints and sign-off configuration, and flat timing across both levels is closed with extracted parasitics.
Flat timing applies the top's port delays from the same register as the top's own timing, the top register nearest the mean clock arrival of the top's registers.
A flat session that chose its reference among the registers of both levels would count the ports from a partition register, about 16 ps earlier at FF, and move every port delay by that much.

The budget check (``make check-budgets``, part of ``make checks`` and ``make checks-eco``) times every port class of the four copies flat and with the views, setup at SS and hold at FF, with the top's port references from its sign-off run.
It fails when either side uses more than its share of the cycle in any copy, when an input changes before its minimum, or when a class has no figure.

9.4 Sign-off names
------------------

The names used by sign-off are given in the following table.

=================  ==================================================================
Name               Value
=================  ==================================================================
Levels             ``vrf`` (top), ``bankrow`` (partition)
Instances          ``u_bankrow0`` .. ``u_bankrow3`` (north-west, north-east, south-west, south-east)
Macro              ``fakeregfile_128x64``, 8 per partition
Clocks             ``clk``, ``axi_clk``
Modes              ``func``, ``shift``
Workload figures   ``FIGURE read_elements_per_cycle``, ``write_elements_per_cycle``, ``read_latency_cycles``
Goals              ``bench_read_elements_per_cycle`` >= 32, ``bench_write_elements_per_cycle`` >= 16, ``bench_read_latency_cycles`` <= 9
=================  ==================================================================

10 Estimates and risks
======================

The planning estimates and the counts of the first synthesis are given in the following table.
The macro figures rest on the abstract and typical-only SRAM model, so they stay estimates.

==========================================  ==========================  ===============================
Item                                        Plan estimate               First synthesis
==========================================  ==========================  ===============================
Partition flops                             4,900                       4,636
Partition cells                             15,000 to 20,500            18,000 and 8 macros
Top station flops                           2,400 (12 pairs x 200)      2,400
Top cells                                   11,000 to 13,000            7,330
Whole design                                about 95,000 and 32 macros  79,330 and 32 macros
Macro clock-to-output, setup, hold          218 ps, 50 ps, 50 ps        (typical, before derating)
Macro power                                 3 mW each, 96 mW in all     (estimate)
Three-column partition                      for information only        12,000 to 13,000 (estimate)
==========================================  ==========================  ===============================

The planned sizes are corrected to the synthesized counts, and nothing is padded.

The main risks are listed below.

* Each partition has 1,200 exchange pins on its spine edge.
* The bank-side buses cross the bank tiles on M5 and M6 while a third of M6 is kept for the top.
* The realignment stages sit between the macro read registers and the exchange registers.
* Each spine crossing gets a single cycle, and the fixed latency leaves only the reserve of section 4.4 for another station.
