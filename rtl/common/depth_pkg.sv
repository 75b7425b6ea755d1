// Widths, field positions and codes shared by the top and the slices.
package depth_pkg;

  // WORD SIZES
  localparam int QUAD_W = 128;
  localparam int RESULT_W = 32;
  localparam int RETURN_W = 112;
  localparam int ENTRY_W = 130;             // slice entry
  localparam int LATE_W = 125;              // late entry
  localparam int DEPTH_W = 24;
  localparam int STENCIL_W = 8;
  localparam int TAG_W = 7;
  localparam int TAGS = 128;
  localparam int SLOTS = 4;
  localparam int BLOCKS = 64;
  localparam int STATES = 4;
  localparam int RESULT_CREDITS = 16;
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 20;

  // QUAD WORD
  localparam int Q_DEPTH_LSB = 0;
  localparam int Q_COVER_LSB = 96;
  localparam int Q_SLOT_LSB = 100;
  localparam int Q_X_LSB = 102;
  localparam int Q_Y_LSB = 106;
  localparam int Q_ID_LSB = 110;
  localparam int Q_WRITES_DEPTH = 118;
  localparam int Q_MAY_DISCARD = 119;
  localparam int Q_DEPTH_BOUNDED = 120;
  localparam int Q_BOUND_GREATER = 121;
  localparam int Q_KIND = 127;

  // CONFIGURATION WORD
  localparam int C_INDEX_LSB = 64;
  localparam logic [7:0] REG_DEPTH_STATE = 8'd0;
  localparam logic [7:0] REG_STENCIL_STATE = 8'd1;
  localparam logic [7:0] REG_TILE_CLEAR = 8'd2;
  localparam logic [7:0] REG_SENSOR = 8'd3;
  localparam int DEPTH_STATE_W = 54;
  localparam int STENCIL_STATE_W = 37;

  // DEPTH_STATE VALUE
  localparam int DS_TEST_ENABLE = 0;
  localparam int DS_FUNC_LSB = 1;
  localparam int DS_WRITE_ENABLE = 4;
  localparam int DS_BOUNDS_ENABLE = 5;
  localparam int DS_BOUNDS_MIN_LSB = 6;
  localparam int DS_BOUNDS_MAX_LSB = 30;

  // STENCIL_STATE VALUE
  localparam int SS_TEST_ENABLE = 0;
  localparam int SS_FUNC_LSB = 1;
  localparam int SS_REF_LSB = 4;
  localparam int SS_READ_MASK_LSB = 12;
  localparam int SS_WRITE_MASK_LSB = 20;
  localparam int SS_FAIL_OP_LSB = 28;
  localparam int SS_DEPTH_FAIL_OP_LSB = 31;
  localparam int SS_PASS_OP_LSB = 34;

  // TILE_CLEAR AND SENSOR VALUES
  localparam int TC_SLOT_LSB = 0;
  localparam int TC_DEPTH_LSB = 2;
  localparam int TC_STENCIL_LSB = 26;
  localparam int SN_ENABLE = 0;
  localparam int SN_DROOP_LSB = 1;
  localparam int SN_TEMP_LSB = 9;

  // COMPARE FUNCTIONS
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // STENCIL OPERATIONS
  localparam logic [2:0] OP_KEEP = 3'd0;
  localparam logic [2:0] OP_ZERO = 3'd1;
  localparam logic [2:0] OP_REPLACE = 3'd2;
  localparam logic [2:0] OP_INCR = 3'd3;
  localparam logic [2:0] OP_DECR = 3'd4;
  localparam logic [2:0] OP_INVERT = 3'd5;
  localparam logic [2:0] OP_INCR_WRAP = 3'd6;
  localparam logic [2:0] OP_DECR_WRAP = 3'd7;

  // RESULT WORD
  localparam int R_ID_LSB = 0;
  localparam int R_KIND_LSB = 8;
  localparam int R_MASK_LSB = 10;
  localparam int R_TAG_LSB = 14;
  localparam int R_X_LSB = 21;
  localparam int R_Y_LSB = 25;
  localparam int R_SLOT_LSB = 29;
  localparam logic [1:0] KIND_EARLY = 2'd0;
  localparam logic [1:0] KIND_SHADE = 2'd1;
  localparam logic [1:0] KIND_LATE = 2'd2;
  localparam logic [1:0] KIND_CULLED = 2'd3;

  // SHADER RETURN WORD
  localparam int S_DEPTH_LSB = 0;
  localparam int S_COVER_LSB = 96;
  localparam int S_DEPTH_WRITTEN = 100;
  localparam int S_TAG_LSB = 101;

  // SLICE ENTRY
  localparam logic [1:0] ENTRY_QUAD = 2'd0;
  localparam logic [1:0] ENTRY_STATE = 2'd1;
  localparam logic [1:0] ENTRY_CLEAR = 2'd2;
  localparam int E_TYPE_LSB = 0;
  localparam int E_DEPTH_LSB = 2;
  localparam int E_COVER_LSB = 98;
  localparam int E_X_LSB = 102;
  localparam int E_Y_LSB = 106;
  localparam int E_ID_LSB = 110;
  localparam int E_CLASS_LSB = 118;
  localparam int E_TAG_LSB = 120;
  localparam int E_STATE_LSB = 127;
  localparam int E_STATE_NUMBER_LSB = 2;    // state entry
  localparam int E_DEPTH_STATE_LSB = 4;
  localparam int E_STENCIL_STATE_LSB = 58;
  localparam int E_CLEAR_DEPTH_LSB = 2;     // clear entry
  localparam int E_CLEAR_STENCIL_LSB = 26;
  localparam logic [1:0] CLASS_EARLY = 2'd0;
  localparam logic [1:0] CLASS_LATE = 2'd1;
  localparam logic [1:0] CLASS_BOUNDED = 2'd2;

  // LATE ENTRY
  localparam int L_DEPTH_LSB = 0;
  localparam int L_MASK_LSB = 96;
  localparam int L_X_LSB = 100;
  localparam int L_Y_LSB = 104;
  localparam int L_ID_LSB = 108;
  localparam int L_TAG_LSB = 116;
  localparam int L_STATE_LSB = 123;

  // RESET VALUES
  localparam logic [DEPTH_W-1:0] RESET_CLEAR_DEPTH = 24'hFFFFFF;
  localparam logic [STENCIL_W-1:0] RESET_CLEAR_STENCIL = 8'h00;

endpackage
