# ----------------------------------------------------------------------------
# chilkat_rtr.toml  Sign-off configuration of the flat router block
# ----------------------------------------------------------------------------

include  = ["signoff/chilkat_rtr.limits.toml", "signoff/chilkat_rtr.ports.toml"]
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

