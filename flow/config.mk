# ============================================================================
# config.mk           layout flow settings of hollyhock_xmisr
# ============================================================================

export DESIGN_NAME     = hollyhock_xmisr
export DESIGN_NICKNAME = hollyhock_xmisr
export PLATFORM        = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Netlist and constraints come from the project's make file
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/flow/synth/hollyhock_xmisr.v
export SDC_FILE            ?= $(FLOW_DIR)/../constraints/flow.sdc

export STORE_MACRO          = RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(STORE_MACRO).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(STORE_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(STORE_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(STORE_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(STORE_MACRO)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# Scan swap and stitch (0 only for a run without chains)
export SCAN ?= 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# From `make outline` on the netlist of the release 1.1 freeze: 4:3 die,
# 52 % of the core left by macros, halos and the keep-out
export DIE_AREA          = 0 0 2223.64 1667.73
export CORE_AREA         = 10.08 11.34 2213.56 1656.39
export CORE_MARGINS      = 10.08 11.34
export START_UTILIZATION = 0.52

export FUSE_KEEPOUT       = 260
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export POST_SYNTH_TCL     = $(FLOW_DIR)/keep_parity.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO     = 10 10
export STORE_COLUMN_GAP     = 40
export STORE_CHANNEL        = 180
export STORE_BACK_GAP       = 20
export APB_CORNER_DENSITY   = 0.6

# ----------------------------------------------------------------------------
# Rows and power grid
# ----------------------------------------------------------------------------

export TAPCELL_TCL      = $(FLOW_DIR)/rows.tcl
export PDN_TCL          = $(FLOW_DIR)/pdn.tcl
export PDN_STRAP_WIDTH  = 4.0
export PDN_STRAP_PITCH  = 151.2
export PDN_STRAP_OFFSET = 37.8
export PDN_FEED_PITCH   = 200

# The block's share of the 3 % per rail; the chip's grid above the feed
# points keeps the other half, since the two drops add
export IR_DROP_LIMIT    = 1.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/tie_share.tcl
export SCAN_PORT_BUFFER       = sg13g2_buf_4
export SCAN_ENABLE_BUFFER     = sg13g2_buf_4

# Spare islands (specification, section 8.5): a grid over the core, a finer
# grid over the units where late changes are most likely, and a reach that
# every register must have to an island
export SPARE_PITCH      = 200
export SPARE_HOT_PITCH  = 50
export SPARE_READ_PITCH = 150
export SPARE_REACH      = 200
export SPARE_HALO       = $(MACRO_PLACE_HALO)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Seven sinks a leaf leave one fanout free under the kit's limit of eight on
# every leaf, beside the read capture flops too.
export CTS_CLUSTER_SIZE  = 7
export CTS_BUF_DISTANCE  = 800
export CTS_BUF_LIST      = sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF      = sg13g2_buf_16
export CTS_MAX_SKEW      = 0.12

export MACRO_CLOCK_PIN     = A_CLK
export MACRO_CLOCK_LEAD    = 0.3
export MACRO_CLOCK_BUFFER  = sg13g2_buf_8
export STORE_MACRO_PATTERN = *u_store*

export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.0

# Fill cells only, since the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
