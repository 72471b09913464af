// ============================================================================
// xmisr_snapshot.sv   snapshot buffers feeding the drains
// ============================================================================

module xmisr_snapshot
  import xmisr_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  input  logic [2:0]          buffer_load,
  input  logic [2:0]          buffer_shift,
  input  logic [K:0][31:0]    snapshot_data,
  output logic [2:0][K:0]     buffer_row
);

  for (genvar b = 0; b < 3; b++) begin : g_buffer

    logic [K:0][31:0] rows;
    logic             buffer_clk;

    xmisr_clk_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[b] || buffer_shift[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    // Load and shift never meet, so the shift alone selects
    always_ff @(posedge buffer_clk) begin
      for (int k = 0; k <= K; k++) begin
        if (buffer_shift[b]) begin
          rows[k] <= {1'b0, rows[k][31:1]};
        end else begin
          rows[k] <= snapshot_data[k];
        end
      end
    end

    for (genvar k = 0; k <= K; k++) begin : g_row
      assign buffer_row[b][k] = rows[k][0];
    end

  end

endmodule
