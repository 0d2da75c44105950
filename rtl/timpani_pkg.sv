// Shared widths, Gram register layout and fixed-point helpers of the search engine.
package timpani_pkg;

  // GRAM REGISTER LAYOUT
  localparam int GRAM_W     = 22;               // one Gram term, signed
  localparam int GRAM_TERMS = 192;
  localparam int GRAM_BITS  = GRAM_W * GRAM_TERMS;

  localparam int HD_BASE  = 0;                  // Hd[g], real
  localparam int HU_BASE  = 4;                  // Hu pair p: re at 4+2p, im at 5+2p
  localparam int X_BASE   = 16;                 // X[g][g']: re at 16+2(4g+g'), im next
  localparam int HD2_BASE = 48;
  localparam int HU2_BASE = 52;
  localparam int X2_BASE  = 64;
  localparam int D_BASE   = 96;
  localparam int C01_BASE = 128;
  localparam int C10_BASE = 160;

  // PASS TAG
  localparam int TAG_W = 7;                     // {rank2, beam[3:0], q[1:0]}

  // REQUEST LIMITS
  localparam int MAX_SUBBANDS     = 18;
  localparam int BEATS_PER_SUBBAND = 132;

  // CONFIGURATION SET
  localparam int CFG_W = 39;                    // {noise[15:0], rank[1:0], subset[15:0], subbands[4:0]}

  // MACROS
  localparam int NUM_BANKS  = 20;
  localparam int NUM_ACC    = 4;
  localparam int NUM_MACROS = 25;               // banks 0-19, accumulators 20-23, report buffer 24

  // Report status codes
  localparam logic [2:0] CODE_OK       = 3'd0;
  localparam logic [2:0] CODE_MISMATCH = 3'd1;
  localparam logic [2:0] CODE_COUNT    = 3'd2;
  localparam logic [2:0] CODE_NOISE    = 3'd3;
  localparam logic [2:0] CODE_NONE     = 3'd4;

endpackage
