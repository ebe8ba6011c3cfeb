======================================
Run record: eighth sign-off of bankrow
======================================

1. Run
======

The partition was rebuilt from its floorplan with the flow of commit
8ad8273: the macro grid without a halo (IR probe ir-probe-1, design review
finding I), and routed rounds that apply the flow's cell limits and may use
the kit's hold buffers. The command ``make bankrow-final bankrow-views
NUM_CORES=8`` ran on 8 threads, alongside a trial of the top. Detailed
routing took 97 min including two routed rounds.

The routed rounds ran as given in the following table (flow figures on
extracted parasitics).

=====================  ===============  ==============  ===============  ===========================
Round                  Setup at SS      Hold at FF      Slew and load    Changes
=====================  ===============  ==============  ===============  ===========================
1                      +1.5 ps          -12.4 ps        81 misses        489 cells, 983 nets rerouted
2                      +43.7 ps         +5.6 ps         0                25 cells, 53 nets rerouted
after round 2          +43.7 ps         +6.1 ps         0                0 router markers
=====================  ===============  ==============  ===============  ===========================

Global routing on the new grid gave a different result from run 7 (fast
hold -11.5 ps against +0.8 ps, setup +4.5 ps against +22.5 ps at SS), with
the same placement and clock tree; the routed rounds took hold to its 6 ps
target inside the block.

``signoff run signoff/bankrow.toml -j 4 --record`` ran whole on the final
database, after the pending row ``bankrow:ir`` was removed (a first whole
run, stopped after 10 min, had failed only on that row, since nothing
failed under it any more).

2. Result
=========

The verdict was ``SIGNOFF PASS bankrow: 28 passed``. The figures are set
against run 7 in the following table.

==================================  ===================  ====================
Check                               bankrow-signoff-7    bankrow-signoff-8
==================================  ===================  ====================
Setup at SS, hold at FF (sign-off)  +26.8, +3.4 ps       +41.6, +6.1 ps
Port skew at SS (limit 47.2 ps)     pass                 30.3 ps
Clock slew at TT (limit 60 ps)      pass                 53.5 ps
IR drop VDD, VSS (limit 1.0%)       1.179%, 1.137%       0.851%, 0.778%
Electrical slew at SS (320 ps)      pass                 317.4 ps, 0 over
Drc, lvs, routing                   pass                 pass
Power on the workload               76.8 mW             76.8 mW
Mean register latency (views)       227.1 ps SS,         224.3 ps SS,
                                    137.3 ps FF          135.2 ps FF
Cells (standard, by the flow)       26,808               27,048
==================================  ===================  ====================

The worst IR drop is at the same places as in the probe: VDD at the macro
clock buffer west of the port-1 macro of bank 3 (44.66, 107.73), where
the VDD strap still lies inside the former halo, and VSS at the input
buffer ``input85`` at the spine edge. The worst hold is a macro write-data
pin (``g_bank[0].u_bank.g_port[1].u_sram.u_macro/wdata_in[59]``); the worst
hold at SS is a scan link at +23.2 ps.

3. Not run
==========

The views of this database (abstract, Liberty at SS, TT and FF with their
mean register latencies, netlist, SPEF) are the ones that the top's run
vrf-final-4 and the ECO eco-4 start from. The delay cell by name for hold
endpoints that the resizer leaves was not needed and was not written.

4. Release run
==============

``signoff run signoff/bankrow.toml -j 6 --release`` ran whole on the same
database at commit f1e6343 (no partition input changed since
bankrow-signoff-8) and gave ``SIGNOFF PASS bankrow: 29 passed``; its
``record`` check compared the 17 recorded figures of bankrow-signoff-8 in
``runs/signoff.csv`` and passed. The release run was made on the working
tree of this machine, not on a clean checkout.
