package paua_tdn_pkg;

  localparam int COLUMNS = 224;
  localparam int LINES = 172;
  localparam int HISTORY_WORDS = LINES * COLUMNS / 2;
  localparam int HISTORY_BANKS = 10;

  // clocks between a history request and the slot that uses its word
  localparam int HISTORY_LEAD = 6;

  typedef struct packed {
    logic        status_clear;
    logic [12:0] motion_limit;
    logic [11:0] sat_level;
    logic [15:0] eps;
    logic [7:0]  fly_gain;
    logic [2:0]  conf_shift;
    logic [1:0]  blend_shift;
    logic [11:0] jump_limit;
    logic [11:0] residual_limit;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    status_clear:   1'b0,
    motion_limit:   13'd1024,
    sat_level:      12'd4095,
    eps:            16'd64,
    fly_gain:       8'd48,
    conf_shift:     3'd7,
    blend_shift:    2'd2,
    jump_limit:     12'd256,
    residual_limit: 12'd256
  };

  typedef struct packed {
    logic [15:0] applied_eps;
    logic [7:0]  subframe_count;
    logic [1:0]  hist_valid;
    logic        format_error;
  } status_t;

  // one output slot at the phase unit's output
  typedef struct packed {
    logic        frame_start;
    logic        subframe_start;
    logic        line_start;
    logic        frequency;
    logic        flagged;
    logic        subframe_end;
    logic        subframe_complete;
    logic [14:0] word_address;
    logic        odd;
    logic [11:0] phase;
    logic [11:0] amplitude;
    logic        motion;
    logic        saturated;
    logic        flying;
  } slot_t;

  typedef struct packed {
    logic [14:0] word_address;
  } history_request_t;

endpackage
