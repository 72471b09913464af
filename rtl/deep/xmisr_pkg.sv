// ============================================================================
// xmisr_pkg.sv        parameters of the deep-store derivative
// ============================================================================

package xmisr_pkg;

  // Sizes
  localparam int SLICES       = 4;
  localparam int CHANNELS     = 32;
  localparam int K            = 18;
  localparam int ROWS         = 32;
  localparam int SLOTS        = 32;
  localparam int MACROS       = 4;
  localparam int WORDS        = 256;
  localparam int LOG_INTERVAL = 64;
  localparam int LOG_ENTRIES  = 64;

  // Store word: bit 0 signature, bits K:1 dependence, bit K+1 parity
  localparam int ROW_BITS     = K + 1;
  localparam int PARITY_BIT   = K + 1;
  localparam int WORD_BITS    = 32;

  // Feedback taps of x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] POLY = 32'h0040_0007;

  // APB offsets
  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_PATTERNS = 12'h004;
  localparam logic [11:0] ADDR_APBSTAT  = 12'h008;
  localparam logic [11:0] ADDR_GOLDEN0  = 12'h010;
  localparam logic [11:0] ADDR_STATUS   = 12'h020;
  localparam logic [11:0] ADDR_ACC0     = 12'h030;
  localparam logic [11:0] ADDR_LOG      = 12'h400;

  function automatic logic [31:0] misr_step(input logic [31:0] value);
    misr_step = {value[30:0], 1'b0} ^ (value[31] ? POLY : 32'h0);
  endfunction

endpackage
