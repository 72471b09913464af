// ============================================================================
// xprop_tb.sv         four-state reset bench for the unknown check
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CORE_HALF_NS = 3.57;
  localparam real APB_HALF_NS  = 10.0;
  localparam real APB_PHASE_NS = 3.3;

  // Both resets are held for ten APB cycles. Outputs are judged from the end
  // of the minimum assertion (three APB cycles) on
  localparam real RESET_NS       = 200.0;
  localparam real RESET_ACTED_NS = 60.0;

  localparam int  RUN_CYCLES     = 600;
  localparam int  APB_WAIT_LIMIT = 64;
  localparam int  BEATS          = 16;
  localparam int  PATTERN_COUNT  = 2;

  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] PATTERNS = 12'h004;
  localparam logic [11:0] APBSTAT  = 12'h008;
  localparam logic [11:0] GOLDEN0  = 12'h010;
  localparam logic [11:0] STATUS   = 12'h020;
  localparam logic [11:0] ACC0     = 12'h030;
  localparam logic [11:0] LOG      = 12'h400;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk         = 1'b0;
  logic         core_rst_n       = 1'b0;
  logic         chan_valid       = 1'b0;
  logic         chan_ready;
  logic [127:0] chan_data        = '0;
  logic [127:0] chan_xflag       = '0;
  logic         chan_pattern_end = 1'b0;
  logic         apb_pclk         = 1'b0;
  logic         apb_presetn      = 1'b0;
  logic         apb_psel         = 1'b0;
  logic         apb_penable      = 1'b0;
  logic         apb_pwrite       = 1'b0;
  logic [11:0]  apb_paddr        = '0;
  logic [31:0]  apb_pwdata       = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         result_pass;
  logic         result_fail;
  logic         result_done;
  logic         scan_mode        = 1'b0;
  logic         scan_en          = 1'b0;
  logic [7:0]   scan_in          = '0;
  logic [7:0]   scan_out;

  hollyhock_xmisr dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int core_cycles = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  always @(posedge core_clk) core_cycles++;

  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF_NS);
      apb_pclk = 1'b0;
      #(APB_HALF_NS);
    end
  end

  // ==========================================================================
  // Output samples
  // ==========================================================================

  localparam int OUTPUTS = 8;

  string names [OUTPUTS] = '{"chan_ready", "apb_pready", "apb_pslverr", "result_pass",
                             "result_fail", "result_done", "apb_prdata", "scan_out"};
  string kinds [OUTPUTS] = '{"control", "control", "control", "control",
                             "control", "control", "data", "data"};
  int    samples  [OUTPUTS];
  int    unknowns [OUTPUTS];
  real   first_ns [OUTPUTS];

  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(chan_ready);
      1: return $isunknown(apb_pready);
      2: return $isunknown(apb_pslverr);
      3: return $isunknown(result_pass);
      4: return $isunknown(result_fail);
      5: return $isunknown(result_done);
      6: return $isunknown(apb_prdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // Every output is sampled at the rising edges of both clocks
  function automatic void sample_outputs();
    if ($realtime < RESET_ACTED_NS) return;
    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index]++;
      if (output_unknown(index)) begin
        if (unknowns[index] == 0) first_ns[index] = $realtime;
        unknowns[index]++;
      end
    end
  endfunction

  always @(posedge core_clk) sample_outputs();
  always @(posedge apb_pclk) sample_outputs();

  // ==========================================================================
  // APB master
  // ==========================================================================

  int bench_faults = 0;

  function automatic void bench_fault(string text);
    bench_faults++;
    $display("xprop: stimulus %s at %0.1f ns", text, $realtime);
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waits = 0;
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    if (apb_pready !== 1'b1)
      bench_fault($sformatf("access to 0x%03h got no apb_pready", address));
    read_data = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ==========================================================================
  // Link driver
  // ==========================================================================

  task automatic send_patterns();
    int beat = 0;
    int total = BEATS * PATTERN_COUNT;
    while (beat < total && core_cycles < RUN_CYCLES) begin
      @(negedge core_clk);
      chan_valid       = 1'b1;
      chan_data        = {$urandom, $urandom, $urandom, $urandom};
      chan_xflag       = '0;
      chan_xflag[beat % 128]        = (beat % 3 == 0);
      chan_xflag[(beat * 37) % 128] = (beat % 4 == 1);
      chan_pattern_end = (beat % BEATS == BEATS - 1);
      @(posedge core_clk);
      if (chan_ready === 1'b1) beat++;
    end
    if (beat < total) bench_fault($sformatf("link took %0d of %0d beats", beat, total));
    @(negedge core_clk);
    chan_valid       = 1'b0;
    chan_pattern_end = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] read_data;

  initial begin
    process::self().srandom(1);
    #(RESET_NS);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;

    // Wait for the core to leave reset
    for (int tries = 0; tries < 8; tries++) begin
      apb_access(1'b0, APBSTAT, '0, read_data);
      if (read_data[0] === 1'b0) break;
    end
    if (read_data[0] !== 1'b0) bench_fault("CORE_RESET did not fall");

    // One run of two short patterns
    apb_access(1'b0, STATUS, '0, read_data);
    apb_access(1'b1, PATTERNS, PATTERN_COUNT, read_data);
    for (int slice = 0; slice < 4; slice++)
      apb_access(1'b1, GOLDEN0 + 4 * slice, 32'h1234_5678 * (slice + 1), read_data);
    apb_access(1'b1, CTRL, 32'h1, read_data);
    send_patterns();
    wait (result_done === 1'b1 || core_cycles >= RUN_CYCLES);
    if (result_done !== 1'b1) bench_fault("run did not end");
    else $display("xprop: run ended in core cycle %0d, pass %b fail %b", core_cycles, result_pass, result_fail);

    // Reads after the run
    apb_access(1'b0, STATUS, '0, read_data);
    apb_access(1'b0, ACC0, '0, read_data);
    apb_access(1'b0, LOG, '0, read_data);

    wait (core_cycles >= RUN_CYCLES);
    report();
  end

  // A sequence that hangs on a stuck handshake still ends with its report
  initial begin
    #(RESET_NS + 4.0 * CORE_HALF_NS * RUN_CYCLES);
    bench_fault("sequence did not finish");
    report();
  end

  function automatic void report();
    for (int index = 0; index < OUTPUTS; index++)
      $display("xprop: %s %s samples %0d unknown %0d first %0.1f", kinds[index], names[index],
               samples[index], unknowns[index], unknowns[index] ? first_ns[index] : -1.0);
    $display("xprop: end after %0d core cycles, %0d stimulus faults", core_cycles, bench_faults);
    $finish;
  endfunction

endmodule
