// ============================================================================
// xmisr_misr.sv       signature and dependence planes
// ============================================================================

module xmisr_misr
  import xmisr_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                run_start,

  input  logic                plane_enable,
  input  logic                plane_close_before,
  input  logic                plane_inject,
  input  logic [K:1]          plane_select,
  input  logic [31:0]         beat_data,
  input  logic [31:0]         beat_xflag,
  input  logic [K:1][31:0]    inject,

  output logic [K:0][31:0]    snapshot_data
);

  logic [K:0][31:0] plane;
  logic [K:0][31:0] injection;
  logic [K:0][31:0] stepped;
  logic [K:0]       selected;

  assign injection[0]   = beat_data & ~beat_xflag;
  assign injection[K:1] = inject;
  assign selected       = {plane_select, 1'b1};

  // The selects take the close decisions before the stall check, because a
  // stalled cycle does not clock the planes
  always_comb begin
    for (int k = 0; k <= K; k++) begin
      stepped[k] = plane_close_before ? '0 : misr_step(plane[k]);
      if (plane_inject) begin
        stepped[k] = stepped[k] ^ injection[k];
      end
    end
  end

  assign snapshot_data = plane;

  // A dependence plane is clocked only while it may hold a one or take an
  // unknown. An unselected plane is zero and stays zero.
  for (genvar k = 0; k <= K; k++) begin : g_plane

    logic plane_clk;

    xmisr_clk_gate u_plane_gate (
      .clk         (clk),
      .enable      ((plane_enable && selected[k]) || run_start),
      .test_enable (scan_en),
      .gated_clk   (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      if (run_start) begin
        plane[k] <= '0;
      end else begin
        plane[k] <= stepped[k];
      end
    end

    // Unknown beat data in a four-state run is not a change
    unselected_plane_still: assert property (@(posedge clk)
      ((plane_enable && !selected[k] && !run_start && (stepped[k] != plane[k])) !== 1'b1))
      else $error("plane %0d would change while its clock is off", k);

  end

endmodule
