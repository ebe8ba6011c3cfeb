========================
Portulaca-VRF Interface
========================

1 Ports
=======

The block ``vrf`` has three view command channels (rd0, rd1, wr) on ``clk``, sixteen 64-bit lanes per port, an AXI4-Lite slave on ``axi_clk`` and five scan chains.
All signals are active high except the resets, and each input is sampled on the rising edge of its clock.
Edge t below is a rising edge of ``clk``, and the cycle after edge t is the interval from edge t to edge t + 1.

1.1 Top ports
-------------

The ports of ``vrf`` are given in the following table.

============================================================  =================  ===========  ============  ========================================
Port                                                          Dir                Width        Clock         Meaning
============================================================  =================  ===========  ============  ========================================
``clk``                                                       in                 1                          core clock, 943 ps
``axi_clk``                                                   in                 1                          configuration clock, ``clk``/2, synchronous
``rst_n``                                                     in                 1            clk           core reset, active low, synchronous
``axi_rst_n``                                                 in                 1            axi_clk       configuration reset, active low, synchronous
``cmd_rd0_valid``, ``cmd_rd0_ready``                          in, out            1, 1         clk           read view command handshake, port rd0
``cmd_rd0_kind``, ``cmd_rd0_reg``, ``cmd_rd0_index``          in                 3, 3, 4      clk           view kind, 2D register, view index (section 2.2)
``cmd_rd1_*``                                                                                 clk           as ``cmd_rd0_*``, port rd1
``cmd_wr_valid``, ``cmd_wr_ready``                            in, out            1, 1         clk           write view command handshake
``cmd_wr_kind``, ``cmd_wr_reg``, ``cmd_wr_index``             in                 3, 3, 4      clk           as for reads
``lane_rd0_data``, ``lane_rd1_data``                          out                1024 each    clk           read data, lane k at [64k+63:64k]
``lane_rd0_valid``, ``lane_rd1_valid``                        out                4 each       clk           read data valid, bit p for lanes 4p..4p+3
``lane_wr_data``, ``lane_wr_strb``                            in                 1024, 128    clk           write data, lane k at [64k+63:64k], strobes at [8k+7:8k]
``axi_awvalid``, ``axi_awready``, ``axi_awaddr``              in, out, in        1, 1, 8      axi_clk       write address channel
``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``  in, out, in, in    1, 1, 32, 4  axi_clk       write data channel
``axi_bvalid``, ``axi_bready``, ``axi_bresp``                 out, in, out       1, 1, 2      axi_clk       write response channel
``axi_arvalid``, ``axi_arready``, ``axi_araddr``              in, out, in        1, 1, 8      axi_clk       read address channel
``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``  out, in, out, out  1, 1, 32, 2  axi_clk       read data channel
``scan_en``, ``scan_in``, ``scan_out``                        in, in, out        1, 5, 5      clk, axi_clk  scan enable and chains 0..4, ``scan_out`` low in RTL
============================================================  =================  ===========  ============  ========================================

1.2 Lanes and partitions
------------------------

Lane k (0..15) is served by partition k[3:2] at lane position k[1:0].
The numbering is given in the following table.

============  =========  ===============  ===============  ===================
Partition p   Lanes      Data bits        Strobe bits      Valid bit
============  =========  ===============  ===============  ===================
0             0..3       [255:0]          [31:0]           ``lane_rd*_valid[0]``
1             4..7       [511:256]        [63:32]          ``lane_rd*_valid[1]``
2             8..11      [767:512]        [95:64]          ``lane_rd*_valid[2]``
3             12..15     [1023:768]       [127:96]         ``lane_rd*_valid[3]``
============  =========  ===============  ===============  ===================

Strobe bit 8k+b enables byte b of lane k, which is data bits [64k+8b+7 : 64k+8b].

1.3 Partition ports
-------------------

The ports of ``bankrow`` are given in the following table.
Slot d (1..3) of an exchange bus occupies data bits [64*(d-1)+63 : 64*(d-1)] and strobe bits [8*(d-1)+7 : 8*(d-1)] and connects partition p with partition p^d.

