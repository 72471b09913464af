{
 "top": "hollyhock_xmisr_deep",
 "files": [
  "build/deep_parity/src/rtl/xmisr_pkg.sv",
  "build/deep_parity/src/rtl/hollyhock_xmisr_deep.sv",
  "build/deep_parity/src/rtl/xmisr_accum.sv",
  "build/deep_parity/src/rtl/xmisr_apb_regs.sv",
  "build/deep_parity/src/rtl/xmisr_cdc_handshake.sv",
  "build/deep_parity/src/rtl/xmisr_clk_gate.sv",
  "build/deep_parity/src/rtl/xmisr_clk_mux.sv",
  "build/deep_parity/src/rtl/xmisr_elim.sv",
  "build/deep_parity/src/rtl/xmisr_link_rx.sv",
  "build/deep_parity/src/rtl/xmisr_log.sv",
  "build/deep_parity/src/rtl/xmisr_misr.sv",
  "build/deep_parity/src/rtl/xmisr_rst_sync.sv",
  "build/deep_parity/src/rtl/xmisr_run_ctrl.sv",
  "build/deep_parity/src/rtl/xmisr_slice.sv",
  "build/deep_parity/src/rtl/xmisr_snapshot.sv",
  "build/deep_parity/src/rtl/xmisr_sram_256x32.sv",
  "build/deep_parity/src/rtl/xmisr_store.sv",
  "build/deep_parity/src/rtl/xmisr_sync.sv",
  "build/deep_parity/src/rtl/xmisr_xalloc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.14,
   "target_ns": 7.14
  },
  {
   "port": "apb_pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hollyhock_xmisr_tb",
  "files": [
   "build/deep_parity/src/tb/xmisr_tb_model_pkg.sv",
   "build/deep_parity/src/tb/xmisr_tb_fault_pkg.sv",
   "build/deep_parity/src/tb/hollyhock_xmisr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=rate,burst,store_full,xovf",
   "+test=log",
   "+test=regs,apb_reset",
   "+test=core_reset,both_resets",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=parity_single,parity_overlap",
   "+test=parity_double,parity_clear,parity_twice",
   "+test=parity_sweep,parity_slices,parity_run_end,parity_last",
   "+test=parity_random +seed=3",
   "+test=store_deep"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/xmisr_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_link_rate_pct",
  "claimed": 100
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
