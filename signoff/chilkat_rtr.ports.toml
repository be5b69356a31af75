# ----------------------------------------------------------------------------
# chilkat_rtr.ports.toml  Port budgets outside the specification's modes
# ----------------------------------------------------------------------------

# Sign-off wants a delay, driver and load on every port in every mode, while
# the specification budgets the functional ports in func and the scan ports in
# shift only. The entries below budget the scan ports in func like the network
# ports, keep the functional budgets in shift, and give the clocks and resets
# their driver.

# ---------------------------------------------------------------- scan ports, functional
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- functional ports, scan shift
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

# ---------------------------------------------------------------- clocks and resets
[[timing.port]]
name      = "clk_*"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_*"
driver    = "BUFx4_ASAP7_75t_R"