======================================================  ===========  ========  ========================================
Port                                                    Dir          Width     Meaning
======================================================  ===========  ========  ========================================
``clk``                                                 in           1         core clock
``rst_n``                                               in           1         core reset from the top's reset register, registered again inside
``cfg_row``                                             in           2         strap, physical bank row p
``cfg_key_row``, ``cfg_key_col``                        in           2, 2      applied keys
``cmd_rd0_valid``, ``cmd_rd0_null``                     in           1, 1      read view valid, invalid read that returns zero data
``cmd_rd0_kind``, ``cmd_rd0_reg``, ``cmd_rd0_index``    in           3, 3, 4   view fields
``cmd_rd0_bsel``, ``cmd_rd0_lsel``                      in           8, 8      realignment selects (Portulaca-VRF Specification, section 5)
``cmd_rd1_*``                                           in           as rd0    port rd1
``cmd_wr_valid``                                        in           1         write view valid, low for an invalid write
``cmd_wr_kind``, ``cmd_wr_reg``, ``cmd_wr_index``       in           3, 3, 4   view fields
``cmd_wr_bsel``, ``cmd_wr_lsel``                        in           8, 8      realignment selects
``xout_rd0_data``, ``xout_rd1_data``, ``xout_wr_data``  out          192 each  slots 1..3 to the stations
``xout_wr_strb``                                        out          24        write strobes, slots 1..3
``xin_rd0_data``, ``xin_rd1_data``, ``xin_wr_data``     in           192 each  slots 1..3 from the stations
``xin_wr_strb``                                         in           24        write strobes, slots 1..3
``lane_wr_data``, ``lane_wr_strb``                      in           256, 32   lane position k at [64k+63:64k] and [8k+7:8k]
``lane_rd0_data``, ``lane_rd1_data``                    out          256 each  read data, same layout
``lane_rd0_valid``, ``lane_rd1_valid``                  out          1 each    read data valid
``scan_en``, ``scan_in``, ``scan_out``                  in, in, out  1, 1, 1   scan, ``scan_out`` low in RTL
======================================================  ===========  ========  ========================================

Each exchange pin and command pin is a register pin inside the partition.
The partition's timing is given in the following table, on the edge numbers of the top, where the partition command inputs are sampled at edge 2.

=====================================  ==================================
Event                                  Edge
=====================================  ==================================
``lane_wr_*`` sampled                  0
``cmd_*`` sampled                      2
``xout_wr_*`` loaded                   3
``xin_wr_*`` sampled                   5
``xout_rd*_data`` loaded               6
Macros written                         7
``xin_rd*_data`` sampled               8
``lane_rd*_data``, valid loaded        9
=====================================  ==================================

2 View commands
===============

2.1 Handshake
-------------

A command is accepted at the ``clk`` edge at which its port's ``cmd_*_valid`` and ``cmd_*_ready`` are both high.
Kind, register and index are sampled at that edge only, and ``cmd_*_valid`` may rise or fall at any time.
``cmd_*_ready`` is a register and does not depend on ``cmd_*_valid``.
The three ready outputs are low together during a core reset (section 8.2) and while a configuration register is written (section 6), and high otherwise.
Each port therefore accepts one command per cycle, and the three ports are independent.

2.2 View kinds
--------------

The kinds, the use of the 4-bit index and the element (r, c) that lane k accesses are given in the following table.

=====  ==========================  ======================================  ===============================
kind   View                        index                                   Lane k accesses (r, c)
=====  ==========================  ======================================  ===============================
0      row i                       i = index                               (i, k)
1      column j                    j = index                               (k, j)
2      main diagonal               ignored                                 (k, k)
3      block (bi, bj)              bi = index[3:2], bj = index[1:0]        (4*bi + k[3:2], 4*bj + k[1:0])
4      transposed block (bi, bj)   bi = index[3:2], bj = index[1:0]        (4*bi + k[1:0], 4*bj + k[3:2])
5..7   none                        ignored                                 invalid command (section 7)
=====  ==========================  ======================================  ===============================

The 2D register is ``cmd_*_reg``.
A view never names one element twice, so a write view writes each of its 16 elements once.

2.3 Reads
---------

The read latency is exactly 9 cycles.
For a read accepted at edge t, ``lane_rd*_valid`` is high on all four bits in the cycle after edge t + 9, and ``lane_rd*_data`` lane k then holds the element that lane k accesses.
``lane_rd*_valid`` is low in each cycle for which no read of that port was accepted 9 edges earlier.
The data outputs are not specified while their valid is low.

2.4 Writes
----------

``lane_wr_data`` and ``lane_wr_strb`` are sampled at the edge at which the write command is accepted.
Lane k writes its data to the element that lane k accesses, in the bytes whose strobe bit is 1.
An element with a partial strobe keeps its other bytes.
An element whose eight strobe bits are all 0 is neither written nor forwarded to a read (section 4).
The write reaches the array 7 cycles after its acceptance, which is seen at the ports only through the offsets of section 4.

