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

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["near_axi_arburst", "near_axi_awburst", "near_axi_arlen", "near_axi_awlen",
          "near_axi_arsize", "near_axi_awsize", "near_axi_wstrb",
          "far_axi_arburst", "far_axi_awburst", "far_axi_arlen", "far_axi_awlen",
          "far_axi_arsize", "far_axi_awsize", "far_axi_wstrb"]
reason = "every burst is INCR of two 32-byte beats with all bytes written"

[[allow]]
what   = "constant_output"
names  = ["near_axi_araddr[0]", "near_axi_araddr[1]", "near_axi_araddr[2]",
          "near_axi_araddr[3]", "near_axi_araddr[4]", "near_axi_araddr[5]",
          "near_axi_awaddr[0]", "near_axi_awaddr[1]", "near_axi_awaddr[2]",
          "near_axi_awaddr[3]", "near_axi_awaddr[4]", "near_axi_awaddr[5]",
          "far_axi_araddr[0]", "far_axi_araddr[1]", "far_axi_araddr[2]",
          "far_axi_araddr[3]", "far_axi_araddr[4]", "far_axi_araddr[5]",
          "far_axi_awaddr[0]", "far_axi_awaddr[1]", "far_axi_awaddr[2]",
          "far_axi_awaddr[3]", "far_axi_awaddr[4]", "far_axi_awaddr[5]",
          "near_req_addr[0]", "near_req_addr[1]", "near_req_addr[2]",
          "near_req_addr[3]", "near_req_addr[4]", "near_req_addr[5]"]
reason = "line moves and near-tier redirects address whole 64-byte lines"

[[allow]]
what   = "constant_output"
names  = ["near_axi_arid[3]", "near_axi_arid[4]", "near_axi_awid[3]", "near_axi_awid[4]",
          "far_axi_arid[3]", "far_axi_arid[4]", "far_axi_awid[3]", "far_axi_awid[4]"]
reason = "an ID is its context number, below 8 with NUM_MIGRATIONS = 8"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY"

# ---------------------------------------------------------------- crossings
# Scan outputs first, so that chain ends in the fabric domain do not take
# the handshake entries below. The names are the fabric flops that end a
# chain in run 23's stitch after its ECO (chains 7 to 9), and a new
# placement needs them again.
[[crossing]]
scheme = "other"
from   = ["u_ahb_if.xaddr[*]_reg", "u_ahb_if.hrst_q_reg", "ahb_hrdata[*]_reg"]
to     = ["scan_out"]
reason = "scan_out is read only in shift mode, where both clocks come from one tester source"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_if.xreq_reg", "u_ahb_if.xack_reg", "main_ready_reg"]
reason = "request and acknowledge of the register handshake, and the main domain's out-of-reset flag"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_if.xwrite_reg", "u_ahb_if.xaddr[*]_reg", "u_ahb_if.xwdata[*]_reg"]
reason = "held from the request's toggle to its acknowledge, and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_if.xrdata[*]_reg", "u_ahb_if.xerror_reg"]
reason = "held from the acknowledge's toggle to the next request, and loaded on the synchronized acknowledge"

# ---------------------------------------------------------------- power
# Feed points under the chip's power bumps, three on the M9 strap nearest
# each bump (100 um pitch per rail, rails offset by half a pitch)
[power]
sources.VDD = [
    ["M9", 31.16, 34.0], ["M9", 31.16, 40.0], ["M9", 31.16, 46.0],
    ["M9", 127.16, 34.0], ["M9", 127.16, 40.0], ["M9", 127.16, 46.0],
    ["M9", 229.16, 34.0], ["M9", 229.16, 40.0], ["M9", 229.16, 46.0],
    ["M9", 331.16, 34.0], ["M9", 331.16, 40.0], ["M9", 331.16, 46.0],
    ["M9", 31.16, 134.0], ["M9", 31.16, 140.0], ["M9", 31.16, 146.0],
    ["M9", 127.16, 134.0], ["M9", 127.16, 140.0], ["M9", 127.16, 146.0],
    ["M9", 229.16, 134.0], ["M9", 229.16, 140.0], ["M9", 229.16, 146.0],
    ["M9", 331.16, 134.0], ["M9", 331.16, 140.0], ["M9", 331.16, 146.0],
]
sources.VSS = [
    ["M9", 82.16, 84.0], ["M9", 82.16, 90.0], ["M9", 82.16, 96.0],
    ["M9", 178.16, 84.0], ["M9", 178.16, 90.0], ["M9", 178.16, 96.0],
    ["M9", 280.16, 84.0], ["M9", 280.16, 90.0], ["M9", 280.16, 96.0],
    ["M9", 82.16, 184.0], ["M9", 82.16, 190.0], ["M9", 82.16, 196.0],
    ["M9", 178.16, 184.0], ["M9", 178.16, 190.0], ["M9", 178.16, 196.0],
    ["M9", 280.16, 184.0], ["M9", 280.16, 190.0], ["M9", 280.16, 196.0],
]
