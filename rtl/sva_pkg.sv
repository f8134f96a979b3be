// Shared types and sizes of the SVA engine.
package sva_pkg;

  localparam int OPERAND_BITS = 10;   // P, the solver operand precision
  localparam int MAX_SAMPLES  = 1024;
  localparam int MAX_LINES    = 1024;
  localparam int SLOTS        = 4;

  // Frame configuration, as held by the core and stored per frame slot
  typedef struct packed {
    logic        enable;
    logic        bypass_range;
    logic        bypass_azimuth;
    logic        n_is_2;
    logic [10:0] samples;             // S, 32 to 1024
    logic [10:0] lines;               // L, 8 to 1024
    logic [15:0] wmax_range;
    logic [15:0] wmax_azimuth;
  } frame_config_t;

  // Position of a beat in the lockstep pipeline
  typedef struct packed {
    logic        valid;               // carries data
    logic        flush;               // flush position, range line L to L+N-1
    logic [1:0]  slot;
    logic [10:0] line;
    logic [8:0]  beat;
  } beat_tag_t;

  localparam int TAG_BITS    = $bits(beat_tag_t);
  localparam int CONFIG_BITS = $bits(frame_config_t);

endpackage