2.5 Throughput
--------------

With all ready outputs high, the block sustains one read view on each of rd0 and rd1 and one write view per cycle, for all kinds.
This is 32 elements read and 16 elements written per cycle.

3 Element values
================

The macros are not reset.
An element that has never been written reads as undefined (X in four-state simulation).
A MAP write that changes either key leaves every element undefined for software until it is written again (section 6).
Neither reset changes a stored element, apart from the writes of the window of section 8.2.

4 Requests that meet
====================

4.1 Read after write
--------------------

A read of an element accepted at edge t_r and a write of the same element accepted at edge t_w meet at offset t_r - t_w.
The value returned at each offset is given in the following table, for a write whose strobe for that element is not all 0.

============  ================================================================
Offset        Read returns
============  ================================================================
< 0           the value before the write
0             the value before the write (accepted at the same edge)
1, 2          the value before the write
3             the whole write data word of that lane, in the frozen design also under a partial strobe
>= 4          the stored value after the write, with unstrobed bytes kept
============  ================================================================

Taken together, in the frozen design a read accepted at edge t_r returns the write data word of a write accepted at t_r - 3 whose strobe for that element is not all 0.
Otherwise it returns the element as left by all writes accepted at or before edge t_r - 4, applied in acceptance order with their strobes.

The bypass ECO changes offset 3 under a partial strobe only.
The outcome for each strobe pattern, in the frozen design and after the ECO, is given in the following table.
The old value is the element before the write, and the merged value is the old value with the strobed bytes taken from the write data word.

======  ========================  ====================  ====================
Offset  Strobe of the element     Frozen design         ECO
======  ========================  ====================  ====================
< 0     0x00 (all zero)           old value             old value
< 0     one byte (0x04)           old value             old value
< 0     alternate (0x55, 0xAA)    old value             old value
< 0     0xFF (all ones)           old value             old value
0       0x00 (all zero)           old value             old value
0       one byte (0x04)           old value             old value
0       alternate (0x55, 0xAA)    old value             old value
0       0xFF (all ones)           old value             old value
1, 2    0x00 (all zero)           old value             old value
1, 2    one byte (0x04)           old value             old value
1, 2    alternate (0x55, 0xAA)    old value             old value
1, 2    0xFF (all ones)           old value             old value
3       0x00 (all zero)           old value             old value
3       one byte (0x04)           write data word       merged value
3       alternate (0x55, 0xAA)    write data word       merged value
3       0xFF (all ones)           write data word       write data word
>= 4    0x00 (all zero)           old value             old value
>= 4    one byte (0x04)           merged value          merged value
>= 4    alternate (0x55, 0xAA)    merged value          merged value
>= 4    0xFF (all ones)           write data word       write data word
======  ========================  ====================  ====================

After the ECO, a read accepted at edge t_r thus returns the element as left by all writes accepted at or before edge t_r - 3, applied in acceptance order with their strobes.

4.2 Other cases
---------------

The outcome of every other case in which two requests meet on one element, register or resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - rd0 and rd1 read one element in the same cycle
     - Both return the same value, by section 4.1, once the element has been written.
   * - Two writes of one element
     - They are applied in acceptance order, byte by byte. Two writes are never accepted at the same edge.
   * - A write with strobe 0x00 on an element, and a read at offset 3
     - The read returns the stored value, as if the write had not been made.
   * - An invalid write, and a read of an element it names at offset 3
     - The read returns the stored value.
   * - An invalid read and a valid write, any offset
     - The read returns zero data, and the write is made.
   * - Commands on rd0, rd1 and wr in the same cycle
     - Independent. One invalid command does not affect the others.
   * - An AXI read and an AXI write of one register accepted at the same ``axi_clk`` edge
     - The read returns the value before the write.
   * - AW and W of one write
     - Accepted in either order or at the same edge. The write is accepted at the edge at which the later of the two completes.
   * - A command and a configuration write
     - By section 6.
   * - An invalid command setting a STATUS bit, and a clear of that bit
     - Never at the same edge, because the clear is applied only when no command is in flight (section 6).
   * - A command and the start of a core reset
     - By section 8.2.

5 Configuration registers
=========================

5.1 Register map
----------------

The registers are given in the following table.
Addresses are decoded on bits [7:2], and bits [1:0] are ignored.
Bits not named read as 0.

