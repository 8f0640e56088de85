# ============================================================
# atl.toml
# Sign-off configuration of the base revision
# ============================================================

include = "signoff/atl.limits.toml"
design  = "design.json"

[files]
synth = "build/atl/synth.v"
def   = "build/atl/final.def"
gds   = "build/atl/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/atl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atl_shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.macro_pin]]
name   = ["*/A_DOUT*"]
reason = "the platform's Liberty limits A_DOUT to 6.4e-14 pF, a unit slip against the kit's 0.064 pF; no cell meets it"

# ------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------

# The scan ports are idle in func; the limits give them no budget there,
# so they get the shift budget scaled to the core period.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 2.0]
load_ff   = 10

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ------------------------------------------------------------
# Crossings
# ------------------------------------------------------------

# The configuration copy and the status snapshot cross by request and
# acknowledge levels, each through a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_ack", "u_ring.cfg_req", "u_ring.copy_request", "u_ring.status_ack", "u_ring.status_req"]
reason = "request and acknowledge levels of the configuration copy and the status snapshot"

# Data held steady while its request is in flight, and taken on the
# synchronized level.
[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_value"]
to     = ["u_ring.intake_en"]
reason = "CTRL value held in the ring domain from one edge before the copy request rises until the request is acknowledged, never loaded during a ring reset (cfg_load), taken in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_held"]
to     = ["u_ring.snapshot"]
reason = "status held in the core while the snapshot request is answered, its gate opened only by a flop (status_take) and acknowledged one edge after the capture, taken in the ring domain on the synchronized acknowledge"

# Each reset is asserted asynchronously and released through its own
# synchronizer.
[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.u_sync.meta", "u_ring_reset.u_sync.q"]
modes  = ["func"]
reason = "ring reset, released synchronously to ring_clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.meta", "u_core_reset.u_sync.q"]
modes  = ["func"]
reason = "core reset, released synchronously to clk"

# The status side of the ring node takes the core reset as data, so that
# it is asserted as well as released at ring_clk edges and the forwarded
# read byte never samples a snapshot bit that the reset is clearing.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_status_reset.u_sync.meta"]
modes  = ["func"]
reason = "core reset into the status side's two-stage synchronizer on ring_clk"

# ------------------------------------------------------------
# Unused port bits
# ------------------------------------------------------------

# The interface fixes span bits 223 to 218 at zero and leaves record bits
# 255 to 232 unread.
[[allow]]
what   = "constant_output"
names  = ["span_data[218]", "span_data[219]", "span_data[220]", "span_data[221]", "span_data[222]", "span_data[223]"]
reason = "span bits 223 to 218 are zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["tri_data[232]", "tri_data[233]", "tri_data[234]", "tri_data[235]", "tri_data[236]", "tri_data[237]", "tri_data[238]", "tri_data[239]", "tri_data[240]", "tri_data[241]", "tri_data[242]", "tri_data[243]", "tri_data[244]", "tri_data[245]", "tri_data[246]", "tri_data[247]", "tri_data[248]", "tri_data[249]", "tri_data[250]", "tri_data[251]", "tri_data[252]", "tri_data[253]", "tri_data[254]", "tri_data[255]"]
reason = "record bits 255 to 232 are unused by the interface specification"

# ------------------------------------------------------------
# Power
# ------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

[[rebuilt]]
committed = "views/atl/atl.lef"
built     = "build/views/atl/atl.lef"

[[rebuilt]]
committed = "views/atl/atl_*.lib"
built     = "build/views/atl/atl_*.lib"

[[rebuilt]]
committed = "views/atl/atl_*.sdc"
built     = "build/views/atl/atl_*.sdc"
