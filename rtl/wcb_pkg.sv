// ============================================================================
// wcb_pkg.sv
// Shared sizes, encodings and bus layouts
// ============================================================================

package wcb_pkg;

  // ==========================================================================
  // Datapath sizes
  // ==========================================================================

  // Merge datapath width in bytes per cycle: 16, 32 or 64
  localparam int MERGE_BYTES     = 64;

  localparam int LINE_BYTES      = 64;
  localparam int LINE_BITS       = 512;
  localparam int NIBBLES         = 128;
  localparam int WORDS           = 8;
  localparam int CHECK_BITS      = 8;

  localparam int ADDR_BITS       = 40;
  localparam int LINE_ADDR_BITS  = 32;   // addr[39:8] inside a bank
  localparam int BANKS           = 4;
  localparam int SETS            = 32;
  localparam int WAYS            = 4;
  localparam int LINES           = 128;  // per bank
  localparam int SET_BITS        = 5;
  localparam int TAG_BITS        = 27;   // addr[39:13]
  localparam int TAG_ENTRY_BITS  = 46;

  // ==========================================================================
  // Flow control
  // ==========================================================================

  localparam int TOKENS          = 16;
  localparam int TOKEN_BITS      = 6;
  localparam int RQ_DEPTH        = 4;
  localparam int UP_CREDITS      = 4;
  localparam int FILL_ENTRIES    = 4;

  // ==========================================================================
  // L2 request type
  // ==========================================================================

  localparam logic [1:0] L2_OP_STORE   = 2'd0;
  localparam logic [1:0] L2_OP_LOAD    = 2'd1;
  localparam logic [1:0] L2_OP_ATOMIC  = 2'd2;
  localparam logic [1:0] L2_OP_FLUSH   = 2'd3;

  localparam logic [2:0] FMT_RAW       = 3'd0;
  localparam logic [2:0] FMT_TEXEL4    = 3'd1;
  localparam logic [2:0] FMT_TEXEL8    = 3'd2;
  localparam logic [2:0] FMT_TEXEL16   = 3'd3;
  localparam logic [2:0] FMT_NIBBLE    = 3'd4;

  localparam logic [1:0] RSP_OK        = 2'd0;
  localparam logic [1:0] RSP_POISON    = 2'd1;
  localparam logic [1:0] RSP_ERROR     = 2'd2;

  // ==========================================================================
  // Controller request type
  // ==========================================================================

  localparam logic [3:0] MC_LINE_WRITE  = 4'd0;
  localparam logic [3:0] MC_LINE_POISON = 4'd1;
  localparam logic [3:0] MC_FILL_READ   = 4'd2;
  localparam logic [3:0] MC_LOAD_READ   = 4'd3;
  localparam logic [3:0] MC_ATOMIC      = 4'd8;  // ORed with the atomic operation [2:0]

  // ==========================================================================
  // Bank buses
  // ==========================================================================

  localparam logic [2:0] RQ_STORE       = 3'd0;
  localparam logic [2:0] RQ_STORE_FLIP1 = 3'd1;
  localparam logic [2:0] RQ_STORE_FLIP2 = 3'd2;
  localparam logic [2:0] RQ_LOAD        = 3'd3;
  localparam logic [2:0] RQ_ATOMIC      = 3'd4;
  localparam logic [2:0] RQ_FLUSH       = 3'd5;
  localparam logic [2:0] RQ_FILL        = 3'd6;
  localparam logic [2:0] RQ_FILL_POISON = 3'd7;  // fill whose memory line came back poisoned

  localparam logic [1:0] UP_LINE_WRITE  = 2'd0;
  localparam logic [1:0] UP_FILL_READ   = 2'd1;
  localparam logic [1:0] UP_RELEASE     = 2'd2;

  localparam int RQ_BUS_BITS     = 685;
  localparam int UP_BUS_BITS     = 557;

  // ==========================================================================
  // SEC-DED
  // ==========================================================================

  // Odd and above 71, so one more flip of a poisoned word anywhere gives an
  // even syndrome and keeps the poison
  localparam logic [7:0] POISON_SYNDROME = 8'h7F;

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam logic [9:0] REG_ID               = 10'h000;
  localparam logic [9:0] REG_CONTROL          = 10'h001;
  localparam logic [9:0] REG_STATUS           = 10'h002;
  localparam logic [9:0] REG_ERR_INJECT       = 10'h003;
  localparam logic [9:0] REG_POISON_COUNT     = 10'h004;
  localparam logic [9:0] REG_BAD_REQ_COUNT    = 10'h005;
  localparam logic [9:0] REG_STORE_COUNT      = 10'h006;
  localparam logic [9:0] REG_LINE_WRITE_COUNT = 10'h007;
  localparam logic [9:0] REG_TEMPERATURE      = 10'h008;

  localparam logic [31:0] ID_VALUE            = 32'h5746_0001;
  localparam logic [31:0] CONTROL_RESET       = 32'h0000_0001;

endpackage