========  ========  ======  ============  =============================================================
Address   Name      Access  Reset         Fields
========  ========  ======  ============  =============================================================
0x00      ID        RO      0x5652_4601   constant
0x04      MAP       RW      0x0000_0000   [1:0] key_row, [3:2] key_col
0x08      GEOM      RW      0x0000_0008   [3:0] number of 2D registers in use
0x0C      STATUS    RW1C    0x0000_0000   [0] rd0 error, [1] rd1 error, [2] wr error, sticky
========  ========  ======  ============  =============================================================

GEOM sets the number of 2D registers that commands may name (section 7).
GEOM values 9..15 act as 8 and read back as written.
The reset values are loaded when both resets are asserted together (section 8.4).

5.2 Accesses and responses
--------------------------

The outcome of each access is given in the following table.
OKAY is 0 and SLVERR is 2.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Access
     - Response
     - Effect
   * - Read of ID, MAP, GEOM or STATUS
     - OKAY
     - value at the edge at which AR is accepted
   * - Read of any other address
     - SLVERR
     - ``axi_rdata`` is 0
   * - Write of MAP or GEOM with ``axi_wstrb[0]`` = 1
     - OKAY
     - fields written from ``axi_wdata[3:0]``, applied by section 6
   * - Write of STATUS with ``axi_wstrb[0]`` = 1
     - OKAY
     - bits [2:0] written as 1 are cleared, applied by section 6
   * - Write of ID, or of MAP, GEOM or STATUS with ``axi_wstrb[0]`` = 0
     - OKAY
     - none
   * - Write of any other address
     - SLVERR
     - none

``axi_wstrb[3:1]`` is ignored.
At most one write and one read are outstanding.
``axi_awready`` stays low from its handshake until the write's B handshake, and so does ``axi_wready``.
``axi_arready`` stays low from its handshake until the R handshake.
MAP and GEOM read the AXI copy, which is written at the edge at which the write is accepted.
STATUS reads the bits in the ``clk`` domain directly, and a clear is seen only once it has been applied.

6 Configuration changes
=======================

MAP and GEOM are held twice, as the AXI copy and as the applied copy that the commands use.
A write of MAP or GEOM with ``axi_wstrb[0]`` = 1, and a write of STATUS with ``axi_wstrb[0]`` = 1, is a configuration change and is made in the following order:

1. The write is accepted and the AXI copy is written.
2. The request reaches the ``clk`` domain, and all ``cmd_*_ready`` outputs are lowered.
3. The change waits until no accepted command is in flight, which is up to 9 cycles after the last acceptance.
4. The applied copy is loaded from the AXI copy, or the STATUS bits are cleared.
5. The acknowledge returns to the ``axi_clk`` domain, ready rises again, and B is sent. Outside a core reset, ready is high again before ``axi_bvalid`` rises.

The rules seen at the ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command accepted
     - Configuration used
   * - at or before the edge at which the configuration write is accepted
     - old values
   * - at a ``clk`` edge after ``axi_bvalid`` of that write has risen
     - new values
   * - between these two
     - old or new values, the same set for the whole command

The number of cycles for which ready is low, and the delay to B, are not specified.
A MAP write that changes either key re-maps all elements, so their values are undefined for software after it, and software writes MAP before the first write view.
The stored words are not moved: after the change, each element reads the word held at the bank and address that the new keys give it.
The testbench checks this, because it is the only place at which the keys can be seen at the ports.
A change of GEOM leaves the stored elements unchanged.
A write that changes nothing by section 5.2 may or may not lower ready, and its B may come at any time.
A STATUS bit set by a command accepted after the clear is applied can already be set when B is sent.

7 Invalid commands
==================

A command is invalid when its kind is 5, 6 or 7, or when its register is not below GEOM in the applied copy, so GEOM 0 makes all commands invalid.
The diagonal ignores its index, and any index is valid for the other kinds.
An invalid command is accepted like a valid one and does not affect the handshake or the other ports.
It sets its port's STATUS bit (rd0 bit 0, rd1 bit 1, wr bit 2).
For a command accepted at edge t, the bit is set no later than edge t + 9, and a STATUS read whose AR is accepted after that edge returns it set unless it has been cleared since.
An earlier read may return it set or clear.
An invalid read asserts ``lane_rd*_valid`` on all four bits in the cycle after edge t + 9, with all data bits 0.
An invalid write changes no element and forwards nothing.

8 Resets
========

8.1 Minimum lengths
-------------------

Both resets are active low and synchronous to their own clock.
The minimum lengths are given in the following table.

==================================  ===================================================
Reset                               Minimum
==================================  ===================================================
``rst_n``                           sampled low at 4 consecutive ``clk`` edges
``axi_rst_n``                       sampled low at 2 consecutive ``axi_clk`` edges
Both together (and at power-up)     both sampled low at 4 consecutive ``axi_clk`` edges
==================================  ===================================================

