# ============================================================================
# size.mk             size tables of the specification
# ============================================================================

SIZE_TABLES = doc/size_tables.inc
SIZE_SRAM   = RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: size-tables

# Stages 2, 4 and 5 exist only as databases, which the router reads for
# the script. Stages 3 and 6 are read from their DEF.
size-tables:
	python3 scripts/size_by_unit.py $(NETLIST) \
	  --liberty $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --macro-liberty $(SRAM_VIEWS)/lib/$(SIZE_SRAM)_slow_1p08V_125C.lib \
	  --lef $(SRAM_VIEWS)/lef/$(SIZE_SRAM).lef \
	  --stage floorplan=$(BUILD)/2_floorplan.odb \
	  --stage place=$(BUILD)/3_place.def \
	  --stage cts=$(BUILD)/4_cts.odb \
	  --stage route=$(BUILD)/5_route.odb \
	  --stage final=$(BUILD)/6_final.def \
	  --router $(PNR_EXE) --output $(SIZE_TABLES)

# ----------------------------------------------------------------------------
# Power by unit
# ----------------------------------------------------------------------------

# From the power check of the last whole sign-off run of the base
POWER_RUN ?= build/signoff/$(TOP)

.PHONY: power-table
power-table:
	python3 scripts/power_by_unit.py \
	  --instances $(POWER_RUN)/power/instances.tsv \
	  --activity $(POWER_RUN)/activity/activity.tcl \
	  --netlist $(BUILD)/6_final.v \
	  --liberty $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --macro-liberty $(SRAM_VIEWS)/lib/$(SIZE_SRAM)_typ_1p20V_25C.lib
