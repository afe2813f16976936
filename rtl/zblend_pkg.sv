// Parameter set layout

package zblend_pkg;

  // Term sizes
  localparam int WARP_BITS  = 28;
  localparam int GAIN_BITS  = 12;
  localparam int WARP_TERMS = 6;
  localparam int GAIN_TERMS = 3;
  localparam int TERMS      = WARP_TERMS + GAIN_TERMS;

  // Warp term order: XX, XY, X0, YX, YY, Y0
  localparam int TERM_XX = 0;
  localparam int TERM_YY = 4;

  // Field offsets in the packed programmed and active set
  localparam int SET_BYPASS  = 0;
  localparam int SET_TILES_X = 1;
  localparam int SET_TILES_Y = SET_TILES_X + 7;
  localparam int SET_T       = SET_TILES_Y + 8;
  localparam int SET_A_WARP  = SET_T + 9;
  localparam int SET_B_WARP  = SET_A_WARP + WARP_TERMS * WARP_BITS;
  localparam int SET_A_GAIN  = SET_B_WARP + WARP_TERMS * WARP_BITS;
  localparam int SET_B_GAIN  = SET_A_GAIN + GAIN_TERMS * GAIN_BITS;
  localparam int SET_WEIGHT  = SET_B_GAIN + GAIN_TERMS * GAIN_BITS;
  localparam int SET_COEF    = SET_WEIGHT + 128;

  // Defaults
  localparam logic [6:0]           TILES_X_DEFAULT = 7'd61;
  localparam logic [7:0]           TILES_Y_DEFAULT = 8'd135;
  localparam logic [WARP_BITS-1:0] WARP_UNITY      = 28'd16384;
  localparam logic [GAIN_BITS-1:0] GAIN_UNITY      = 12'd1024;

  function automatic logic [WARP_BITS-1:0] warp_default(input int term);
    return (term == TERM_XX || term == TERM_YY) ? WARP_UNITY : '0;
  endfunction

  function automatic logic [7:0] weight_default(input int entry);
    return 8'(255 - 17 * entry);
  endfunction

  // Taps 0, 64 - f, f, 0 with f = 64 p / phases
  function automatic logic [31:0] coef_default(input int phase, input int phases);
    logic [7:0] frac;
    frac = 8'(64 * phase / phases);
    return {8'd0, frac, 8'd64 - frac, 8'd0};
  endfunction

  // Test word key of macro k
  // A xorshift sequence gives each of the ten macros its own pattern.
  function automatic logic [255:0] macro_key(input int index);
    logic [31:0]  state;
    logic [255:0] key;
    state = 32'h9E37_79B9 ^ (32'(index + 1) * 32'h85EB_CA6B);
    for (int i = 0; i < 256; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      key[i] = state[0];
    end
    return key;
  endfunction

endpackage
