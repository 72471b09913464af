# ============================================================================
# hollyhock_xmisr_deep.toml  sign-off of the deep-store derivative
# ============================================================================

include  = ["signoff/hollyhock_xmisr_deep.limits.toml", "signoff/hollyhock_xmisr_deep.power.toml"]
design   = "eco/design_deep.json"
patience = 3

[files]
synth = "build/deep/synth/hollyhock_xmisr_deep.v"
def   = "build/deep/6_final.def"
gds   = "build/deep/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The derivative is timed at the required 7.14 ns
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# The locked bench never ends a run behind one slice's lone interval entry,
# where result_done must still wait two cycles after LOG_COUNT counts it.
[[extra_bench]]
top      = "hollyhock_xmisr_extra_tb"
files    = ["build/deep/src/tests/extra/hollyhock_xmisr_extra_tb.sv"]
plusargs = ["+test=log_last"]

# ----------------------------------------------------------------------------
# Macros and scan
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core domain to the APB domain"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "only word-aligned accesses are decoded (interface specification, section 4)"

# ----------------------------------------------------------------------------
# Crossings between core_clk and apb_clk
# ----------------------------------------------------------------------------

# Only func has two clocks. In shift and capture both domains run on
# scan_clk and the resets are held inactive, so no entry takes those modes.

[[crossing]]
scheme = "other"
from   = ["u_apb_regs.*", "u_apb_rst_sync.stage2"]
to     = ["scan_out"]
modes  = ["func"]
reason = "a chain that ends in the APB domain drives its scan_out, which carries data only in shift, where both domains run on scan_clk; listed first, so that the entries below do not take these ends"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.request", "u_cdc.acknowledge"]
modes  = ["func"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asserted asynchronously, released through the reset synchronizer of each domain; core_rst_n also sets the core-in-reset flag of the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.patterns", "u_apb_regs.g_golden[*].value", "u_cdc.held_address", "u_cdc.held_start", "u_cdc.held_write"]
modes  = ["func"]
reason = "held stable in the APB domain while the request is high; the core samples them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.response_data_held", "u_cdc.response_error_held"]
modes  = ["func"]
reason = "held stable in the core domain while the acknowledge is high; the APB side takes them only behind the synchronized acknowledge"

