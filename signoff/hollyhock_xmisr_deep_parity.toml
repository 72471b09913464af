# ============================================================================
# hollyhock_xmisr_deep_parity.toml  sign-off of the derivative with parity
# ============================================================================

include  = ["signoff/hollyhock_xmisr_deep.limits.toml", "signoff/hollyhock_xmisr_deep.power.toml",
            "signoff/hollyhock_xmisr_deep_parity.frozen.toml"]
design   = "eco/design_deep_parity.json"
patience = 3

# The ECO's netlist is held to the synthesis of the patched RTL
[files]
synth = "build/deep_parity/synth/hollyhock_xmisr_deep.v"
def   = "build/deep_parity/6_final.def"
gds   = "build/deep_parity/6_final.gds"

# ----------------------------------------------------------------------------
# Change against the routed base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/deep/6_final.def"
keep   = ["clock_tree", "ports", "pins", "pin_order", "outline", "placement"]
reason = "the parity revision of the derivative is a scripted change of its routed database"

[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 400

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
# Macros and scan
# ----------------------------------------------------------------------------

# The bench's own model of the macro takes the bit flips of the parity runs
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/deep_parity/src/tb/xmisr_tb_sram_model.sv"]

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

