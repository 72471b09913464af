# ============================================================================
# views.tcl           DEF and netlist of a saved stage
# ============================================================================

set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(FLOW_BUILD)/$stage.def
write_verilog $::env(FLOW_BUILD)/$stage.v
