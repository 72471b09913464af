// ============================================================================
// xmisr_link_rx.sv    input buffers, pattern tags and chan_ready
// ============================================================================

module xmisr_link_rx
  import xmisr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        run_start,
  input  logic [15:0]                 last_pattern,

  input  logic                        chan_valid,
  output logic                        chan_ready,
  input  logic [SLICES*CHANNELS-1:0]  chan_data,
  input  logic [SLICES*CHANNELS-1:0]  chan_xflag,
  input  logic                        chan_pattern_end,

  output logic [SLICES-1:0]           head_valid,
  output logic [SLICES-1:0][31:0]     head_data,
  output logic [SLICES-1:0][31:0]     head_xflag,
  output logic [SLICES-1:0]           head_pattern_end,
  output logic [SLICES-1:0]           head_log_point,
  output logic [SLICES-1:0]           head_last,
  input  logic [SLICES-1:0]           head_pop,
  input  logic [SLICES-1:0]           slot_free_next
);

  // ==========================================================================
  // Pattern counter and tags
  // ==========================================================================

  logic        push;
  logic [15:0] pattern_index;
  logic        at_log_pattern;
  logic        at_last_pattern;
  logic        accepting;
  logic        accepting_next;

  assign push = chan_valid & chan_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_index <= '0;
    end else if (run_start) begin
      pattern_index <= '0;
    end else if (push && chan_pattern_end) begin
      pattern_index <= pattern_index + 16'd1;
    end
  end

  assign at_log_pattern  = &pattern_index[5:0];
  assign at_last_pattern = (pattern_index == last_pattern);

  // Accepting ends with the beat that closes the last pattern
  assign accepting_next = run_start | (accepting & ~(push & chan_pattern_end & at_last_pattern));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= accepting_next;
    end
  end

  // ==========================================================================
  // Two-entry buffers
  // ==========================================================================

  // The free entry at the write pointer loads the link every cycle in which
  // chan_ready is high, so chan_valid only steers the pointers and counters
  // and the link inputs reach the buffer flops through a single mux.
  logic                          write_pointer;
  logic [1:0]                    entry_load;
  logic [1:0][SLICES-1:0][31:0]  entry_data;
  logic [1:0][SLICES-1:0][31:0]  entry_xflag;
  logic [1:0]                    entry_pattern_end;
  logic [1:0]                    entry_at_log;
  logic [1:0]                    entry_at_last;

  assign entry_load[0] = chan_ready & ~write_pointer;
  assign entry_load[1] = chan_ready & write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else if (run_start) begin
      write_pointer <= 1'b0;
    end else if (push) begin
      write_pointer <= ~write_pointer;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry

    logic entry_clk;

    xmisr_clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[entry]  <= chan_data;
      entry_xflag[entry] <= chan_xflag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_pattern_end[entry] <= 1'b0;
        entry_at_log[entry]      <= 1'b0;
        entry_at_last[entry]     <= 1'b0;
      end else if (entry_load[entry]) begin
        entry_pattern_end[entry] <= chan_pattern_end;
        entry_at_log[entry]      <= at_log_pattern;
        entry_at_last[entry]     <= at_last_pattern;
      end
    end

  end

  // ==========================================================================
  // Per-slice read side
  // ==========================================================================

  logic [SLICES-1:0]      read_pointer;
  logic [SLICES-1:0][1:0] occupancy;
  logic [SLICES-1:0]      room_after;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    logic pop;

    assign pop = head_pop[slice] & head_valid[slice];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[slice] <= 1'b0;
        occupancy[slice]    <= 2'd0;
      end else if (run_start) begin
        read_pointer[slice] <= 1'b0;
        occupancy[slice]    <= 2'd0;
      end else begin
        if (pop) begin
          read_pointer[slice] <= ~read_pointer[slice];
        end
        occupancy[slice] <= occupancy[slice] + {1'b0, push} - {1'b0, pop};
      end
    end

    assign head_valid[slice]       = (occupancy[slice] != 2'd0);
    assign head_data[slice]        = entry_data[read_pointer[slice]][slice];
    assign head_xflag[slice]       = entry_xflag[read_pointer[slice]][slice];
    assign head_pattern_end[slice] = entry_pattern_end[read_pointer[slice]];
    assign head_log_point[slice]   = entry_pattern_end[read_pointer[slice]] & entry_at_log[read_pointer[slice]];
    assign head_last[slice]        = entry_pattern_end[read_pointer[slice]] & entry_at_last[read_pointer[slice]];

    // At most one beat left after this cycle's push and pop
    assign room_after[slice] = (occupancy[slice] == 2'd0)
                             | ((occupancy[slice] == 2'd1) & (~push | pop))
                             | ((occupancy[slice] == 2'd2) & pop);

    push_into_free_entry : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(chan_ready && (occupancy[slice] == 2'd2))
    );

  end

  // ==========================================================================
  // chan_ready
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_ready <= 1'b0;
    end else begin
      chan_ready <= accepting_next & (&room_after) & (&slot_free_next);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  ready_falls_after_full_store : assert property (
    @(posedge clk) disable iff (!rst_n)
    !($past(!(&slot_free_next)) && chan_ready)
  );

endmodule
