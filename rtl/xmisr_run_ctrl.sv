// ============================================================================
// xmisr_run_ctrl.sv   run sequencing, compare and core-side registers
// ============================================================================

module xmisr_run_ctrl
  import xmisr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Requests from the APB domain
  input  logic                     request_valid,
  input  logic [9:0]               request_address,
  input  logic                     request_write,
  input  logic                     request_start,
  output logic                     response_valid,
  output logic                     response_error,
  output logic [31:0]              response_data,

  // APB registers, stable while a request is open
  input  logic [15:0]              apb_patterns,
  input  logic [SLICES-1:0][31:0]  apb_golden,

  // Run
  output logic                     run_start,
  output logic [15:0]              last_pattern,
  input  logic [SLICES-1:0][31:0]  accumulator,
  input  logic [SLICES-1:0]        finished,
  input  logic [SLICES-1:0]        x_overflow,
  input  logic [SLICES-1:0]        log_valid,

  // Interval log
  input  logic                     log_idle,
  input  logic                     log_full,
  input  logic [6:0]               log_count,
  output logic                     log_read,
  output logic [7:0]               log_read_address,
  input  logic                     log_read_valid,
  input  logic [31:0]              log_read_data,

  // Result outputs
  output logic                     result_done,
  output logic                     result_pass,
  output logic                     result_fail
);

  // ==========================================================================
  // Request decode
  // ==========================================================================

  logic start_request;
  logic status_read;
  logic acc_read;
  logic log_request;
  logic start_accept;

  assign start_request = request_valid & request_write & request_start;
  assign log_request   = request_valid & ~request_write & (request_address[9:8] == 2'b01);
  assign acc_read      = ~request_write & (request_address[9:2] == 8'h03);
  assign status_read   = ~request_write & (request_address == 10'h008);

  // ==========================================================================
  // Run sequencing
  // ==========================================================================

  logic                    run_active;
  logic                    run_end;
  logic                    all_match;
  logic [SLICES-1:0][31:0] golden_copy;

  assign start_accept = start_request & ~run_active & (apb_patterns != 16'd0);

  // run_start is the accept flop, so finished of the previous run is still
  // high in its cycle and must not end the new run.
  assign run_end = run_active & ~run_start & (&finished) & ~(|log_valid) & log_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start    <= 1'b0;
      run_active   <= 1'b0;
      last_pattern <= '0;
    end else begin
      run_start <= start_accept;
      if (start_accept) begin
        run_active   <= 1'b1;
        last_pattern <= apb_patterns - 16'd1;
      end else if (run_end) begin
        run_active <= 1'b0;
      end
    end
  end

  // Loaded at START before any use
  logic golden_clk;

  xmisr_clk_gate u_golden_gate (
    .clk         (clk),
    .enable      (start_accept),
    .test_enable (scan_en),
    .gated_clk   (golden_clk)
  );

  always_ff @(posedge golden_clk) begin
    golden_copy <= apb_golden;
  end

  // ==========================================================================
  // Compare and result flops
  // ==========================================================================

  always_comb begin
    all_match = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (accumulator[slice] != golden_copy[slice]) begin
        all_match = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_pass <= 1'b0;
      result_fail <= 1'b0;
    end else if (start_accept) begin
      result_done <= 1'b0;
      result_pass <= 1'b0;
      result_fail <= 1'b0;
    end else if (run_end) begin
      result_done <= 1'b1;
      result_pass <= all_match & ~(|x_overflow);
      result_fail <= ~all_match | (|x_overflow);
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic        log_waiting;
  logic [31:0] status_word;
  logic [31:0] register_word;

  assign status_word = {9'd0, log_count, 3'd0, log_full, 4'd0, x_overflow, result_fail, result_pass, result_done, run_active};

  always_comb begin
    register_word = 32'h0;
    if (status_read) begin
      register_word = status_word;
    end else if (acc_read) begin
      register_word = accumulator[request_address[1:0]];
    end
  end

  // LOG reads go to the log writer and answer when its data returns
  assign log_read         = log_request;
  assign log_read_address = request_address[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_waiting <= 1'b0;
    end else if (log_request) begin
      log_waiting <= 1'b1;
    end else if (log_read_valid) begin
      log_waiting <= 1'b0;
    end
  end

  assign response_valid = (request_valid & ~log_request) | (log_waiting & log_read_valid);
  assign response_error = start_request & ~start_accept;
  assign response_data  = log_waiting ? log_read_data : register_word;

endmodule
