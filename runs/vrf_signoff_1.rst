==================================
Run record: first sign-off of vrf
==================================

1. Run
======

``signoff run signoff/vrf.toml -j 10 --record`` ran whole on the routed top
of vrf-final-1 (flow of commit 4b243b1, partition of bankrow-signoff-4).
The IR check was run once more with ``--only power,ir`` after the bump map
was corrected, since one VDD feed point of the first map lay 51 nm above
the end of its strap:

::

  error drop/VDD: power.sources: ['M9', 16.2, 330.0] lies on no wire of VDD

The project's checks ran on the same final netlists and parasitics:
``make check-flat-timing``, ``check-scan-shift-vrf``,
``check-targets-layout`` and ``check-clock-slew``.

2. Result
=========

The verdict was ``SIGNOFF FAIL`` with 20 checks passed: lock, design, bench,
coverage, mutants, gatesim, size, crossings, placement, macros, grid,
power, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and
goals. The failed checks are given in the following table.

===========  ============================================================  =======================================
Check        Figure                                                        Cause
===========  ============================================================  =======================================
slack        hold -12.5 ps at FF, 755 endpoints, func and shift            routed repair rounds off
electrical   763 pins over 320 ps at SS, worst 502 ps                      long spine nets, rounds off
ir           VDD 8.75%, VSS 10.48%, limit 2.0%                             M7 straps too thin for the partitions
drc          72 M4.W.3 markers at the partitions' lane edges               M4 jogs at the lane pins
routing      1 M6 short with a partition obstruction                       last router marker
structure    20 constant outputs, 35 unread inputs                         AXI bits not yet listed as allowed
equiv, rtl   the partitions' scan_in pins                                  tied low in RTL, driven by the chains
levels       bankrow-signoff-4 is FAIL                                     the partition's slew misses
===========  ============================================================  =======================================

Setup is met in both modes at every corner (+73.2 ps at SS in func), and
hold at SS and TT (+15.4 ps and +2.6 ps). Power is 335.5 mW at TT on the
workload, 307.3 mW of it in the four partitions at their own run's figure.

3. Project checks
=================

The results of the project's own checks are given in the following table.

=================  ======  ==============================================================
Check              Result  Figure
=================  ======  ==============================================================
scan_shift         PASS    5 chains of 5,420, 5,346, 5,236, 5,236 and 39 flops, 128 bits each
targets            PASS    SLVT 0.6% of 124,479 cells, channels 9.624 um, M6 free 36.5%
clock_slew         N/A     no SDC limits clock slew
flat_timing        FAIL    func/SS setup -62.7 ps, func/FF hold -18.9 ps, shift/FF hold -2.1 ps
=================  ======  ==============================================================

The flat setup miss runs from ``u_config_apply.key_col[1]`` through 393 ps
of wire and input buffer into ``u_bankrow2``'s write register. Sign-off,
which times the partitions by their views, finds no setup miss, so the
partition's view of its ``cfg_key`` inputs is optimistic against its own
netlist on this path. The flat hold misses lie on the same exchange-out to
station paths as sign-off's.

4. Crossings between clk and axi_clk
====================================

Design review finding R9 asks for the worst crossing paths in func at SS
and FF under axi_clk's source latency of 0 to 60 ps. Flat timing gave them
as the following table lists, from the ``FLAT crossing`` lines of its logs.

=========  ==========  ======  ===========  ==================================================
From       To          Corner  Slack (ps)   Endpoint
=========  ==========  ======  ===========  ==================================================
clk        axi_clk     SS      setup 466.1  ``u_config.axi_wready``
clk        axi_clk     SS      hold 84.7    ``u_config.axi_awready``
axi_clk    clk         SS      setup 334.2  ``u_config_apply.geom[1]``
axi_clk    clk         SS      hold 54.6    ``u_config_apply.geom[3]``
clk        axi_clk     FF      setup 669.2  ``u_config.axi_wready``
clk        axi_clk     FF      hold 14.2    ``u_config.axi_awready``
axi_clk    clk         FF      setup 584.2  ``u_config_apply.geom[1]``
axi_clk    clk         FF      hold 16.5    ``u_config_apply.geom[3]``
=========  ==========  ======  ===========  ==================================================

The worst, at FF, launches from ``u_config_apply.change_acknowledge`` on clk
and is captured by ``u_config.axi_awready`` on axi_clk with the full 60 ps
of late source latency. Every crossing path meets setup and hold.

5. Not run
==========

The deck ran on 143 of the die's 714 windows, as sign-off chooses them.
