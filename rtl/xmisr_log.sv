// ============================================================================
// xmisr_log.sv        interval log writer and log reads
// ============================================================================

module xmisr_log
  import xmisr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     run_start,

  // Capture registers of the slices
  input  logic [SLICES-1:0]        log_valid,
  input  logic [SLICES-1:0][31:0]  log_entry,
  output logic [SLICES-1:0]        log_taken,

  // Status
  output logic                     log_idle,
  output logic                     log_full,
  output logic [6:0]               log_count,

  // Core-side reads
  input  logic                     read,
  input  logic [7:0]               read_address,
  output logic                     read_valid,
  output logic [31:0]              read_data
);

  // ==========================================================================
  // Entry select, slice 0 first
  // ==========================================================================

  logic [1:0]              take_slice;
  logic [SLICES-1:0][6:0]  written;
  logic                    take_any;
  logic                    take_kept;

  assign log_taken = log_valid & (~log_valid + 1'b1);
  assign take_any  = |log_valid;

  always_comb begin
    take_slice = 2'd0;
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      if (log_valid[slice]) begin
        take_slice = 2'(slice);
      end
    end
  end

  // Entries past the 64th interval are taken and dropped
  assign take_kept = take_any & ~written[take_slice][6];

  // ==========================================================================
  // Interval counts
  // ==========================================================================

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[slice] <= '0;
      end else if (run_start) begin
        written[slice] <= '0;
      end else if (log_taken[slice] && !written[slice][6]) begin
        written[slice] <= written[slice] + 7'd1;
      end
    end
  end

  // An interval counts once all four of its entries are written
  logic [6:0] lower_pair;
  logic [6:0] upper_pair;

  assign lower_pair = (written[0] < written[1]) ? written[0] : written[1];
  assign upper_pair = (written[2] < written[3]) ? written[2] : written[3];
  assign log_count  = (lower_pair < upper_pair) ? lower_pair : upper_pair;
  assign log_full   = log_count[6];

  // ==========================================================================
  // Reads behind writes
  // ==========================================================================

  logic       read_pending;
  logic [7:0] read_word;
  logic       read_issue;

  always_ff @(posedge clk) begin
    if (read) begin
      read_word <= read_address;
    end
  end

  // A read goes to the macro only in a cycle with no entry waiting
  assign read_issue = read_pending & ~take_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read) begin
      read_pending <= 1'b1;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Macro interface flops
  // ==========================================================================

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic        read_in_macro;
  logic        read_at_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      read_in_macro  <= 1'b0;
      read_at_output <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      memory_enable  <= take_kept | read_issue;
      memory_write   <= take_kept;
      read_in_macro  <= read_issue;
      read_at_output <= read_in_macro;
      read_valid     <= read_at_output;
    end
  end

  always_ff @(posedge clk) begin
    if (take_kept) begin
      memory_address    <= {written[take_slice][5:0], take_slice};
      memory_write_data <= log_entry[take_slice];
    end else if (read_issue) begin
      memory_address    <= read_word;
    end
  end

  assign log_idle = ~(memory_enable & memory_write);

  xmisr_sram_256x32 u_log_macro (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (read_at_output) begin
      read_data <= memory_read_data;
    end
  end

endmodule
