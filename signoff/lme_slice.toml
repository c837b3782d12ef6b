# ============================================================================
# lme_slice.toml  Sign-off configuration of the migration-engine slice
# ============================================================================

include  = "signoff/lme_slice.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/7_final.odb"
gds   = "build/flow/7_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["sdc/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["sdc/mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ---------------------------------------------------------------- scan
# The RTL declares the scan ports with scan_out tied low, and the flow
# stitches the chains after placement
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the 16 chains are stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from one clock tree to another"

# ---------------------------------------------------------------- power
# Feed points under the chip's power bumps, three on the M9 strap nearest
# each bump (100 um pitch per rail, rails offset by half a pitch)
[power]
sources.VDD = [
    ["M9", 28.96, 34.0], ["M9", 28.96, 40.0], ["M9", 28.96, 46.0],
    ["M9", 136.96, 34.0], ["M9", 136.96, 40.0], ["M9", 136.96, 46.0],
    ["M9", 223.36, 34.0], ["M9", 223.36, 40.0], ["M9", 223.36, 46.0],
    ["M9", 331.36, 34.0], ["M9", 331.36, 40.0], ["M9", 331.36, 46.0],
    ["M9", 28.96, 134.0], ["M9", 28.96, 140.0], ["M9", 28.96, 146.0],
    ["M9", 136.96, 134.0], ["M9", 136.96, 140.0], ["M9", 136.96, 146.0],
    ["M9", 223.36, 134.0], ["M9", 223.36, 140.0], ["M9", 223.36, 146.0],
    ["M9", 331.36, 134.0], ["M9", 331.36, 140.0], ["M9", 331.36, 146.0],
]
sources.VSS = [
    ["M9", 90.56, 84.0], ["M9", 90.56, 90.0], ["M9", 90.56, 96.0],
    ["M9", 176.96, 84.0], ["M9", 176.96, 90.0], ["M9", 176.96, 96.0],
    ["M9", 284.96, 84.0], ["M9", 284.96, 90.0], ["M9", 284.96, 96.0],
    ["M9", 90.56, 184.0], ["M9", 90.56, 190.0], ["M9", 90.56, 196.0],
    ["M9", 176.96, 184.0], ["M9", 176.96, 190.0], ["M9", 176.96, 196.0],
    ["M9", 284.96, 184.0], ["M9", 284.96, 190.0], ["M9", 284.96, 196.0],
]
