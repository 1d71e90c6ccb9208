# ----------------------------------------------------------------------------
# dawn_grf.toml  Sign-off configuration of dawn_grf
# ----------------------------------------------------------------------------
include = "signoff/dawn_grf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dawn_grf.v"
odb   = "build/final/dawn_grf.odb"
gds   = "build/final/dawn_grf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dawn_grf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dawn_grf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's 256x64 model ORs new data into old and the 64x28 ships an
# empty stub, so both are simulated with the project's own models.
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains after global placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rp_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.rp_request_level"]
reason = "request level of the four-phase register-port handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.regs_ack_level"]
reason = "acknowledge level of the four-phase register-port handshake, into rp_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.rp_request_write", "u_regport.rp_request_addr", "u_regport.rp_request_wdata"]
reason = "loaded at the edge that raises the request level and held until the acknowledge falls; captured on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.regs_read_data"]
reason = "loaded before the acknowledge level rises and held while it is high; captured on rp_clk only after the synchronized acknowledge"
