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
