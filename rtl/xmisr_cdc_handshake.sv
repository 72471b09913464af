// ============================================================================
// xmisr_cdc_handshake.sv  four-phase request transfer between domains
// ============================================================================

module xmisr_cdc_handshake (
  // APB domain
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pin_n,
  input  logic        launch,
  input  logic [9:0]  launch_address,
  input  logic        launch_write,
  input  logic        launch_start,
  output logic        pending,
  output logic        done,
  output logic        done_error,
  output logic [31:0] done_data,
  output logic        core_reset,

  // Core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        request_valid,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic        request_start,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // ==========================================================================
  // Core-in-reset flag
  // ==========================================================================

  // The pin sets the flag asynchronously and the first synchronizer times its
  // release. The flag is synchronized again because its asynchronous rise must
  // not reach APB logic directly. The second synchronizer has no reset, so an
  // APB reset never hides a core reset.
  logic core_reset_released;

  xmisr_sync #(.RESET_VALUE(1'b1)) u_core_reset_release (
    .clk   (apb_clk),
    .rst_n (core_rst_pin_n),
    .d     (1'b0),
    .q     (core_reset_released)
  );

  xmisr_sync u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (core_reset_released),
    .q     (core_reset)
  );

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic [9:0]  held_address;
  logic        held_write;
  logic        held_start;
  logic        response_error_held;
  logic [31:0] response_data_held;

  // Held while the request is high, so no reset
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      held_address <= launch_address;
      held_write   <= launch_write;
      held_start   <= launch_start;
    end
  end

  // Resets to 1 so that after an APB reset no request rises until the
  // acknowledge of an earlier one has been seen low.
  xmisr_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign done       = pending & (core_reset | (request & acknowledge_sync));
  assign done_error = core_reset | response_error_held;
  assign done_data  = core_reset ? 32'h0 : response_data_held;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (done) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (!pending) begin
      pending <= launch;
    end else if (!request && !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_sync;
  logic busy;

  xmisr_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign request_valid   = request_sync & ~acknowledge & ~busy;
  assign request_address = held_address;
  assign request_write   = held_write;
  assign request_start   = held_start;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      busy        <= (busy | request_valid) & ~response_valid;
      acknowledge <= response_valid | (acknowledge & request_sync);
    end
  end

  // Held while the acknowledge is high, so no reset
  always_ff @(posedge core_clk) begin
    if (response_valid) begin
      response_error_held <= response_error;
      response_data_held  <= response_data;
    end
  end

endmodule
