==========================================
Run record: top clock slew, probes of the tree
==========================================

1. Miss
=======

vrf-signoff-3 failed its clock slew: 44 of 2,749 register clock pins over
the 60 ps limit at TT, worst 85.5 ps at ``u_inflight.write_valid[5]``.
The pins, read from the sign-off database with the TT libraries and the
TT parasitics of that run, hang on four nets:

==============================  =======  ============  ===================================
Net (driver)                    Sinks    Worst slew    Cause
==============================  =======  ============  ===================================
clknet_2_2__leaf_clk_regs       16       85.5 ps       leaf buffer at y 257 um, its
(clkbuf_2_2__f_clk_regs)                               registers at y 312 to 315 um
clknet_2_3__leaf_clk_regs       6        71.7 ps       registers spread over 71 um
clknet_2_1__leaf_clk_regs       16       70.0 ps       leaf buffer at y 257 um, its
(clkbuf_2_1__f_clk_regs)                               registers at y 313 to 316 um
net8484, net8486 (repeaters     4 each   69.9, 63.6    a repeater of the tree 80 um from
wire8485, wire8487)                      ps            four partition key copies
==============================  =======  ============  ===================================

The ungated register tree (``clk_regs``, 56 sinks) spans the whole die:
the control registers at its north edge and the 16 partition key copies
beside the partitions. The tree builder left its leaf buffers at the
branch points of its H-tree, up to 58 um from their registers.

2. Probes
=========

The top's clock tree stage (``flow/vrf/cts.tcl``) was run by hand on the
placed and stitched database of the trial folder of vrf-final-3a (views of
bankrow-signoff-7), once for each variant. Figures are on placement
estimates at SS: the worst register clock slew, and the clock insertion
delay of the 2,710 ``clk`` registers (min, mean and max; spread is max
less min).

=======  ==========================================  ===========  ===================  ========
Probe    Change after the tree builder               Worst slew   Insertion (ps)       Spread
=======  ==========================================  ===========  ===================  ========
base     none (as vrf-final-3a)                      73.6 ps      424.3, 449.0, 509.9  85.6
A        tree builder with clusters of at most 10    73.6 ps      422.5, 443.0, 511.0  88.4
         sinks, 30 um, buffers every 50 um
B        a leaf buffer farther than 20 um from a     60.8 ps      425.8, 449.6, 555.9  130.2
         register moves to its registers' centre
T        B, then every clock wire split at 50 um     39.7 ps      396.1, 451.8, 547.0  150.8
         (repair_clock_nets)
C        each group of registers (10 um radius)      under 45 ps  434.7, 453.2, 536.1  101.4
         farther than 25 um from its net's driver
         gets a buffer of its own at its centre
=======  ==========================================  ===========  ===================  ========

In A the options changed nothing at these nets. In B the moved leaf buffer
of the key copies made the net in front of it 170 um long, and the key
copies came 45 ps later; two leaves whose registers are spread stayed at
60 ps. In T the split wires added a stage to some station trees and not
to others: the station registers spread over 100 ps instead of 40 (the
histogram by 10 ps had two peaks, at 420 and 450 to 480 ps). In C (12
groups, 54 registers) no register clock pin is over 45 ps, the station
registers stay within 430 to 470 ps, and the 8 latest registers (the far
key copies) are at 530 ps, 20 ps later than in the base.

3. Fix
======

Commit 23711ff takes probe C into the flow (settings ``clock_leaf_reach``
25 um, ``clock_group_radius`` 10 um, ``clock_group_buffer`` BUFx8). The
slew at TT on extracted wires is judged by the next sign-off of the top.
