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

# ---- Unread inputs ----------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "transfers are word-aligned, so the byte offset in the word is ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 21"

# ---- Clock domain crossings -------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously into the two cleared stages of each reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_reset_sync.hold2"]
modes  = ["func"]
reason = "the core reset level reaches apb_clk through a prd_sync, so that the register side sees a core reset alone"

[[crossing]]
scheme = "synchroniser"
from   = ["cdc.setup_req", "cdc.setup_ack", "cdc.status_req", "cdc.status_ack", "cdc.pending_valid",
          "cdc.core_reset_sync.q"]
reason = "request and acknowledge levels of the setup and status handshakes, the configured level, and the core reset level seen on apb_clk back on core_clk (the snapshot side waits for it after a core reset), each through a two-stage prd_sync"

[[crossing]]
scheme = "qualified"
from   = ["regs.committed"]
to     = ["cdc.pending"]
reason = "the committed set is held from request to acknowledge and loaded on core_clk once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["cdc.status_data"]
to     = ["regs.status_copy", "regs.irq_status"]
reason = "the status snapshot is held from request to acknowledge and loaded on apb_clk once the synchronized request arrives"

# ---- Scan shift port budget -------------------------------------------------

# The limits set no delay for the shift mode; the tester's scan ports are
# given 40% of the 10 ns shift period each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In function mode the scan ports keep the stream budget of the flow SDC,
# which holds each chain's ends near their pins.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
