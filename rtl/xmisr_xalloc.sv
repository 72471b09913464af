// ============================================================================
// xmisr_xalloc.sv     unknown ranks, allocation and batch close
// ============================================================================

module xmisr_xalloc
  import xmisr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run_start,

  input  logic                head_valid,
  input  logic [31:0]         head_data,
  input  logic [31:0]         head_xflag,
  input  logic                head_pattern_end,
  input  logic                head_log_point,
  input  logic                head_last,
  output logic                head_pop,

  input  logic                close_ready,
  output logic                close,
  output logic                close_log_point,
  output logic                close_run_last,

  output logic                plane_enable,
  output logic                plane_close_before,
  output logic                plane_inject,
  output logic [K:1]          plane_select,
  output logic [31:0]         beat_data,
  output logic [31:0]         beat_xflag,
  output logic [K:1][31:0]    inject,

  output logic                x_overflow
);

  // --------------------------------------------------------------------------
  // Precompute stage
  // --------------------------------------------------------------------------

  // Sklansky prefix count of the flags, each channel included
  logic [5:0] prefix [0:5][0:31];

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      prefix[0][c] = {5'b0, head_xflag[c]};
    end
    for (int l = 0; l < 5; l++) begin
      for (int c = 0; c < 32; c++) begin
        if (c[l]) begin
          prefix[l+1][c] = prefix[l][c] + prefix[l][((c >> l) << l) - 1];
        end else begin
          prefix[l+1][c] = prefix[l][c];
        end
      end
    end
  end

  logic             pre_valid;
  logic [31:0]      pre_data;
  logic [31:0]      pre_xflag;
  logic             pre_pattern_end;
  logic             pre_log_point;
  logic             pre_last;
  logic [5:0]       pre_count;
  logic             pre_full;
  logic             pre_over;
  logic [31:0][4:0] pre_rank;
  logic             update;

  assign head_pop = head_valid && (!pre_valid || update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_valid <= 1'b0;
    end else if (run_start) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= head_pop || (pre_valid && !update);
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      pre_data        <= head_data;
      pre_xflag       <= head_xflag;
      pre_pattern_end <= head_pattern_end;
      pre_log_point   <= head_log_point;
      pre_last        <= head_last;
      pre_count       <= prefix[5][31];
      pre_full        <= prefix[5][31] >= 6'(K);
      pre_over        <= prefix[5][31] > 6'(K);
      pre_rank[0]     <= '0;
      for (int c = 1; c < 32; c++) begin
        pre_rank[c] <= prefix[5][c-1][4:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------

  logic [4:0] batch_count;
  logic [4:0] room;
  logic       batch_open;
  logic [3:0] step;
  logic       pending;
  logic       pending_log_point;
  logic       pending_last;

  logic [4:0] alloc;
  logic       spill;
  logic       before_needed;
  logic       fills;
  logic       after_needed;
  logic [4:0] paired;
  logic       last;
  logic       stall;
  logic       go;

  // room is K - batch_count, kept as a register to shorten the close decision
  assign alloc         = pre_over ? 5'(K) : pre_count[4:0];
  assign spill         = batch_open && (pre_count > 6'(room));
  assign before_needed = pending || spill;
  assign fills         = spill ? pre_full : (pre_count >= 6'(room));
  assign after_needed  = pre_pattern_end || fills;

  // Two unknowns a cycle
  assign paired        = {step, 1'b0} + 5'd2;
  assign last          = paired >= alloc;

  assign stall         = before_needed && !close_ready;
  assign go            = pre_valid && !stall;
  assign update        = pre_valid && last && (close_ready || !before_needed);

  // A close after a beat is only marked pending. It is made in front of the
  // next beat, or alone when no beat is there, so every close loads the
  // snapshot from the plane registers and a cycle makes at most one close.
  assign close           = close_ready && (pending || (pre_valid && spill));
  assign close_log_point = pending && pending_log_point;
  assign close_run_last  = pending && pending_last;

  assign plane_enable       = close || (go && last);
  assign plane_close_before = before_needed;
  assign plane_inject       = pre_valid && last;
  assign beat_data          = pre_data;
  assign beat_xflag         = pre_xflag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_count <= '0;
      room        <= 5'(K);
      batch_open  <= 1'b0;
      step        <= '0;
      pending     <= 1'b0;
      x_overflow  <= 1'b0;
    end else if (run_start) begin
      batch_count <= '0;
      room        <= 5'(K);
      batch_open  <= 1'b0;
      step        <= '0;
      pending     <= 1'b0;
      x_overflow  <= 1'b0;
    end else begin
      if (go) begin
        if (last) begin
          step <= '0;
        end else begin
          step <= step + 4'd1;
        end
        if (last && after_needed) begin
          batch_count <= '0;
          room        <= 5'(K);
          batch_open  <= 1'b0;
        end else if (last) begin
          batch_count <= (spill ? 5'd0 : batch_count) + alloc;
          room        <= (spill ? 5'(K) : room) - alloc;
          batch_open  <= 1'b1;
        end else if (spill) begin
          batch_count <= '0;
          room        <= 5'(K);
          batch_open  <= 1'b0;
        end
        if (last && pre_over) begin
          x_overflow <= 1'b1;
        end
      end
      if (go && last && after_needed) begin
        pending <= 1'b1;
      end else if (close) begin
        pending <= 1'b0;
      end
    end
  end

  // Tags of the batch that the pending close will end
  always_ff @(posedge clk) begin
    if (go && last) begin
      pending_log_point <= pre_log_point;
      pending_last      <= pre_last;
    end
  end

  // --------------------------------------------------------------------------
  // Injection
  // --------------------------------------------------------------------------

  // Unknown k goes to the channel of rank k-1-base. Both bases are compared
  // and the close decision picks between them late. batch_count is already 0
  // while a close is pending, so spill alone selects.
  logic [K:1][5:0] open_target;

  always_comb begin
    for (int k = 1; k <= K; k++) begin
      open_target[k] = 6'(k - 1) - 6'(batch_count);
    end
  end

  always_comb begin
    for (int k = 1; k <= K; k++) begin
      for (int c = 0; c < 32; c++) begin
        if (spill) begin
          inject[k][c] = pre_xflag[c] && (pre_rank[c] == 5'(k - 1));
        end else begin
          inject[k][c] = pre_xflag[c] && (open_target[k] == {1'b0, pre_rank[c]});
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Plane selects
  // --------------------------------------------------------------------------

  // plane_live marks the planes that may hold a one. A beat's unknowns land
  // at most alloc planes above batch_count, so the select is taken from
  // registers alone and stays off the close decision. After a spill it may
  // open a few planes that hold zero, which only costs their clock.
  logic [K:1] plane_live;
  logic [5:0] inject_top;
  logic [5:0] live_top;

  assign inject_top = 6'(batch_count) + 6'(alloc);
  assign live_top   = (before_needed ? 6'd0 : 6'(batch_count)) + 6'(alloc);

  always_comb begin
    for (int k = 1; k <= K; k++) begin
      plane_select[k] = plane_live[k] || (pre_valid && (6'(k) <= inject_top));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_live <= '0;
    end else if (run_start) begin
      plane_live <= '0;
    end else if (plane_enable) begin
      for (int k = 1; k <= K; k++) begin
        plane_live[k] <= (plane_live[k] && !before_needed) || (plane_inject && (6'(k) <= live_top));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  quiet_at_start: assert property (@(posedge clk) disable iff (!rst_n)
    !(run_start && (head_valid || pre_valid || pending)))
    else $error("a beat or a close is pending when a run starts");

  close_first: assert property (@(posedge clk) disable iff (!rst_n)
    !(pre_valid && before_needed && (step != '0)))
    else $error("a close before a beat comes after its first cycle");

  pending_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(pending && (batch_open || (batch_count != '0))))
    else $error("a batch is open while a close is pending");

  batch_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (batch_count < 5'(K)) && (room == 5'(K) - batch_count))
    else $error("batch count and room disagree");

endmodule
