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
