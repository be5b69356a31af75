# ----------------------------------------------------------------------------
# chilkat_rtr.toml  Sign-off configuration of the flat router block
# ----------------------------------------------------------------------------

include  = "signoff/chilkat_rtr.limits.toml"
design   = "design.json"
patience = 4

# ---------------------------------------------------------------- views
[files]
synth = "build/chilkat_rtr/1_synth.v"
odb   = "build/chilkat_rtr/6_final.odb"
gds   = "build/chilkat_rtr/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/chilkat_rtr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chilkat_rtr_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by location after placement"

# ---------------------------------------------------------------- ports the limits leave out
# Clocks, resets and the scan ports in functional mode get the same driver and
# load as every other port. In shift mode the functional ports keep their
# functional budgets, so that no path is easier to meet than in func.
[[timing.port]]
name    = "clk_*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "rst_*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name    = "scan_*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name      = "link_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "local_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "phy_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
