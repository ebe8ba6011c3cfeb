# ============================================================================
# bankrow.toml: sign-off configuration of the bank-row partition
# ============================================================================
include = "signoff/bankrow.limits.toml"
design  = "designs/bankrow.json"
patience = 2

[files]
synth = "build/bankrow/synth.v"
odb   = "build/bankrow/final.odb"
gds   = "build/bankrow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bankrow.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bankrow.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, one set for all four placements
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "xin_*"
modes     = ["shift"]
input_ns  = [0.055, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.055, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "cmd_*"
modes     = ["shift"]
input_ns  = [0.065, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.015, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "scan_in"
modes     = ["shift"]
input_ns  = [0.030, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "lane_*"
modes     = ["func"]
input_ns  = [0.000, 0.500]
output_ns = [0.000, 0.480]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "xin_*"
modes     = ["func"]
input_ns  = [0.055, 0.450]
output_ns = [0.000, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "xout_*"
modes     = ["func"]
input_ns  = [0.000, 0.450]
output_ns = [0.000, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.065, 0.480]
output_ns = [0.000, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.055, 0.480]
output_ns = [0.000, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.015, 0.350]
output_ns = [0.000, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "scan_in"
modes     = ["func"]
input_ns  = [0.030, 0.760]
output_ns = [0.000, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.000, 0.600]
output_ns = [0.000, 0.450]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chain is stitched after placement; the RTL ties scan_out low"
