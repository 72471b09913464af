// ============================================================================
// hollyhock_xmisr.sv  Hollyhock-XMISR top level
// ============================================================================

module hollyhock_xmisr
  import xmisr_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [127:0] chan_data,
  input  logic [127:0] chan_xflag,
  input  logic         chan_pattern_end,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         result_pass,
  output logic         result_fail,
  output logic         result_done,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic apb_clk;
  logic core_rst_sync_n;
  logic apb_rst_sync_n;

  xmisr_clk_mux u_apb_clk_mux (
    .func_clk  (apb_pclk),
    .test_clk  (core_clk),
    .test_mode (scan_mode),
    .clk_out   (apb_clk)
  );

  xmisr_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (scan_mode),
    .rst_n     (core_rst_sync_n)
  );

  xmisr_rst_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_pin_n (apb_presetn),
    .test_mode (scan_mode),
    .rst_n     (apb_rst_sync_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 8'h00;

  // ==========================================================================
  // APB domain
  // ==========================================================================

  logic                    launch;
  logic [9:0]              launch_address;
  logic                    launch_write;
  logic                    launch_start;
  logic                    pending;
  logic                    done;
  logic                    done_error;
  logic [31:0]             done_data;
  logic                    core_reset;
  logic [15:0]             apb_patterns;
  logic [SLICES-1:0][31:0] apb_golden;

  xmisr_apb_regs u_apb_regs (
    .clk            (apb_clk),
    .rst_n          (apb_rst_sync_n),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .launch         (launch),
    .launch_address (launch_address),
    .launch_write   (launch_write),
    .launch_start   (launch_start),
    .pending        (pending),
    .done           (done),
    .done_error     (done_error),
    .done_data      (done_data),
    .core_reset     (core_reset),
    .patterns       (apb_patterns),
    .golden         (apb_golden)
  );

  // ==========================================================================
  // Crossing
  // ==========================================================================

  logic        request_valid;
  logic [9:0]  request_address;
  logic        request_write;
  logic        request_start;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;

  xmisr_cdc_handshake u_cdc (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_sync_n),
    .core_rst_pin_n  (core_rst_n),
    .launch          (launch),
    .launch_address  (launch_address),
    .launch_write    (launch_write),
    .launch_start    (launch_start),
    .pending         (pending),
    .done            (done),
    .done_error      (done_error),
    .done_data       (done_data),
    .core_reset      (core_reset),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .request_valid   (request_valid),
    .request_address (request_address),
    .request_write   (request_write),
    .request_start   (request_start),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic                    run_start;
  logic [15:0]             last_pattern;
  logic [SLICES-1:0][31:0] accumulator;
  logic [SLICES-1:0]       finished;
  logic [SLICES-1:0]       x_overflow;
  logic [SLICES-1:0]       log_valid;
  logic [SLICES-1:0][31:0] log_entry;
  logic [SLICES-1:0]       log_taken;
  logic                    log_idle;
  logic                    log_full;
  logic [6:0]              log_count;
  logic                    log_read;
  logic [7:0]              log_read_address;
  logic                    log_read_valid;
  logic [31:0]             log_read_data;

  xmisr_run_ctrl u_run_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_start    (request_start),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_data    (response_data),
    .apb_patterns     (apb_patterns),
    .apb_golden       (apb_golden),
    .run_start        (run_start),
    .last_pattern     (last_pattern),
    .accumulator      (accumulator),
    .finished         (finished),
    .x_overflow       (x_overflow),
    .log_valid        (log_valid),
    .log_idle         (log_idle),
    .log_full         (log_full),
    .log_count        (log_count),
    .log_read         (log_read),
    .log_read_address (log_read_address),
    .log_read_valid   (log_read_valid),
    .log_read_data    (log_read_data),
    .result_done      (result_done),
    .result_pass      (result_pass),
    .result_fail      (result_fail)
  );

  xmisr_log u_log (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .run_start    (run_start),
    .log_valid    (log_valid),
    .log_entry    (log_entry),
    .log_taken    (log_taken),
    .log_idle     (log_idle),
    .log_full     (log_full),
    .log_count    (log_count),
    .read         (log_read),
    .read_address (log_read_address),
    .read_valid   (log_read_valid),
    .read_data    (log_read_data)
  );

  // ==========================================================================
  // Link and slices
  // ==========================================================================

  logic [SLICES-1:0]       head_valid;
  logic [SLICES-1:0][31:0] head_data;
  logic [SLICES-1:0][31:0] head_xflag;
  logic [SLICES-1:0]       head_pattern_end;
  logic [SLICES-1:0]       head_log_point;
  logic [SLICES-1:0]       head_last;
  logic [SLICES-1:0]       head_pop;
  logic [SLICES-1:0]       slot_free_next;

  xmisr_link_rx u_link_rx (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .run_start        (run_start),
    .last_pattern     (last_pattern),
    .chan_valid       (chan_valid),
    .chan_ready       (chan_ready),
    .chan_data        (chan_data),
    .chan_xflag       (chan_xflag),
    .chan_pattern_end (chan_pattern_end),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_xflag       (head_xflag),
    .head_pattern_end (head_pattern_end),
    .head_log_point   (head_log_point),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .slot_free_next   (slot_free_next)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    xmisr_slice u_slice (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .scan_en          (scan_en),
      .run_start        (run_start),
      .head_valid       (head_valid[slice]),
      .head_data        (head_data[slice]),
      .head_xflag       (head_xflag[slice]),
      .head_pattern_end (head_pattern_end[slice]),
      .head_log_point   (head_log_point[slice]),
      .head_last        (head_last[slice]),
      .head_pop         (head_pop[slice]),
      .slot_free_next   (slot_free_next[slice]),
      .accumulator      (accumulator[slice]),
      .log_valid        (log_valid[slice]),
      .log_entry        (log_entry[slice]),
      .log_taken        (log_taken[slice]),
      .finished         (finished[slice]),
      .x_overflow       (x_overflow[slice])
    );
  end

endmodule
