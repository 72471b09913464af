// ============================================================================
// xmisr_apb_regs.sv   APB3 register file and access decode
// ============================================================================

module xmisr_apb_regs
  import xmisr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // APB3 slave
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [11:0]              paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  // Core-side accesses
  output logic                     launch,
  output logic [9:0]               launch_address,
  output logic                     launch_write,
  output logic                     launch_start,
  input  logic                     pending,
  input  logic                     done,
  input  logic                     done_error,
  input  logic [31:0]              done_data,
  input  logic                     core_reset,

  // Local registers
  output logic [15:0]              patterns,
  output logic [SLICES-1:0][31:0]  golden
);

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [9:0] word;
  logic       hit_ctrl;
  logic       hit_patterns;
  logic       hit_apbstat;
  logic       hit_golden;
  logic       hit_status;
  logic       hit_acc;
  logic       hit_log;
  logic       hit_core;

  assign word         = paddr[11:2];
  assign hit_ctrl     = (word == ADDR_CTRL[11:2]);
  assign hit_patterns = (word == ADDR_PATTERNS[11:2]);
  assign hit_apbstat  = (word == ADDR_APBSTAT[11:2]);
  assign hit_golden   = (word[9:2] == ADDR_GOLDEN0[11:4]);
  assign hit_status   = (word == ADDR_STATUS[11:2]);
  assign hit_acc      = (word[9:2] == ADDR_ACC0[11:4]);
  assign hit_log      = (word[9:8] == ADDR_LOG[11:10]);
  assign hit_core     = hit_ctrl | hit_status | hit_acc | hit_log;

  // ==========================================================================
  // Access outcome
  // ==========================================================================

  // A transfer is taken up in any cycle in which it is selected and not yet
  // answered. This also serves an access phase whose setup cycle fell in the
  // APB reset, at the cost of one wait state.
  logic        take_up;
  logic        local_answer;
  logic        local_error;
  logic [31:0] local_data;

  assign take_up = psel & ~pready & ~pending;

  // CTRL reads answer locally, CTRL writes and core-side reads go to the core
  assign launch         = take_up & ~core_reset & ((hit_ctrl & pwrite) | (~pwrite & (hit_status | hit_acc | hit_log)));
  assign launch_address = word;
  assign launch_write   = pwrite;
  assign launch_start   = pwdata[0];

  assign local_answer = take_up & ~launch;

  always_comb begin
    local_error = 1'b0;
    local_data  = 32'h0;
    if (hit_core) begin
      local_error = core_reset | pwrite;
    end else if (hit_patterns) begin
      local_data = {16'h0, patterns};
    end else if (hit_apbstat) begin
      local_error = pwrite;
      local_data  = {31'h0, core_reset};
    end else if (hit_golden) begin
      local_data = golden[word[1:0]];
    end else begin
      local_error = 1'b1;
    end
    if (pwrite || local_error) begin
      local_data = 32'h0;
    end
  end

  // ==========================================================================
  // Response flops
  // ==========================================================================

  // A transfer whose setup cycle falls in the reset is taken up in its access
  // phase once the synchronized reset has been released, with wait states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'h0;
    end else if (local_answer) begin
      pready  <= 1'b1;
      pslverr <= local_error;
      prdata  <= local_data;
    end else if (done) begin
      pready  <= 1'b1;
      pslverr <= done_error;
      prdata  <= done_error ? 32'h0 : done_data;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'h0;
    end
  end

  // ==========================================================================
  // Local registers
  // ==========================================================================

  // Written in the completing cycle of the transfer, no reset
  logic                    write_strobe;
  logic                    patterns_clk;
  logic [SLICES-1:0]       golden_clk;

  assign write_strobe = psel & penable & pwrite & pready;

  xmisr_clk_gate u_patterns_gate (
    .clk         (clk),
    .enable      (write_strobe & hit_patterns),
    .test_enable (scan_en),
    .gated_clk   (patterns_clk)
  );

  always_ff @(posedge patterns_clk) begin
    patterns <= pwdata[15:0];
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_golden

    logic [31:0] value;

    xmisr_clk_gate u_golden_gate (
      .clk         (clk),
      .enable      (write_strobe & hit_golden & (word[1:0] == 2'(slice))),
      .test_enable (scan_en),
      .gated_clk   (golden_clk[slice])
    );

    always_ff @(posedge golden_clk[slice]) begin
      value <= pwdata;
    end

    assign golden[slice] = value;

  end

endmodule
