# ============================================================================
# hollyhock_xmisr.toml  sign-off configuration of the base revision
# ============================================================================

include = "signoff/hollyhock_xmisr.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth/hollyhock_xmisr.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
