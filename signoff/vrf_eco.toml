# ============================================================================
# vrf_eco.toml: sign-off of the top with the ECO partition
# ============================================================================
include = ["signoff/vrf.limits.toml", "signoff/vrf.bumps.toml"]
design  = "designs/vrf_eco.json"
patience = 4

[files]
synth = "build/vrf/synth.v"
odb   = "build/vrf_eco/final.odb"
gds   = "build/vrf_eco/final.gds"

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

# The ECO partition keeps the frozen one's outline and pins, so the top's
# placement and wires stand apart from the delay cells of its hold ECO;
# layout, timing views and run are the ECO's.
[[macro]]
name   = "bankrow"
lef    = "build/vrf/bankrow_routing.lef"
gds    = "build/bankrow_eco/final.gds"
lib    = { slow = "build/bankrow_eco/bankrow_SS.lib", typical = "build/bankrow_eco/bankrow_TT.lib", fast = "build/bankrow_eco/bankrow_FF.lib" }
report = "build/signoff/bankrow_eco/report.json"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Unused AXI4-Lite bits
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2), so bit 0 is always 0, Portulaca-VRF Interface, section 5.2 Accesses and responses"

[[allow]]
what   = "constant_output"
names  = [
  "axi_rdata[4]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[11]",
  "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[15]", "axi_rdata[16]", "axi_rdata[18]", "axi_rdata[19]",
  "axi_rdata[21]", "axi_rdata[23]", "axi_rdata[24]", "axi_rdata[27]", "axi_rdata[29]", "axi_rdata[31]"
]
reason = "bits above [3:0] that read as 0 in ID and in every other register, Portulaca-VRF Interface, section 5.1 Register map"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "addresses are decoded on bits [7:2], Portulaca-VRF Interface, section 5.1 Register map"

[[allow]]
what   = "unread_input"
names  = [
  "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
  "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"
]
reason = "no register holds a field above bit 3, Portulaca-VRF Interface, section 5.1 Register map"

[[allow]]
what   = "unread_input"
names  = ["axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "only axi_wstrb[0] covers a register field, Portulaca-VRF Interface, section 5.2 Accesses and responses"
