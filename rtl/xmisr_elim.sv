// ============================================================================
// xmisr_elim.sv       two-stage eliminator
// ============================================================================

module xmisr_elim
  import xmisr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       run_start,

  input  logic       row_valid,
  input  logic       row_first,
  input  logic       row_final,
  input  logic       row_log_point,
  input  logic       row_run_last,
  input  logic [K:0] row_data,

  output logic       result_valid,
  output logic       result_free,
  output logic       result_bit,
  output logic       result_final,
  output logic       result_log_point,
  output logic       result_run_last
);

  logic [K:1][K:0] basis;
  logic [K:1] basis_valid;
  logic       forward_clk;

  // --------------------------------------------------------------------------
  // Stage 1
  // --------------------------------------------------------------------------

  logic [K:1] selected;
  logic [K:0] reduced;

  // Reduction against the basis as it stood before the previous row's insert
  assign selected = basis_valid & row_data[K:1] & {K{!row_first}};

  always_comb begin
    logic [K:1] column;
    for (int b = 0; b <= K; b++) begin
      for (int j = 1; j <= K; j++) begin
        column[j] = basis[j][b] & selected[j];
      end
      reduced[b] = row_data[b] ^ (^column);
    end
  end

  logic       stage_valid;
  logic       stage_first;
  logic       stage_final;
  logic       stage_log_point;
  logic       stage_run_last;
  logic [K:0] stage_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= 1'b0;
      stage_first     <= 1'b0;
      stage_final     <= 1'b0;
      stage_log_point <= 1'b0;
      stage_run_last  <= 1'b0;
    end else begin
      stage_valid     <= row_valid && !run_start;
      stage_first     <= row_first;
      stage_final     <= row_final;
      stage_log_point <= row_log_point;
      stage_run_last  <= row_run_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_row <= reduced;
  end

  // --------------------------------------------------------------------------
  // Stage 2
  // --------------------------------------------------------------------------

  logic [K:0] forward_row;
  logic [K:1] forward_pivot;

  logic       forward_hit;
  logic [K:0] settled;
  logic [K:1] dependence;
  logic       free;
  logic [K:1] pivot;
  logic [K:1] hit;

  // A free row forwards no pivot, and a row forwarded across an idle cycle is
  // already in the basis, so only the batch start masks the forward path
  assign forward_hit = !stage_first && |(stage_row[K:1] & forward_pivot);
  assign settled     = stage_row ^ (forward_hit ? forward_row : '0);
  assign dependence  = settled[K:1];
  assign free        = dependence == '0;

  // Lowest set dependence bit, one-hot
  always_comb begin
    logic [K:1] below;
    for (int k = 1; k <= K; k++) begin
      below = '0;
      for (int i = 1; i < k; i++) begin
        below[i] = dependence[i];
      end
      pivot[k] = dependence[k] && !(|below);
    end
  end

  // Rows holding the new pivot column; rows not yet valid may take the xor
  // too, since they are overwritten when they become valid
  always_comb begin
    for (int j = 1; j <= K; j++) begin
      hit[j] = |(basis[j][K:1] & pivot);
    end
  end

  logic insert;
  logic clear;

  assign insert = stage_valid && !free;
  assign clear  = run_start || (row_valid && row_first);

  // An insert clocks only the pivot row and the rows that hold the pivot
  // column
  for (genvar j = 1; j <= K; j++) begin : g_basis

    logic row_clk;

    xmisr_clk_gate u_row_gate (
      .clk         (clk),
      .enable      (insert && (pivot[j] || hit[j])),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (pivot[j]) begin
        basis[j] <= settled;
      end else begin
        basis[j] <= basis[j] ^ settled;
      end
    end

  end

  xmisr_clk_gate u_forward_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_row   <= settled;
    forward_pivot <= pivot;
  end

  // A new batch's first row clears the basis over the old batch's last insert
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_valid <= '0;
    end else if (clear) begin
      basis_valid <= '0;
    end else if (insert) begin
      basis_valid <= basis_valid | pivot;
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid     <= 1'b0;
      result_free      <= 1'b0;
      result_final     <= 1'b0;
      result_log_point <= 1'b0;
      result_run_last  <= 1'b0;
    end else begin
      result_valid     <= stage_valid && !run_start;
      result_free      <= free;
      result_final     <= stage_final;
      result_log_point <= stage_log_point;
      result_run_last  <= stage_run_last;
    end
  end

  always_ff @(posedge clk) begin
    result_bit <= settled[0];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  batch_not_cut: assert property (@(posedge clk) disable iff (!rst_n)
    !(row_valid && row_first && stage_valid && !stage_final))
    else $error("a batch starts before the previous one has ended");

  pivot_is_new: assert property (@(posedge clk) disable iff (!rst_n)
    !(insert && |(pivot & basis_valid)))
    else $error("a pivot column is already in the basis");

endmodule
