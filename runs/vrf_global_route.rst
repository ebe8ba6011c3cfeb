===============================  ========  ==========  ===========  ============  ===========  ==========
Floorplan                        Passes    Overflow    Wire (mm)    Setup (ps)    Hold (ps)    Verdict
===============================  ========  ==========  ===========  ============  ===========  ==========
30 um spine, control in spine    1         2,274       554          +72.4         -17.4        overflow
40 um spine, control in spine    1         1,102       569          +38.5         -1.9         overflow
40 um spine, control in spine    50        13          640          -761.4        -364.0       detours
30 um spine, density 0.35        1         3,504       579          +65.3         -7.5         worse
40 um spine, density 0.35        1         749         575          +5.2          +1.4         overflow
30 um spine, control strip       1         3,230       560          +47.9         -13.6        overflow
40 um spine, control strip       1         6           561          +58.3         -3.3         taken
===============================  ========  ==========  ===========  ============  ===========  ==========

With the 30 um spine, the overflow lay on the vertical layers in the middle
of the spine (1,141 of 2,274 between y 120 um and 200 um) and on the M6
jogs at its edges, where the nets climbed to M7 over the lane halves. The
spine's M3, M5 and M7 give about 1,700 usable tracks against 2,170 nets at
the worst cut, counted from the pins of the placed top.

With a 40 um spine the middle was clean, and the overflow moved to the
spine's north end (y above 280 um), where the decoder's fan-out met the
nets of the northmost exchange pins. Fifty passes pushed it down to 13, but
through detours that took 761 ps of setup and 364 ps of hold, clock nets
included. A lower placement density spread the decoder without curing it.

The control logic then moved into a strip of 15 um above the north
partitions, and the spine's north end kept its rows for the exchange. With
the 40 um spine that left 6 overflows after one pass, and the flow's own
global route followed.

3. Result
=========

The top floorplan changed to a 40.014 um spine and a 15.12 um control
strip, a die of 202.554 um x 330.480 um; the partition is unchanged. The
derivation stands in Portulaca-VRF Specification, section 6.5, and the
finding in Portulaca-VRF Design Review (E).

The flow's global route of the new floorplan (vrf-route-2) then ended
without overflow in 11 s, as the router reported:

::

  Total          4589880        918263           20.01%             0 /  0 /  0
  [INFO FLW-0110] global_route slow   setup worst     46.0 ps  total        0.0 ps
  [INFO FLW-0110] global_route fast   hold  worst      3.6 ps  total        0.0 ps

The picture ``images/vrf_global_route_M5.png`` shows the use of M5, the
busiest vertical layer, in that run (red is full).

4. Detailed route
=================

The detailed route of vrf-route-2 was stopped after its seventh pass, with
the markers nearly flat from the fourth pass on (3,354, 3,177, 3,058,
3,002). Most lay on M6 and on the cuts and wires next to it:

::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Metal Spacing        5      0     10      0      2      0      0      0    270      0     24
  Rect Only            0      0      0      0      0      0      0      0   1332      0      0
  Short               12      1     20      0     10      1      3      0    172    349    380

The mirrored partitions (MX and R180) had all 442 of their M6 pins 8 nm off
the top's M6 tracks, since the kit's M4 and M6 tracks start 4 nm apart and
a mirror turns that into -4 nm. A wire on the track then meets the pin in a
shape that is not a rectangle. Both levels now start their M6 tracks 4 nm
higher, so that M4 and M6 are 8 nm apart; a mirror keeps that offset, and
every pin of every orientation can be on track. The partition is rebuilt
with the new tracks and the top routed again.
