# ============================================================================
# config.mk           layout settings of the deep-store derivative
# ============================================================================

# The base's settings hold unless set again below
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export DESIGN_NAME     = hollyhock_xmisr_deep
export DESIGN_NICKNAME = hollyhock_xmisr_deep

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# From `make deep-outline`: 4:3 die, 52 % of the core left by 17 macros,
# halos and the keep-out
export DIE_AREA  = 0 0 2308.84 1731.63
export CORE_AREA = 10.08 11.34 2298.76 1720.29

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Rows of four macros leave no spine beside a log under the keep-out. The
# log stands in the band, 200 um below the store block, so that the drains
# and the log's own wiring reach the spine across the band's whole east end.
export LOG_MACRO_SITE = band
export LOG_BAND_GAP   = 200

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every register gets an island within 180 um, 20 um inside the reach of
# specification section 8.5
export SPARE_PLACE_REACH = 180

# ----------------------------------------------------------------------------
# Parity change
# ----------------------------------------------------------------------------

# Sixteen macros leave no room in the change's budget of 400 cells for a
# delay cell and a buffer behind each write parity tree, so each tree is
# balanced to hold the macro pin by its own depth
export ECO_PARITY_WRITE_TREE = balanced
