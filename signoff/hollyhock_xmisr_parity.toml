# ============================================================================
# hollyhock_xmisr_parity.toml  sign-off configuration of the parity revision
# ============================================================================

include  = ["signoff/hollyhock_xmisr.limits.toml"]
design   = "eco/design.json"
patience = 3

[files]
synth = "build/parity/synth/hollyhock_xmisr.v"
def   = "build/parity/6_final.def"
gds   = "build/parity/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
