# ===========================================================================
# prd.toml: sign-off configuration of the prd block
# ===========================================================================

include = "signoff/prd.limits.toml"
design  = "design.json"
patience = 4

# ---- Implementation views ---------------------------------------------------

[files]
synth = "build/prd/1_synth.v"
odb   = "build/prd/6_final.odb"
gds   = "build/prd/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---- Modes ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- Scan -------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# ---- Scan shift port budget -------------------------------------------------

# The limits set no delay for the shift mode; the tester's scan ports are
# given 40% of the 10 ns shift period each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
