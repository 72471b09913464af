# ============================================================================
# tools.mk            the team's tool commands for the make file
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SRAM_VIEWS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

SYNTH_ENV = DESIGN_NAME=$(TOP) NUM_CORES=$(NUM_CORES) \
  SYNTH_OUT_DIR=$(abspath $(SYNTH_DIR)) \
  SYNTH_RTL_FILES="$(abspath $(SYNTH_SOURCES))" \
  SYNTH_SDC_FILE=$(abspath $(FLOW_SDC)) SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_CELL_LIB=$(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  SYNTH_SRAM_LIB=$(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  SYNTH_TECH_LEF=$(IHP_PLATFORM)/lef/sg13g2_tech.lef \
  SYNTH_CELL_LEF=$(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
  SYNTH_SRAM_LEF=$(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*"

SYNTH_RUN = $(SYNTH_ENV) gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR_EXE = /usr/local/bin/laypnr

# Opens, dead ends and joints of the metal change's spliced wires
PNR_WIRING_CHECK = $(abspath tools/hooks/wiring_check.tcl)

# The tree builder takes the flow's clock settings as options of its own.
# -max_skew keeps it from spending skew on timing, and the flow's values
# are read where the stage runs.
PNR_FLOW_ARGS = CTS_ARGS='-sink_clustering_size $$(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $$(CTS_BUF_DISTANCE) -buf_list {$$(CTS_BUF_LIST)} \
  -root_buf $$(CTS_ROOT_BUF) -max_skew $$(CTS_MAX_SKEW)'

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the resolved build folder with its inputs one folder below.
EQUIV_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

comma := ,

define EQUIV_RECIPE
rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES)
python3 flow/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(EQUIV_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [core_clk, apb_pclk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(NUM_CORES)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
cd $(EQUIV_DIR) && eqcheck --config job.yaml
endef

# ----------------------------------------------------------------------------
# Own checks in the simulator
# ----------------------------------------------------------------------------

# {top} and {files} are filled in by the scan shift and four-state scripts
SIM_RUN = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --top {top} -f {files}
export SIM_RUN
