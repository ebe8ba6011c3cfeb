=======================================
Run record: seventh sign-off of bankrow
=======================================

1. Run
======

The partition was rebuilt from its floorplan with the fixes of commits
42b5d4a (far-register buffer beside the tree buffer), 25c133d (every M5
pair inside the core) and 1efb9c6 (routed rounds that go on until hold
reaches 6 ps inside the block, repairing at 8 ps). The database that was
signed off comes from the flow of commit 41fdfef, on 4 threads and 8 for
detailed routing. Two earlier attempts stopped, as given in the following
table.

=================  ==================  ===============================================
Attempt            Stopped at          Cause
=================  ==================  ===============================================
bankrow-final-7a   detail_route        A third round whose hold repair changed no cell
                                       left nets without wires, and the stage stopped
                                       on ``FLW-0080 the design has unrouted nets``
bankrow-final-7b   setup_repair        A round for one hold endpoint changed no cell,
                                       rerouted its net, and the router stopped on
                                       ``DRT-1231 Pin u_wr.lane_data_s0\[0\]$_DFF_P_/SE
                                       does not have access point``
bankrow-signoff-7  sign-off (whole)    see section 2
=================  ==================  ===============================================

Commit e2f5c07 routes again every signal net left without a wire and
ends the incremental global route when nothing changed. In the second
attempt round 2 found one such net (``15 nets routed again, 1 of them
without a wire``), and round 3 ended cleanly. Commit 41fdfef leaves hold
to the routed rounds in the setup repair stage, which then had nothing to
do. Detailed routing took 86 min.

``signoff run signoff/bankrow.toml -j 4 --record`` ran whole on the final
database.

2. Result
=========

The verdict was ``SIGNOFF FAIL`` with 26 checks passed, ``ir`` open and
``clocks`` failed only because its pending row no longer covered a miss
(the row is removed):

::

  fail pending/*: nothing fails under the pending row bankrow:clocks: remove the row
  fail drop/VDD: 1.1787 % (at most 1), 8.25 mV at g_bank_2_u_bank_g_port_1_u_sram_u_macro_clock_buffer (17.928, 107.73)
  fail drop/VSS: 1.1373 % (at most 1), 7.96 mV at g_bank_3_u_bank_g_port_1_u_sram_u_macro_clock_buffer (44.658, 107.46)

The figures are set against run 6 in the following table.

==================================  ===================  ====================
Check                               bankrow-signoff-6    bankrow-signoff-7
==================================  ===================  ====================
Setup at SS, hold at FF (sign-off)  +20.4, +4.4 ps       +26.8, +3.4 ps
Register clock insertion at SS      --                   234.5 to 287.7 ps,
(flow, extracted)                                        mean 250.6 ps
Port skew (limit 47.2 ps)           145.9 ps             pass
Clock slew at TT (limit 60 ps)      4 pins, 111.3 ps     pass
IR drop VDD, VSS (limit 1.0%)       1.156%, 1.223%       1.179%, 1.137%
Electrical, drc, lvs, routing       pass                 pass
Power on the workload               77.0 mW              76.8 mW
Mean register latency (views)       --                   227.1 ps SS,
                                                         137.3 ps FF
==================================  ===================  ====================

3. Causes
=========

The clock misses are gone: with its buffer beside the tree buffer, the
latest register is clocked 37 ps after the registers' mean at SS, and no
clock pin is over the slew limit.

Hold ends at +3.4 ps, under the 6 ps target, on one scan link
(``u_wr.lane_data_s1[64]$_DFF_P_/SI``). The resizer reads that endpoint at
+3.44 ps on the extracted parasitics, then judges it on its own placement
estimate (+8.0 ps) and adds nothing. Round 2 added 7 hold buffers
elsewhere and round 3 changed no cell. A clock-pin hold uncertainty that
marked such endpoints for the repair (commit 0f52d3a) did not change its
decision either, and the reroute it caused stopped on DRT-1231, so it was
taken out again. A delay cell inserted by name at such endpoints is the
next fix and has not been tried.

The IR drop at the spine edge of run 6 is gone. The worst points now lie
at row ends beside the macros of banks 2 and 3 (x 17.9 and 44.7 um, y
107.5 um), where the macro clock buffers sit at the end of rows 393 to
395. The distance from those rails to their nearest M5 straps was not
measured.

4. Not run
==========

The views of this database were written with the mean register latency
(section 2), and the top's run vrf-final-3 started from them. The IR fix
and the hold delay cell wait for the next partition run.
