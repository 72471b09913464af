// ============================================================================
// xmisr_elim_tb.sv    eliminator against plain elimination
// ============================================================================

module xmisr_elim_tb;

  import xmisr_pkg::*;

  localparam int BATCHES = 6000;

  logic       clk;
  logic       rst_n;
  logic       run_start;
  logic       row_valid;
  logic       row_first;
  logic       row_final;
  logic       row_log_point;
  logic       row_run_last;
  logic [K:0] row_data;
  logic       result_valid;
  logic       result_free;
  logic       result_bit;
  logic       result_final;
  logic       result_log_point;
  logic       result_run_last;

  xmisr_elim u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .run_start        (run_start),
    .row_valid        (row_valid),
    .row_first        (row_first),
    .row_final        (row_final),
    .row_log_point    (row_log_point),
    .row_run_last     (row_run_last),
    .row_data         (row_data),
    .result_valid     (result_valid),
    .result_free      (result_free),
    .result_bit       (result_bit),
    .result_final     (result_final),
    .result_log_point (result_log_point),
    .result_run_last  (result_run_last)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Plain elimination
  // --------------------------------------------------------------------------

  logic [K:0] model_basis [1:K];
  logic [K:1] model_valid;

  function automatic logic [K:0] eliminate(input logic [K:0] row);
    logic [K:0] reduced;
    int         pivot;
    reduced = row;
    for (int j = 1; j <= K; j++) begin
      if (model_valid[j] && row[j]) begin
        reduced = reduced ^ model_basis[j];
      end
    end
    if (reduced[K:1] != '0) begin
      pivot = 1;
      while (!reduced[pivot]) begin
        pivot++;
      end
      for (int j = 1; j <= K; j++) begin
        if (model_valid[j] && model_basis[j][pivot]) begin
          model_basis[j] = model_basis[j] ^ reduced;
        end
      end
      model_basis[pivot] = reduced;
      model_valid[pivot] = 1'b1;
    end
    return reduced;
  endfunction

  typedef struct {
    logic       free;
    logic       value;
    logic       final_row;
    logic       log_point;
    logic       run_last;
    logic [K:1] valid;
    logic [K:0] basis [1:K];
  } outcome_t;

  outcome_t expected [$];

  // --------------------------------------------------------------------------
  // Row patterns
  // --------------------------------------------------------------------------

  logic [K:0] previous;
  logic [K:1] unknown_mask;
  int         style;

  function automatic logic [K:0] random_row();
    logic [K:0] row;
    int         pick;
    row = {$urandom(), $urandom()};
    pick = $urandom_range(0, 9);
    case (style)
      1: begin
        row[K:1] = row[K:1] & {$urandom(), $urandom()} & {$urandom(), $urandom()};
      end
      2: begin
        row[K:1] = row[K:1] & unknown_mask;
      end
      3: begin
        row[K:1] = '0;
        row[$urandom_range(1, 4)] = 1'b1;
      end
      4: begin
        row[K:1] = row[K:1] & unknown_mask;
        if (pick < 4) begin
          row[K:1] = '0;
          row[$urandom_range(1, K)] = 1'b1;
        end
      end
      default: begin
      end
    endcase
    if (pick == 0) begin
      row[K:1] = previous[K:1];
    end else if (pick == 1) begin
      row[K:1] = '0;
    end else if (pick == 2) begin
      row[K:1] = previous[K:1] ^ (row[K:1] & unknown_mask);
    end
    return row;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int rows_sent;
  int rows_checked;
  int free_rows;
  int errors;
  int back_to_back;

  task automatic idle_row();
    row_valid     = 1'b0;
    row_first     = 1'b0;
    row_final     = 1'b0;
    row_log_point = 1'b0;
    row_run_last  = 1'b0;
    row_data      = {$urandom(), $urandom()};
  endtask

  task automatic send_batch(input bit gaps);
    outcome_t   outcome;
    logic [K:0] row;
    logic [K:0] reduced;
    logic       log_point;
    logic       run_last;
    style        = $urandom_range(0, 4);
    unknown_mask = {$urandom(), $urandom()};
    previous     = '0;
    log_point    = $urandom_range(0, 3) == 0;
    run_last     = $urandom_range(0, 3) == 0;
    model_valid  = '0;
    for (int i = 0; i < ROWS; i++) begin
      while (gaps && ($urandom_range(0, 15) == 0)) begin
        idle_row();
        @(negedge clk);
      end
      row = random_row();
      previous = row;
      reduced = eliminate(row);
      outcome.free      = reduced[K:1] == '0;
      outcome.value     = reduced[0];
      outcome.final_row = i == ROWS - 1;
      outcome.log_point = outcome.final_row && log_point;
      outcome.run_last  = outcome.final_row && run_last;
      outcome.valid     = model_valid;
      outcome.basis     = model_basis;
      expected.push_back(outcome);
      row_valid     = 1'b1;
      row_first     = i == 0;
      row_final     = outcome.final_row;
      row_log_point = outcome.log_point;
      row_run_last  = outcome.run_last;
      row_data      = row;
      rows_sent++;
      @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (rst_n && result_valid) begin
      outcome_t want;
      if (expected.size() == 0) begin
        $error("result with no row outstanding");
        errors++;
      end else begin
        want = expected.pop_front();
        rows_checked++;
        if (result_free) begin
          free_rows++;
        end
        if ((result_free !== want.free) || (want.free && (result_bit !== want.value))) begin
          $error("row %0d: free %b bit %b, expected free %b bit %b",
                 rows_checked, result_free, result_bit, want.free, want.value);
          errors++;
        end
        if ((result_final !== want.final_row) || (result_log_point !== want.log_point)
            || (result_run_last !== want.run_last)) begin
          $error("row %0d: batch flags differ", rows_checked);
          errors++;
        end
        // A following batch may already have cleared the basis after a last row
        if (!want.final_row) begin
          if (u_dut.basis_valid !== want.valid) begin
            $error("row %0d: basis valid %h, expected %h", rows_checked, u_dut.basis_valid,
                   want.valid);
            errors++;
          end
          for (int j = 1; j <= K; j++) begin
            if (want.valid[j] && (u_dut.basis[j] !== want.basis[j])) begin
              $error("row %0d: basis row %0d is %h, expected %h", rows_checked, j,
                     u_dut.basis[j], want.basis[j]);
              errors++;
            end
          end
        end
      end
    end
  end

  initial begin
    rst_n        = 1'b0;
    run_start    = 1'b0;
    errors       = 0;
    rows_sent    = 0;
    rows_checked = 0;
    free_rows    = 0;
    back_to_back = 0;
    idle_row();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int batch = 0; batch < BATCHES; batch++) begin
      if ($urandom_range(0, 3) == 0) begin
        idle_row();
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end else begin
        back_to_back++;
      end
      send_batch(batch % 10 == 9);
      if (batch == BATCHES / 2) begin
        idle_row();
        repeat (3) @(negedge clk);
        run_start = 1'b1;
        @(negedge clk);
        run_start = 1'b0;
        if (u_dut.basis_valid !== '0) begin
          $error("basis not cleared at run start");
          errors++;
        end
      end
    end
    idle_row();
    repeat (5) @(negedge clk);

    if (expected.size() != 0) begin
      $error("%0d rows never came out", expected.size());
      errors++;
    end
    if (rows_checked != BATCHES * ROWS) begin
      $error("%0d rows checked, %0d sent", rows_checked, BATCHES * ROWS);
      errors++;
    end
    $display("elim: %0d batches (%0d back to back), %0d rows, %0d X-free", BATCHES,
             back_to_back, rows_checked, free_rows);
    if (errors == 0) begin
      $display("1 passed, 0 failed: xmisr_elim_tb");
    end else begin
      $display("0 passed, 1 failed: xmisr_elim_tb (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule
