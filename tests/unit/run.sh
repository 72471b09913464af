#!/usr/bin/env bash
# ============================================================================
# run.sh              slice unit benches in Verilator
# ============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
build="${root}/build/unit"
rtl="${root}/rtl"
sram="${PDK_ROOT:?PDK_ROOT must point at the process kits}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "${build}"

# Behavioural clock gate for simulation only; the kit's model needs timing checks
cat > "${build}/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg enable_latch;
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Low C++ optimisation: the build dominates the run time of these benches
options=(--binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2
         -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

slice_sources=(
  "${sram}/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "${sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "${build}/sg13g2_slgcp_1.v"
  "${rtl}/xmisr_pkg.sv"
  "${rtl}/xmisr_clk_gate.sv"
  "${rtl}/xmisr_sram_256x32.sv"
  "${rtl}/xmisr_xalloc.sv"
  "${rtl}/xmisr_misr.sv"
  "${rtl}/xmisr_snapshot.sv"
  "${rtl}/xmisr_store.sv"
  "${rtl}/xmisr_elim.sv"
  "${rtl}/xmisr_accum.sv"
  "${rtl}/xmisr_slice.sv"
)

elim_sources=(
  "${build}/sg13g2_slgcp_1.v"
  "${rtl}/xmisr_pkg.sv"
  "${rtl}/xmisr_clk_gate.sv"
  "${rtl}/xmisr_elim.sv"
)

# Build both benches side by side
verilator "${options[@]}" --Mdir "${build}/elim" --top-module xmisr_elim_tb -o elim_tb \
  "${elim_sources[@]}" "${root}/tests/unit/xmisr_elim_tb.sv" > "${build}/elim_build.log" 2>&1 &
elim_build=$!
verilator "${options[@]}" +define+FUNCTIONAL --Mdir "${build}/slice" --top-module xmisr_slice_tb \
  -o slice_tb "${slice_sources[@]}" "${root}/tests/unit/xmisr_slice_tb.sv" > "${build}/slice_build.log" 2>&1 &
slice_build=$!

failed=0
if ! wait "${elim_build}"; then
  echo "xmisr_elim_tb: build failed, see ${build}/elim_build.log"
  failed=1
fi
if ! wait "${slice_build}"; then
  echo "xmisr_slice_tb: build failed, see ${build}/slice_build.log"
  failed=1
fi
if [ "${failed}" -ne 0 ]; then
  echo "0 passed, 2 failed"
  exit 1
fi

# A bench passes only with exit code 0 and its own pass line
passed=0
for bench in elim slice; do
  log="${build}/${bench}_run.log"
  if "${build}/${bench}/${bench}_tb" > "${log}" 2>&1 && grep -q "^1 passed, 0 failed" "${log}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -v "^- \|^\s*$" "${log}" || true
done

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
