# ============================================================================
# image.tcl           picture of a stage from its DEF
# ============================================================================

set stage $::env(VIEW_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(FLOW_BUILD)/$stage.def

set block  [ord::get_db_block]
set height [expr {double([[$block getBBox] getDY]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$height / 1500}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Regions false} \
  $::env(FLOW_BUILD)/$stage.png