8.2 Core reset
--------------

Let t0 be the first ``clk`` edge at which ``rst_n`` is sampled low, and t1 the first edge after it at which ``rst_n`` is sampled high.
The outcome at each edge is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Outcome
   * - up to t0 - 10
     - Commands accepted complete normally.
   * - t0 - 9 to t0
     - Commands accepted may or may not complete. A read may lose its valid, on all four bits together, and if it returns, each element is a value that section 4.1 allows with each write of this window taken as made or not made. Each element of a write holds the old or the new value.
   * - after t0
     - All ``cmd_*_ready`` outputs are low, and no command is accepted.
   * - t0 + 9 and later
     - ``lane_rd*_valid`` is low until a read accepted after the reset returns. A read accepted at t0 does not return.
   * - t1 + 1
     - All ``cmd_*_ready`` outputs rise after this edge, together with the partitions' reset release.
   * - t1 + 2 and later
     - Commands are accepted and complete normally, from the first ready cycle on.

A core reset flushes all pipelines, clears STATUS (including bits of commands from the window) and leaves the stored elements unchanged, except the writes of the window above.
A STATUS read whose AR is accepted after edge t0 + 2 returns the cleared bits as 0.
A configuration change pending at the reset is completed. The applied copy is loaded from the AXI copy, and B is sent.
A configuration write accepted at or before edge t1 is applied in the same way, by edge t1 + 1.
The AXI ports are not affected.

8.3 AXI reset
-------------

Let a0 be the first ``axi_clk`` edge at which ``axi_rst_n`` is sampled low, and a1 the first edge after it at which it is sampled high.
After a0, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low, and any transfer in progress is dropped without a response.
No transfer is accepted before edge a1 + 1, and the first transfer after the reset completes normally.
The AXI copy of MAP and GEOM is reloaded from the applied copy, so the mapping does not change.
A configuration change whose B was not sent is abandoned, unless the ``clk`` domain applied it at or before edge a0, and in both cases MAP and GEOM read back the applied values.
STATUS, the view command ports and the stored elements are not affected, apart from ready rising again when an abandoned change stops draining.

8.4 Both resets
---------------

When ``rst_n`` and ``axi_rst_n`` are both sampled low at 4 consecutive ``axi_clk`` edges, both copies of MAP and GEOM load their reset values (MAP 0, GEOM 8), STATUS is cleared, and each reset otherwise acts as in sections 8.2 and 8.3.
At power-up both resets must overlap in this way.
With a shorter overlap, the values of MAP and GEOM are not specified and must be written by software, and they read back the values that the commands use.
A core reset and an AXI reset that no ``axi_clk`` edge samples low together each act alone, as in sections 8.2 and 8.3, in either order and at any spacing.

9 Verification plan
===================

The bench runs that cover each rule are given in the following table.
Each run also checks the latency of section 2.3 and the values of section 4.1 for each read it makes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Run
   * - Ports, lane numbering, handshake, view kinds, latency (sections 1, 2.1 to 2.3)
     - ``test=views``
   * - Read after write at every offset, rd0 and rd1 on one element, two writes on one element (sections 2.4, 4)
     - ``test=random,seed=1``, ``test=random,seed=2``
   * - Partial and zero strobes, bypass of a partial strobe (sections 2.4, 4)
     - ``test=strobes``
   * - After the ECO, every strobe pattern of section 4.1 at offsets 0 to 5, on rd0 and rd1 and in every bank
     - ``test=bypass``, in the ECO bench only
   * - Invalid commands, STATUS, GEOM limits (sections 5.1, 7)
     - ``test=illegal``
   * - Register map, AXI responses, configuration changes in flight (sections 5, 6)
     - ``test=config``
   * - Core reset in mid-traffic, at its minimum length, first command after it, reset during a configuration change (section 8.2)
     - ``test=reset_core``
   * - AXI reset in mid-transfer, at its minimum length, first transfer after it, in each cycle of a configuration change (section 8.3)
     - ``test=reset_axi``
   * - Both resets, power-up defaults, minimum overlap (section 8.4)
     - ``test=reset_both``
   * - A core reset and an AXI reset without overlap, the AXI reset starting 0 to 3 edges after ``rst_n`` is first sampled high or ending 1 to 4 edges before it is first sampled low, with and without traffic (section 8.4)
     - ``test=reset_touch``
   * - Throughput and latency figures, activity for power (sections 2.3, 2.5)
     - ``test=workload``
