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
  "_26790_", "_26791_", "_26795_", "_26796_", "_26802_", "_26803_",
  "_26804_", "_26805_", "_26806_", "_26807_", "_26808_", "_26809_",
  "_26810_", "_26811_", "_26836_", "_26837_", "_26843_", "_26846_",
  "_26847_", "_26894_", "_26895_", "_26951_", "_26952_", "_26953_",
  "_26954_", "_26955_", "_26956_", "_26957_", "_26958_",
  "hold5759", "hold5760", "hold5761", "load_slew6477", "place3558", "place3559",
  "place3560", "place3561", "place4753", "place4754", "place4755", "place4756",
  "place4757", "place4758", "place4759", "place4760", "place4761", "place4762",
  "place4763", "place4764", "place4765", "place4766", "place4767", "place4768",
  "place4769", "place4770", "place4771", "place4772", "wire6493",
  "g_bank[0].u_bank.write_enable_s6$_SDFF_PN0_",
  "g_bank[2].u_bank.write_enable_s6$_SDFF_PN0_",
  "g_bank*.u_bank.u_written_s7.data_out[64]*",
  "g_bank*.u_bank.u_written_s7.data_out[65]*",
  "g_bank*.u_bank.u_written_s7.data_out[66]*",
  "g_bank*.u_bank.u_written_s7.data_out[67]*",
  "g_bank*.u_bank.u_written_s7.data_out[68]*",
  "g_bank*.u_bank.u_written_s7.data_out[69]*",
  "g_bank*.u_bank.u_written_s7.data_out[70]*",
  "g_bank*.u_bank.u_written_s7.data_out[71]*",
]
reason = "The merge holds the eight write strobes of each bank in u_written_s7 bits 64 to 71, which adds 32 flip-flops as sinks of that stage's existing clock gate. Synthesis merges the four banks' write_enable_s6 registers, which share one input, into one: the frozen netlist keeps it under bank 2's name and the ECO's synthesis under bank 0's, so the patch matches no register of that name, removes the frozen one and places the new one beside it (one clock sink removed, one added). The cones that read that register are then built again, the bypass address compares and write-enable terms among them: 29 of their cells (_26790_ to _26958_) are not reused and are removed, and so are 29 buffers of those cones (place3558 to place3561, place4753 to place4772, hold5759 to hold5761, load_slew6477, wire6493) are removed with them. These are the 59 cells of the patch report's 'cells removed' list; no kept cell moves. The names are those of release-4's partition database (the clean make signoff of commit a4777b3, whose partition flow main has kept) under the ECO of commit 951e19f; another build of the partition can give these cells other names."

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_changed_share"
value  = "(cells_added + cells_resized) / placed_cells"
max    = 0.03
