# ============================================================================
# vrf.toml: sign-off configuration of the top level
# ============================================================================
include = ["signoff/vrf.limits.toml", "signoff/vrf.bumps.toml"]
design  = "designs/vrf.json"
patience = 4

[files]
synth = "build/vrf/synth.v"
odb   = "build/vrf/final.odb"
gds   = "build/vrf/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vrf.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vrf.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "bankrow"
lef  = "build/vrf/bankrow_routing.lef"
gds  = "build/bankrow/final.gds"
lib  = { slow = "build/bankrow/bankrow_SS.lib", typical = "build/bankrow/bankrow_TT.lib", fast = "build/bankrow/bankrow_FF.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
