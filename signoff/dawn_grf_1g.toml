# ----------------------------------------------------------------------------
# dawn_grf_1g.toml  Sign-off configuration of the 1 GHz grade
# ----------------------------------------------------------------------------
# The layout and netlist of dawn_grf, judged with the clk period at 1.000 ns.
include = "signoff/dawn_grf_1g.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dawn_grf.v"
odb   = "build/eco/dawn_grf.odb"
gds   = "build/eco/dawn_grf.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Power is judged on the workload run in mode func at TT, the defaults. The
# drop is fed at the block's own supply pins on M9 (10 for VDD, 11 for VSS),
# also the default, because the bumps of the top are not known to the block;
# the top adds its own drop to it. The macro powers are the specification's,
# scaled to the clock. The workload is given as the bench's plusargs, the
# run test=workload,seed=1 with clk at 1.000 ns, so that the activity is
# that of the 1 GHz clock: sign-off appends design.json's +period_ns=1.111
# after them, and the bench takes the first, as its log shows ("period
# 1000 ps", run c9). Written as "test=workload +seed=1 ...", a run name
# that the bench does not have, it stopped power and ir in run c9.
[power]
workload = "+test=workload +seed=1 +period_ns=1.0"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dawn_grf_1g_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dawn_grf_1g_shift.sdc"]

# ----------------------------------------------------------------------------
# Write-back hazard bench
# ----------------------------------------------------------------------------
[[extra_bench]]
top      = "grf_hazard_tb"
files    = ["tests/grf_hazard_tb.sv"]
plusargs = ["+test=partial_chain", "+test=read_in_flight", "+test=drain_one_bank"]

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
# Names are the flops' output nets in the flat netlist.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rp_rst_n"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer; no mode bypasses it"

[[crossing]]
scheme = "synchroniser"
from   = ["rp_request_level", "regs_ack_level"]
reason = "request and acknowledge levels of the four-phase register-port handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["rp_request_write", "rp_request_addr", "rp_request_wdata"]
to     = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "loaded at the edge that raises the request level and held until the acknowledge falls; captured on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["regs_read_data"]
to     = ["rp_rdata"]
reason = "loaded before the acknowledge level rises and held while it is high; captured on rp_clk only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch ahead of the register-port flops at the tail of scan chain 7, so hold is met across the two clock trees in shift"

[[allow]]
what   = "unread_input"
names  = ["rp_wdata"]
reason = "no register has a writable bit above bit 9, so rp_wdata[31:10] are ignored as the interface states"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/dawn_grf_1g_??.lib"
built     = "build/views/dawn_grf_1g_??.lib"

[[rebuilt]]
committed = "views/dawn_grf_1g_func.sdc"
built     = "build/views/dawn_grf_1g_func.sdc"

[[rebuilt]]
committed = "views/dawn_grf_1g_shift.sdc"
built     = "build/views/dawn_grf_1g_shift.sdc"
