package sva_tb_pkg;

  // MACRO FAULT HOOK
  bit          stuck_enable   = 1'b0;
  string       stuck_instance = "";   // part of the macro's %m path, e.g. "g_transpose[5]."
  int unsigned stuck_bit      = 0;
  bit          stuck_value    = 1'b0;

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stuck_here(string path);
    return stuck_enable && contains(path, stuck_instance);
  endfunction

  // MACRO CONTENTS AND TEST MODE WATCH
  // The bench raises contents_request, and every macro model answers on its
  // next clock edge with a digest of its words, keyed by its %m path.
  int unsigned contents_request = 0;
  int unsigned contents_answer  [string];
  int unsigned contents_nonzero [string];   // words other than zero
  logic [63:0] contents_digest  [string];
  bit          test_mode_watch   = 1'b0;    // set by the bench while test_mode is high
  int unsigned test_mode_enables = 0;       // macro edges with ce high under the watch

  // REGISTER MAP
  localparam byte unsigned REG_ID          = 8'h00;
  localparam byte unsigned REG_CTRL        = 8'h01;
  localparam byte unsigned REG_S_LO        = 8'h02;
  localparam byte unsigned REG_S_HI        = 8'h03;
  localparam byte unsigned REG_L_LO        = 8'h04;
  localparam byte unsigned REG_L_HI        = 8'h05;
  localparam byte unsigned REG_WMAX_R_LO   = 8'h06;
  localparam byte unsigned REG_WMAX_R_HI   = 8'h07;
  localparam byte unsigned REG_WMAX_A_LO   = 8'h08;
  localparam byte unsigned REG_WMAX_A_HI   = 8'h09;
  localparam byte unsigned REG_COMMIT      = 8'h0A;
  localparam byte unsigned REG_STATUS      = 8'h0B;
  localparam byte unsigned REG_ERRORS      = 8'h0C;
  localparam byte unsigned REG_FRAMES_LO   = 8'h0D;
  localparam byte unsigned REG_FRAMES_HI   = 8'h0E;
  localparam byte unsigned REG_BIST_CTRL   = 8'h10;
  localparam byte unsigned REG_BIST_STATUS = 8'h11;
  localparam byte unsigned REG_FAIL_MAP_0  = 8'h12;
  localparam byte unsigned REG_FAIL_MAP_1  = 8'h13;
  localparam byte unsigned REG_FAIL_MAP_2  = 8'h14;
  localparam byte unsigned REG_CLAMP_R_LO  = 8'h15;
  localparam byte unsigned REG_CLAMP_R_MID = 8'h16;
  localparam byte unsigned REG_CLAMP_R_HI  = 8'h17;
  localparam byte unsigned REG_CLAMP_A_LO  = 8'h18;
  localparam byte unsigned REG_CLAMP_A_MID = 8'h19;
  localparam byte unsigned REG_CLAMP_A_HI  = 8'h1A;

  localparam byte unsigned ID_VALUE = 8'h5A;

  // Reset values of CTRL to WMAX_A_HI, by address
  localparam byte unsigned STAGING_DEFAULT [1:9] = '{8'h08, 8'h00, 8'h04, 8'h00, 8'h04,
                                                     8'h00, 8'h80, 8'h00, 8'h80};

  // STATUS, ERRORS and BIST_STATUS bits
  localparam byte unsigned STATUS_CONFIGURED = 8'h01;
  localparam byte unsigned STATUS_RING_RESET = 8'h02;
  localparam byte unsigned STATUS_REJECTED   = 8'h04;
  localparam byte unsigned STATUS_IDLE       = 8'h08;
  localparam byte unsigned STATUS_ENABLED    = 8'h10;

  localparam byte unsigned ERROR_EOL_MISMATCH = 8'h01;
  localparam byte unsigned ERROR_SHORT_FRAME  = 8'h02;
  localparam byte unsigned ERROR_LONG_FRAME   = 8'h04;
  localparam byte unsigned ERROR_BIST_REFUSED = 8'h08;

  localparam byte unsigned BIST_DONE    = 8'h01;
  localparam byte unsigned BIST_FAIL    = 8'h02;
  localparam byte unsigned BIST_RUNNING = 8'h04;

  // FRAME CONFIGURATION WORD
  function automatic byte unsigned config_byte(logic [79:0] word, int address);
    case (address)
      1: return word[79:72];
      2: return word[63:56];
      3: return word[71:64];
      4: return word[47:40];
      5: return word[55:48];
      6: return word[31:24];
      7: return word[39:32];
      8: return word[15:8];
      9: return word[23:16];
      default: return 8'h00;
    endcase
  endfunction

  function automatic int config_samples(logic [79:0] word);
    return int'(word[71:56]);
  endfunction

  function automatic int config_lines(logic [79:0] word);
    return int'(word[55:40]);
  endfunction

  function automatic int config_oversampling(logic [79:0] word);
    return word[75] ? 2 : 1;
  endfunction

  function automatic logic [63:0] rotate_left(logic [63:0] value);
    return {value[62:0], value[63]};
  endfunction

  function automatic logic [63:0] xorshift(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [63:0] digest_word(logic [63:0] digest, logic [127:0] word);
    return xorshift(digest ^ word[63:0] ^ 64'h1) ^ word[127:64];
  endfunction

endpackage
