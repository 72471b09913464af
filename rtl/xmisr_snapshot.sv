// ============================================================================
// xmisr_snapshot.sv   snapshot buffers feeding the drains
// ============================================================================

module xmisr_snapshot
  import xmisr_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  input  logic [2:0]          buffer_load,
  input  logic [2:0][4:0]     buffer_index,
  input  logic [K:0][31:0]    snapshot_data,
  output logic [2:0][K:0]     buffer_row
);

  for (genvar b = 0; b < 3; b++) begin : g_buffer

    logic [K:0][31:0] planes;
    logic             buffer_clk;

    // A buffer is clocked only when a close loads it. The drain reads its
    // rows through a select, so the planes stay still while they drain.
    xmisr_clk_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load[b]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      planes <= snapshot_data;
    end

    for (genvar k = 0; k <= K; k++) begin : g_row
      assign buffer_row[b][k] = planes[k][buffer_index[b]];
    end

  end

endmodule
