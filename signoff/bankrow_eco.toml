# ============================================================================
# bankrow_eco.toml: sign-off configuration of the bypass merge ECO
# ============================================================================
include = "signoff/bankrow.limits.toml"
design  = "designs/bankrow_eco.json"
patience = 2

[files]
synth = "build/bankrow_eco/synth.v"
odb   = "build/bankrow_eco/final.odb"
gds   = "build/bankrow_eco/final.gds"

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

# ----------------------------------------------------------------------------
# Signed-off partition as the start
# ----------------------------------------------------------------------------
[frozen]
start  = "build/bankrow/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "place4336", "place4337", "place4338", "place4339", "place4340", "place4341",
  "place4342", "place4343", "place4344", "place4345", "place4346", "place4347",
  "place4348", "place4349", "place4350", "place4351", "place4352", "place4353",
  "place4354", "place4355", "place4356", "place4357",
  "_17408_",
  "g_bank*.u_bank.u_written_s7.data_out[64]*",
  "g_bank*.u_bank.u_written_s7.data_out[65]*",
  "g_bank*.u_bank.u_written_s7.data_out[66]*",
  "g_bank*.u_bank.u_written_s7.data_out[67]*",
  "g_bank*.u_bank.u_written_s7.data_out[68]*",
  "g_bank*.u_bank.u_written_s7.data_out[69]*",
  "g_bank*.u_bank.u_written_s7.data_out[70]*",
  "g_bank*.u_bank.u_written_s7.data_out[71]*",
]
reason = "The merge holds the eight write strobes of each bank in u_written_s7 bits 64 to 71, which adds 32 flip-flops as sinks of that stage's existing clock gate. The 22 buffers place4336 to place4357 of the frozen design are left without loads by the patch and are removed. The cell _17408_ (NAND2x1) drives a rerouted net over the slew limit and is sized up one step by the routed rounds, which moves it 0.216 um and flips it in place. The names are those of the frozen database of release-1 (the clean make signoff) under the ECO of eco-10; another build of the partition can give those buffers other names."

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_resized) / placed_cells"
max    = 0.03
