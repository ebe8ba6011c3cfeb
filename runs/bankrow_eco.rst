=============================================
Run record: bypass ECO on bankrow-signoff-7
=============================================

1. Run
======

``make eco-sources bankrow-eco check-eco-size`` ran on the routed
database of bankrow-signoff-7 (``build/bankrow/final.odb``), which misses
only its IR share and is the best routed partition, with the patched
sources of ``eco/``. The runs are given in the following table.

==========  =======  =================================================================
Run         Commit   Result
==========  =======  =================================================================
eco-1       41fdfef  stopped: ``DRT-1231 Pin u_wr.lane_data_s0\[0\]$_DFF_P_/SE does
                     not have access point``, and the retry found no pin in the
                     error, which carries only its number
eco-2       6f59517  the pins read from the stage's log; the router met a new pin at
                     each attempt (the scan enable, then
                     ``g_bank[0].u_bank.g_port[1].u_data_s5.data_out[61]/D``), and
                     the run was stopped
eco-3       8d40511  after the first stop every signal net is routed again on its
                     guides; see below
==========  =======  =================================================================

Neither the scan enable nor the data input belongs to a net that the
patch touched. The setup repair stage of the partition run met the same
first pin when it opened the routed database in a new session, while the
partition's own detailed route stage, which routed the whole partition
in its session, rerouted its rounds' changes cleanly.

2. Patch and route
==================

The patch added 136 cells (32 strobe flops, their clocking and the merge
gates), edited 194 nets and released 85 routed nets; the 32 flops joined
the scan chain. After the first stop, 27,736 nets were routed again on
their guides. The slack on extracted wires after each route is given in
the following table.

==============  ======================  ========  ========  ========  ========
Route           Cells added or resized  SS WNS    SS hold   FF WNS    FF hold
==============  ======================  ========  ========  ========  ========
Full reroute    136 (patch)             +38.7     -9.6      +156.9    -19.5
Round 1         37                      +38.4     +22.0     +156.9    +3.2
Round 2         1                       see section 3
==============  ======================  ========  ========  ========  ========

3. Result
=========

Section filled from the stage's end and the ECO's sign-off run below.
