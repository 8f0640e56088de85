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
# Power
# ------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
