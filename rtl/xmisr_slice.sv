// ============================================================================
// xmisr_slice.sv      one 32-channel compactor slice
// ============================================================================

module xmisr_slice
  import xmisr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run_start,

  input  logic        head_valid,
  input  logic [31:0] head_data,
  input  logic [31:0] head_xflag,
  input  logic        head_pattern_end,
  input  logic        head_log_point,
  input  logic        head_last,
  output logic        head_pop,
  output logic        slot_free_next,

  output logic [31:0] accumulator,
  output logic        log_valid,
  output logic [31:0] log_entry,
  input  logic        log_taken,
  output logic        finished,
  output logic        x_overflow
);

  // Front end to planes and store
  logic             close;
  logic             close_ready;
  logic             close_log_point;
  logic             close_run_last;
  logic             plane_enable;
  logic             plane_close_before;
  logic             plane_inject;
  logic [K:1]       plane_select;
  logic [31:0]      beat_data;
  logic [31:0]      beat_xflag;
  logic [K:1][31:0] inject;

  // Planes to snapshot buffers to store
  logic [K:0][31:0] snapshot_data;
  logic [2:0]       buffer_load;
  logic [2:0][4:0]  buffer_index;
  logic [2:0][K:0]  buffer_row;

  // Store to eliminator
  logic             row_valid;
  logic             row_first;
  logic             row_final;
  logic             row_log_point;
  logic             row_run_last;
  logic [K:0]       row_data;

  // Eliminator to accumulator
  logic             result_valid;
  logic             result_free;
  logic             result_bit;
  logic             result_final;
  logic             result_log_point;
  logic             result_run_last;

  xmisr_xalloc u_xalloc (
    .clk                (clk),
    .rst_n              (rst_n),
    .run_start          (run_start),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_xflag         (head_xflag),
    .head_pattern_end   (head_pattern_end),
    .head_log_point     (head_log_point),
    .head_last          (head_last),
    .head_pop           (head_pop),
    .close_ready        (close_ready),
    .close              (close),
    .close_log_point    (close_log_point),
    .close_run_last     (close_run_last),
    .plane_enable       (plane_enable),
    .plane_close_before (plane_close_before),
    .plane_inject       (plane_inject),
    .plane_select       (plane_select),
    .beat_data          (beat_data),
    .beat_xflag         (beat_xflag),
    .inject             (inject),
    .x_overflow         (x_overflow)
  );

  xmisr_misr u_misr (
    .clk                (clk),
    .scan_en            (scan_en),
    .run_start          (run_start),
    .plane_enable       (plane_enable),
    .plane_close_before (plane_close_before),
    .plane_inject       (plane_inject),
    .plane_select       (plane_select),
    .beat_data          (beat_data),
    .beat_xflag         (beat_xflag),
    .inject             (inject),
    .snapshot_data      (snapshot_data)
  );

  xmisr_snapshot u_snapshot (
    .clk           (clk),
    .scan_en       (scan_en),
    .buffer_load   (buffer_load),
    .buffer_index  (buffer_index),
    .snapshot_data (snapshot_data),
    .buffer_row    (buffer_row)
  );

  xmisr_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .run_start       (run_start),
    .close           (close),
    .close_log_point (close_log_point),
    .close_run_last  (close_run_last),
    .close_ready     (close_ready),
    .slot_free_next  (slot_free_next),
    .buffer_load     (buffer_load),
    .buffer_index    (buffer_index),
    .buffer_row      (buffer_row),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_final       (row_final),
    .row_log_point   (row_log_point),
    .row_run_last    (row_run_last),
    .row_data        (row_data)
  );

  xmisr_elim u_elim (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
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

  xmisr_accum u_accum (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .run_start        (run_start),
    .result_valid     (result_valid),
    .result_free      (result_free),
    .result_bit       (result_bit),
    .result_final     (result_final),
    .result_log_point (result_log_point),
    .result_run_last  (result_run_last),
    .accumulator      (accumulator),
    .log_valid        (log_valid),
    .log_entry        (log_entry),
    .log_taken        (log_taken),
    .finished         (finished)
  );

endmodule
