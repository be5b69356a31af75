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


# ---------------------------------------------------------------- structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word-aligned byte addresses, so the two low address bits are ignored (interface, section 5.1)"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req", "u_regs.ack", "u_regs.core_status"]
reason = "four-phase request and acknowledge, and the core reset status, each through a two-flop synchroniser (specification, section 6.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_in_reset"]
reason = "the APB side's synchronised core reset status, returned through a two-flop synchroniser so that the core holds the status until the APB side has seen it (specification, section 6.1)"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage"]
reason = "asynchronous assertion, synchronised release (specification, section 6.2)"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
to     = ["u_apb_reset.stage"]
reason = "asynchronous assertion, synchronised release (specification, section 6.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_write", "u_regs.held_wdata", "u_regs.held_addr"]
reason = "held by the APB side while the request is high, taken by the core only after the synchronised request (specification, section 6.1)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_data"]
reason = "held by the core side until the acknowledge is seen, taken by the APB side after the synchronised acknowledge (specification, section 6.1)"

# ---------------------------------------------------------------- hand-off views
[[rebuilt]]
committed = "views/chilkat_rtr.lef"
built     = "build/chilkat_rtr/handoff/chilkat_rtr.lef"

[[rebuilt]]
committed = "views/chilkat_rtr_*.lib"
built     = "build/chilkat_rtr/handoff/chilkat_rtr_*.lib"
