// ============================================================================
// xmisr_store.sv      store of the deep-store derivative
// ============================================================================

module xmisr_store
  import xmisr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run_start,

  input  logic             close,
  input  logic             close_log_point,
  input  logic             close_run_last,
  output logic             close_ready,
  output logic             slot_free_next,

  output logic [2:0]       buffer_load,
  output logic [2:0][4:0]  buffer_index,
  input  logic [2:0][K:0]  buffer_row,

  output logic             row_valid,
  output logic             row_first,
  output logic             row_final,
  output logic             row_log_point,
  output logic             row_run_last,
  output logic [K:0]       row_data
);

  localparam int SLOT_WORDS  = ROWS / MACROS;
  localparam int SLOT_MACROS = ROWS % MACROS;
  localparam int COUNT_BITS  = $clog2(SLOTS + 1);

  // Linear store position as word and macro
  typedef struct packed {
    logic [7:0] word;
    logic [1:0] macro;
  } position_t;

  function automatic position_t next_row(input position_t at);
    next_row = at;
    if (at.macro == 2'(MACROS - 1)) begin
      next_row.macro = 2'd0;
      next_row.word  = at.word + 8'd1;
    end else begin
      next_row.macro = at.macro + 2'd1;
    end
  endfunction

  // The next slot starts ROWS rows on, which is SLOT_WORDS words and
  // SLOT_MACROS macros further, with a carry
  function automatic position_t next_slot(input position_t at);
    logic [2:0] macro_sum;
    macro_sum = 3'(at.macro) + 3'(SLOT_MACROS);
    if (macro_sum >= 3'(MACROS)) begin
      next_slot.macro = 2'(macro_sum - 3'(MACROS));
      next_slot.word  = at.word + 8'(SLOT_WORDS + 1);
    end else begin
      next_slot.macro = macro_sum[1:0];
      next_slot.word  = at.word + 8'(SLOT_WORDS);
    end
  endfunction

  function automatic logic [4:0] slot_after(input logic [4:0] slot);
    if (slot == 5'(SLOTS - 1)) begin
      slot_after = '0;
    end else begin
      slot_after = slot + 5'd1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Slot ring and tags
  // --------------------------------------------------------------------------

  logic [4:0]       alloc_slot;
  position_t        alloc_at;
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS-1:0] closed_count;
  logic [SLOTS-1:0] tag_log_point;
  logic [SLOTS-1:0] tag_run_last;

  logic [2:0]       buffer_busy;

  logic             elim_active;
  logic             elim_start;
  logic [4:0]       elim_row;
  logic [4:0]       elim_slot;
  position_t        elim_at;
  logic             slot_freed;

  assign close_ready    = (buffer_busy != 3'b111) && (free_count != '0);
  assign slot_freed     = elim_active && (elim_row == 5'(ROWS - 1));
  assign slot_free_next = (free_count > COUNT_BITS'(1)) || slot_freed
                       || ((free_count == COUNT_BITS'(1)) && !close);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_slot   <= '0;
      alloc_at     <= '0;
      free_count   <= COUNT_BITS'(SLOTS);
      closed_count <= '0;
    end else if (run_start) begin
      alloc_slot   <= '0;
      alloc_at     <= '0;
      free_count   <= COUNT_BITS'(SLOTS);
      closed_count <= '0;
    end else begin
      if (close) begin
        alloc_slot <= slot_after(alloc_slot);
        alloc_at   <= next_slot(alloc_at);
      end
      free_count   <= free_count - COUNT_BITS'(close) + COUNT_BITS'(slot_freed);
      closed_count <= closed_count + COUNT_BITS'(close) - COUNT_BITS'(elim_start);
    end
  end

  // Tags and the waiting buffer change only at a close
  logic close_clk;

  xmisr_clk_gate u_close_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (alloc_slot == 5'(slot)) begin
        tag_log_point[slot] <= close_log_point;
        tag_run_last[slot]  <= close_run_last;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot buffers and drain engines
  // --------------------------------------------------------------------------

  logic [1:0]      load_buffer;
  logic            waiting;
  logic [1:0]      waiting_buffer;
  logic [4:0]      waiting_slot;
  position_t       waiting_at;
  logic            offer;
  logic [1:0]      offer_buffer;
  logic [4:0]      offer_slot;
  position_t       offer_at;

  logic [1:0]      drain_pending;
  logic [1:0]      drain_active;
  logic [1:0]      drain_done;
  logic [1:0]      drain_free;
  logic [1:0]      drain_take;
  logic [1:0]      drain_start;
  logic [1:0]      drain_use;
  logic [1:0][1:0] drain_buffer;
  logic [1:0][4:0] drain_row;
  logic [1:0][4:0] drain_slot;
  position_t [1:0] drain_at;
  logic [1:0][K:0] drain_data;

  // A close loads the lowest free buffer
  assign buffer_load[0] = close && !buffer_busy[0];
  assign buffer_load[1] = close && buffer_busy[0] && !buffer_busy[1];
  assign buffer_load[2] = close && buffer_busy[0] && buffer_busy[1];
  assign load_buffer    = buffer_busy[0] ? (buffer_busy[1] ? 2'd2 : 2'd1) : 2'd0;

  // Engines take buffers in load order. With both engines held, the newest
  // buffer waits, and all three buffers are then busy, so no close can come
  // until an engine takes it.
  assign offer        = waiting || close;
  assign offer_buffer = waiting ? waiting_buffer : load_buffer;
  assign offer_slot   = waiting ? waiting_slot : alloc_slot;
  assign offer_at     = waiting ? waiting_at : alloc_at;

  for (genvar e = 0; e < 2; e++) begin : g_engine
    assign drain_done[e] = drain_active[e] && (drain_row[e] == 5'(ROWS - 1));
    assign drain_free[e] = !(drain_pending[e] || drain_active[e]) || drain_done[e];
  end

  assign drain_take[0] = offer && drain_free[0];
  assign drain_take[1] = offer && drain_free[1] && !drain_free[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_busy <= '0;
      waiting     <= 1'b0;
    end else if (run_start) begin
      buffer_busy <= '0;
      waiting     <= 1'b0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (buffer_load[b]) begin
          buffer_busy[b] <= 1'b1;
        end else if ((drain_done[0] && (drain_buffer[0] == 2'(b)))
                  || (drain_done[1] && (drain_buffer[1] == 2'(b)))) begin
          buffer_busy[b] <= 1'b0;
        end
      end
      waiting <= offer && !drain_free[0] && !drain_free[1];
    end
  end

  always_ff @(posedge close_clk) begin
    waiting_buffer <= load_buffer;
    waiting_slot   <= alloc_slot;
    waiting_at     <= alloc_at;
  end

  // --------------------------------------------------------------------------
  // Store agents
  // --------------------------------------------------------------------------

  logic            elim_ready;
  logic            elim_blocked;
  logic            elim_use;

  // The eliminator reads a slot only after its drain has written row 0
  assign elim_ready   = (closed_count != '0)
                     && !(drain_pending[0] && (drain_slot[0] == elim_slot))
                     && !(drain_pending[1] && (drain_slot[1] == elim_slot));
  assign elim_blocked = (drain_active[0] && (drain_at[0].macro == elim_at.macro))
                     || (drain_active[1] && (drain_at[1].macro == elim_at.macro));
  assign elim_start   = !elim_active && elim_ready && !elim_blocked;
  assign elim_use     = elim_active || elim_start;

  // A drain starts only on a macro phase that no other agent holds
  assign drain_start[0] = drain_pending[0]
                       && !(elim_use && (elim_at.macro == drain_at[0].macro))
                       && !(drain_active[1] && (drain_at[1].macro == drain_at[0].macro));
  assign drain_start[1] = drain_pending[1]
                       && !(elim_use && (elim_at.macro == drain_at[1].macro))
                       && !(drain_use[0] && (drain_at[0].macro == drain_at[1].macro));
  assign drain_use      = drain_active | drain_start;

  // Each buffer presents the row of the engine that holds it
  for (genvar b = 0; b < 3; b++) begin : g_index
    assign buffer_index[b] = ((drain_pending[1] || drain_active[1]) && (drain_buffer[1] == 2'(b)))
                           ? drain_row[1] : drain_row[0];
  end

  for (genvar e = 0; e < 2; e++) begin : g_drain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_pending[e] <= 1'b0;
        drain_active[e]  <= 1'b0;
        drain_row[e]     <= '0;
        drain_buffer[e]  <= '0;
      end else if (run_start) begin
        drain_pending[e] <= 1'b0;
        drain_active[e]  <= 1'b0;
        drain_row[e]     <= '0;
      end else begin
        if (drain_take[e]) begin
          drain_buffer[e]  <= offer_buffer;
          drain_pending[e] <= 1'b1;
        end else if (drain_start[e]) begin
          drain_pending[e] <= 1'b0;
        end
        if (drain_start[e]) begin
          drain_active[e] <= 1'b1;
        end else if (drain_done[e]) begin
          drain_active[e] <= 1'b0;
        end
        if (drain_use[e]) begin
          drain_row[e] <= drain_row[e] + 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (drain_take[e]) begin
        drain_at[e]   <= offer_at;
        drain_slot[e] <= offer_slot;
      end else if (drain_use[e]) begin
        drain_at[e]   <= next_row(drain_at[e]);
      end
    end

    // The select is reset so that gates and source agree on the first writes
    always_comb begin
      case (drain_buffer[e])
        2'd1:    drain_data[e] = buffer_row[1];
        2'd2:    drain_data[e] = buffer_row[2];
        default: drain_data[e] = buffer_row[0];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elim_active <= 1'b0;
      elim_row    <= '0;
      elim_slot   <= '0;
      elim_at     <= '0;
    end else if (run_start) begin
      elim_active <= 1'b0;
      elim_row    <= '0;
      elim_slot   <= '0;
      elim_at     <= '0;
    end else begin
      if (elim_start) begin
        elim_active <= 1'b1;
      end else if (slot_freed) begin
        elim_active <= 1'b0;
      end
      if (elim_use) begin
        elim_row <= elim_row + 5'd1;
        elim_at  <= next_row(elim_at);
      end
      if (slot_freed) begin
        elim_slot <= slot_after(elim_slot);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros with their pin and capture flops
  // --------------------------------------------------------------------------

  logic [MACROS-1:0]        macro_enable;
  logic [MACROS-1:0]        macro_write;
  logic [MACROS-1:0][7:0]   macro_address;
  logic [MACROS-1:0][K:0]   macro_data;
  logic [MACROS-1:0]        write_parity;
  logic [MACROS-1:0][31:0]  read_data;
  logic [MACROS-1:0][K:0]   read_capture;
  // Read by nothing until the parity revision, so kept by attribute
  (* keep *) logic [MACROS-1:0] read_parity;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro

    logic drain0_on;
    logic drain1_on;
    logic elim_on;

    assign drain0_on = drain_use[0] && (drain_at[0].macro == 2'(m));
    assign drain1_on = drain_use[1] && (drain_at[1].macro == 2'(m));
    assign elim_on   = elim_use && (elim_at.macro == 2'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m]  <= 1'b0;
      end else begin
        macro_enable[m] <= drain0_on || drain1_on || elim_on;
        macro_write[m]  <= drain0_on || drain1_on;
      end
    end

    always_ff @(posedge clk) begin
      if (drain0_on) begin
        macro_address[m] <= drain_at[0].word;
      end else if (drain1_on) begin
        macro_address[m] <= drain_at[1].word;
      end else begin
        macro_address[m] <= elim_at.word;
      end
      if (drain0_on) begin
        macro_data[m] <= drain_data[0];
      end else begin
        macro_data[m] <= drain_data[1];
      end
      write_parity[m] <= 1'b0;
    end

    xmisr_sram_256x32 u_macro (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write[m]),
      .address    (macro_address[m]),
      .write_data ({{(WORD_BITS - K - 2){1'b0}}, write_parity[m], macro_data[m]}),
      .read_data  (read_data[m])
    );

    always_ff @(posedge clk) begin
      read_capture[m] <= read_data[m][K:0];
      read_parity[m]  <= read_data[m][PARITY_BIT];
    end

    no_macro_conflict: assert property (@(posedge clk) disable iff (!rst_n)
      32'(drain0_on) + 32'(drain1_on) + 32'(elim_on) <= 1)
      else $error("two store agents on macro %0d", m);

  end

  // --------------------------------------------------------------------------
  // Read track
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [1:0] macro;
    logic       first;
    logic       final_row;
    logic       log_point;
    logic       run_last;
  } read_track_t;

  // The tag of a read follows it to the macro pins, through the access and
  // into the capture flops
  read_track_t request;
  read_track_t at_pins;
  read_track_t in_access;
  read_track_t captured;

  always_comb begin
    request.valid     = elim_use;
    request.macro     = elim_at.macro;
    request.first     = elim_row == '0;
    request.final_row = elim_row == 5'(ROWS - 1);
    request.log_point = 1'b0;
    request.run_last  = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (elim_slot == 5'(slot)) begin
        request.log_point = tag_log_point[slot];
        request.run_last  = tag_run_last[slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_pins   <= '0;
      in_access <= '0;
      captured  <= '0;
    end else if (run_start) begin
      at_pins   <= '0;
      in_access <= '0;
      captured  <= '0;
    end else begin
      at_pins   <= request;
      in_access <= at_pins;
      captured  <= in_access;
    end
  end

  assign row_valid     = captured.valid;
  assign row_first     = captured.first;
  assign row_final     = captured.final_row;
  assign row_log_point = captured.log_point && captured.final_row;
  assign row_run_last  = captured.run_last && captured.final_row;

  always_comb begin
    case (captured.macro)
      2'd1:    row_data = read_capture[1];
      2'd2:    row_data = read_capture[2];
      2'd3:    row_data = read_capture[3];
      default: row_data = read_capture[0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_slot_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(close && !close_ready))
    else $error("a batch closes without a free slot and buffer");

  one_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    !(close && waiting))
    else $error("a batch closes while a buffer waits for a drain engine");

  waiting_not_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(waiting && !elim_active && (closed_count != '0) && (waiting_slot == elim_slot)))
    else $error("the eliminator's next slot waits for a drain engine");

  slot_count_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (free_count <= COUNT_BITS'(SLOTS)) && (closed_count <= COUNT_BITS'(SLOTS)))
    else $error("slot counters out of range");

endmodule
