# ============================================================================
# aoa.toml   Sign-off configuration of the frozen block
# ============================================================================

include = "signoff/aoa.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/aoa/synth/aoa_top.v"
def   = "build/aoa/final/aoa_top.def"
gds   = "build/aoa/final/aoa_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/aoa_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/aoa_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"
