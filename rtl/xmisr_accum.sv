// ============================================================================
// xmisr_accum.sv      slice signature and log capture
// ============================================================================

module xmisr_accum
  import xmisr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_start,

  input  logic        result_valid,
  input  logic        result_free,
  input  logic        result_bit,
  input  logic        result_final,
  input  logic        result_log_point,
  input  logic        result_run_last,

  output logic [31:0] accumulator,
  output logic        log_valid,
  output logic [31:0] log_entry,
  input  logic        log_taken,
  output logic        finished
);

  // --------------------------------------------------------------------------
  // Signature register
  // --------------------------------------------------------------------------

  logic        fold;
  logic [31:0] folded;
  logic [31:0] settled;
  logic        accumulator_clk;

  assign fold    = result_valid && result_free;
  assign folded  = misr_step(accumulator) ^ {31'b0, result_bit};
  assign settled = fold ? folded : accumulator;

  xmisr_clk_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (fold || run_start),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (run_start) begin
      accumulator <= '0;
    end else begin
      accumulator <= folded;
    end
  end

  // --------------------------------------------------------------------------
  // Log capture and run end
  // --------------------------------------------------------------------------

  logic capture;
  logic batch_end;

  assign batch_end = result_valid && result_final;
  assign capture   = batch_end && result_log_point;

  always_ff @(posedge clk) begin
    if (capture) begin
      log_entry <= settled;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      finished  <= 1'b0;
    end else if (run_start) begin
      log_valid <= 1'b0;
      finished  <= 1'b0;
    end else begin
      if (capture) begin
        log_valid <= 1'b1;
      end else if (log_taken) begin
        log_valid <= 1'b0;
      end
      if (batch_end && result_run_last) begin
        finished <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  entry_not_lost: assert property (@(posedge clk) disable iff (!rst_n)
    !(capture && log_valid && !log_taken))
    else $error("a log entry is captured over one not yet written");

endmodule
