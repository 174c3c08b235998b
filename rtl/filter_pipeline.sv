module filter_pipeline #(
  parameter int WINDOW_SIZE = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  tap_valid,
  input  logic                  tap_frame_start,
  input  logic                  tap_subframe_start,
  input  logic                  tap_line_start,
  input  logic [11:0]           tap_0,
  input  logic [11:0]           tap_1,
  input  logic [11:0]           tap_2,
  input  logic [11:0]           tap_3,
  input  paua_tdn_pkg::config_t active_config,
  input  logic                  configured,
  output logic                  frame_accepted,
  output logic                  slot_valid,
  output paua_tdn_pkg::slot_t   slot,
  output logic                  history_request_valid,
  output logic [14:0]           history_request_address,
  output logic                  history_request_flagged,
  output logic                  config_token,
  output logic                  format_error,
  output logic [7:0]            subframe_count
);

  import paua_tdn_pkg::*;

  // The centre lane counts stages from the input register of the centre
  // pixel. The window's last pixel enters HALF clocks later, so its window
  // sums meet the lane at stage 8 + HALF and the slot leaves at 25 + HALF,
  // 25 clocks after that pixel was at the tap ports.
  localparam int HALF = (WINDOW_SIZE - 1) / 2;
  localparam int JOIN_STAGE = 8 + HALF;
  localparam int FILTERED_STAGE = 19 + HALF;
  localparam int SLOT_STAGE = 25 + HALF;
  localparam int REQUEST_STAGE = SLOT_STAGE - HISTORY_LEAD;
  localparam int FLY_GAIN_STAGE = 9 + HALF;
  localparam int EPS_STAGE = 10 + HALF;

  typedef struct packed {
    logic        frame_start;
    logic        subframe_start;
    logic        line_start;
    logic        frequency;
    logic        flagged;
    logic        subframe_end;
    logic        subframe_complete;
    logic        border;
    logic [14:0] word_address;
    logic        odd;
  } tag_t;

  // front end
  logic               input_valid;
  logic               input_frame_start;
  logic               input_subframe_start;
  logic               input_line_start;
  logic signed [12:0] pixel_i;
  logic signed [12:0] pixel_q;
  logic [11:0]        pixel_amplitude;
  logic               pixel_motion;
  logic               pixel_saturated;

  front_end u_front_end (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .tap_valid            (tap_valid),
    .tap_frame_start      (tap_frame_start),
    .tap_subframe_start   (tap_subframe_start),
    .tap_line_start       (tap_line_start),
    .tap_0                (tap_0),
    .tap_1                (tap_1),
    .tap_2                (tap_2),
    .tap_3                (tap_3),
    .motion_limit         (active_config.motion_limit),
    .sat_level            (active_config.sat_level),
    .input_valid          (input_valid),
    .input_frame_start    (input_frame_start),
    .input_subframe_start (input_subframe_start),
    .input_line_start     (input_line_start),
    .pixel_i              (pixel_i),
    .pixel_q              (pixel_q),
    .pixel_amplitude      (pixel_amplitude),
    .pixel_motion         (pixel_motion),
    .pixel_saturated      (pixel_saturated)
  );

  // frame timing
  logic       leave_read;
  logic [9:0] leave_address;
  logic       leave_odd;
  logic       enter_valid;
  logic [7:0] enter_column;
  logic [2:0] enter_slot;
  logic       enter_late;
  logic       enter_first_row;
  logic       enter_leave;
  logic       centre_valid;
  logic       centre_cancel;
  logic [7:0] centre_column;
  logic [2:0] centre_slot;
  logic [7:0] centre_row;
  logic       centre_border;
  logic       centre_flagged;
  logic       centre_frequency;
  logic       centre_frame_start;
  logic       centre_subframe_start;
  logic       centre_line_start;
  logic       centre_subframe_end;
  logic       centre_subframe_complete;

  frame_timing #(
    .WINDOW_SIZE (WINDOW_SIZE)
  ) u_frame_timing (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .test_enable              (test_enable),
    .input_valid              (input_valid),
    .input_frame_start        (input_frame_start),
    .input_subframe_start     (input_subframe_start),
    .input_line_start         (input_line_start),
    .configured               (configured),
    .status_clear             (active_config.status_clear),
    .frame_accepted           (frame_accepted),
    .format_error             (format_error),
    .subframe_count           (subframe_count),
    .leave_read               (leave_read),
    .leave_address            (leave_address),
    .leave_odd                (leave_odd),
    .enter_valid              (enter_valid),
    .enter_column             (enter_column),
    .enter_slot               (enter_slot),
    .enter_late               (enter_late),
    .enter_first_row          (enter_first_row),
    .enter_leave              (enter_leave),
    .centre_valid             (centre_valid),
    .centre_cancel            (centre_cancel),
    .centre_column            (centre_column),
    .centre_slot              (centre_slot),
    .centre_row               (centre_row),
    .centre_border            (centre_border),
    .centre_flagged           (centre_flagged),
    .centre_frequency         (centre_frequency),
    .centre_frame_start       (centre_frame_start),
    .centre_subframe_start    (centre_subframe_start),
    .centre_line_start        (centre_line_start),
    .centre_subframe_end      (centre_subframe_end),
    .centre_subframe_complete (centre_subframe_complete)
  );

  // row buffer
  logic [27:0] read_word_even;
  logic [27:0] read_word_odd;

  row_buffer #(
    .WINDOW_SIZE (WINDOW_SIZE)
  ) u_row_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .leave_read     (leave_read),
    .leave_address  (leave_address),
    .leave_odd      (leave_odd),
    .enter_valid    (enter_valid),
    .enter_column   (enter_column),
    .enter_slot     (enter_slot),
    .enter_word     ({pixel_motion, pixel_saturated, pixel_i, pixel_q}),
    .enter_late     (enter_late),
    .centre_valid   (centre_valid),
    .centre_column  (centre_column),
    .centre_slot    (centre_slot),
    .read_word_even (read_word_even),
    .read_word_odd  (read_word_odd)
  );

  // column statistics and window sums
  logic               sum_valid;
  logic [7:0]         sum_column;
  logic [14:0]        column_a;
  logic signed [15:0] column_i;
  logic signed [15:0] column_q;
  logic [24:0]        column_aa;
  logic signed [25:0] column_ai;
  logic signed [25:0] column_aq;
  logic [17:0]        window_a;
  logic signed [18:0] window_i;
  logic signed [18:0] window_q;
  logic [27:0]        window_aa;
  logic signed [28:0] window_ai;
  logic signed [28:0] window_aq;

  column_statistics u_column_statistics (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .enter_valid     (enter_valid),
    .enter_column    (enter_column),
    .enter_first_row (enter_first_row),
    .enter_leave     (enter_leave),
    .pixel_i         (pixel_i),
    .pixel_q         (pixel_q),
    .pixel_amplitude (pixel_amplitude),
    .read_word_even  (read_word_even),
    .read_word_odd   (read_word_odd),
    .sum_valid       (sum_valid),
    .sum_column      (sum_column),
    .column_a        (column_a),
    .column_i        (column_i),
    .column_q        (column_q),
    .column_aa       (column_aa),
    .column_ai       (column_ai),
    .column_aq       (column_aq)
  );

  window_sums #(
    .WINDOW_SIZE (WINDOW_SIZE)
  ) u_window_sums (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .sum_valid   (sum_valid),
    .sum_column  (sum_column),
    .column_a    (column_a),
    .column_i    (column_i),
    .column_q    (column_q),
    .column_aa   (column_aa),
    .column_ai   (column_ai),
    .column_aq   (column_aq),
    .window_a    (window_a),
    .window_i    (window_i),
    .window_q    (window_q),
    .window_aa   (window_aa),
    .window_ai   (window_ai),
    .window_aq   (window_aq)
  );

  // centre lane
  logic signed [17:0]  filtered_i;
  logic signed [17:0]  filtered_q;
  logic                filtered_flying;
  logic [11:0]         phase;
  logic [SLOT_STAGE:3] lane_valid;
  logic [SLOT_STAGE - 1:2] lane_previous;
  logic [SLOT_STAGE:3] lane_clock;
  logic [$bits(tag_t) - 1:0] tag [SLOT_STAGE:3];
  tag_t                centre_tag;
  tag_t                select_tag;
  tag_t                join_tag;
  tag_t                request_tag;
  tag_t                early_request_tag;
  tag_t                slot_tag;
  logic signed [12:0]  centre_i [JOIN_STAGE:6];
  logic signed [12:0]  centre_q [JOIN_STAGE:6];
  logic                centre_motion [SLOT_STAGE:6];
  logic                centre_saturated [SLOT_STAGE:6];
  logic [11:0]         centre_amplitude [SLOT_STAGE:7];
  logic                flying [SLOT_STAGE:FILTERED_STAGE + 1];

  assign lane_previous = {lane_valid[SLOT_STAGE - 1:3], centre_valid};

  // word address row * 112 + column / 2
  logic [14:0] row_base;

  assign row_base = {centre_row, 7'd0} - {3'd0, centre_row, 4'd0};
  assign centre_tag.frame_start = centre_frame_start;
  assign centre_tag.subframe_start = centre_subframe_start;
  assign centre_tag.line_start = centre_line_start;
  assign centre_tag.frequency = centre_frequency;
  assign centre_tag.flagged = centre_flagged;
  assign centre_tag.subframe_end = centre_subframe_end;
  assign centre_tag.subframe_complete = centre_subframe_complete;
  assign centre_tag.border = centre_border;
  assign centre_tag.word_address = row_base + 15'(centre_column[7:1]);
  assign centre_tag.odd = centre_column[0];
  assign select_tag = tag[5];
  assign join_tag = tag[JOIN_STAGE];
  assign early_request_tag = tag[REQUEST_STAGE - 1];
  assign request_tag = tag[REQUEST_STAGE];
  assign slot_tag = tag[SLOT_STAGE];

  // a word whose line stopped before its window was complete is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_previous;
      lane_valid[2 + HALF] <= lane_previous[1 + HALF] & !centre_cancel;
    end
  end

  for (genvar stage = 3; stage <= SLOT_STAGE; stage++) begin : g_lane
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_previous[stage - 1]),
      .test_enable (test_enable),
      .gated_clk   (lane_clock[stage])
    );

    if (stage == 3) begin : g_address
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          tag[stage] <= '0;
        end else begin
          tag[stage] <= centre_tag;
        end
      end
    end else begin : g_tag
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          tag[stage] <= '0;
        end else begin
          tag[stage] <= tag[stage - 1];
        end
      end
    end

    // centre pixel, captured from the row buffer at stage 5
    if (stage == 6) begin : g_select
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          centre_i[stage] <= '0;
          centre_q[stage] <= '0;
          centre_motion[stage] <= 1'b0;
          centre_saturated[stage] <= 1'b0;
        end else if (select_tag.odd) begin
          centre_i[stage] <= $signed(read_word_odd[25:13]);
          centre_q[stage] <= $signed(read_word_odd[12:0]);
          centre_motion[stage] <= read_word_odd[27];
          centre_saturated[stage] <= read_word_odd[26];
        end else begin
          centre_i[stage] <= $signed(read_word_even[25:13]);
          centre_q[stage] <= $signed(read_word_even[12:0]);
          centre_motion[stage] <= read_word_even[27];
          centre_saturated[stage] <= read_word_even[26];
        end
      end
    end

    if (stage >= 7) begin : g_flags
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          centre_motion[stage] <= 1'b0;
          centre_saturated[stage] <= 1'b0;
        end else begin
          centre_motion[stage] <= centre_motion[stage - 1];
          centre_saturated[stage] <= centre_saturated[stage - 1];
        end
      end
    end

    if (stage >= 7 && stage <= JOIN_STAGE) begin : g_centre
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          centre_i[stage] <= '0;
          centre_q[stage] <= '0;
        end else begin
          centre_i[stage] <= centre_i[stage - 1];
          centre_q[stage] <= centre_q[stage - 1];
        end
      end
    end

    if (stage == 7) begin : g_amplitude
      logic [11:0] magnitude_i;
      logic [11:0] magnitude_q;
      logic [12:0] magnitude_sum;

      assign magnitude_i = centre_i[6][12] ? 12'(-centre_i[6]) : centre_i[6][11:0];
      assign magnitude_q = centre_q[6][12] ? 12'(-centre_q[6]) : centre_q[6][11:0];
      assign magnitude_sum = {1'b0, magnitude_i} + {1'b0, magnitude_q};

      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          centre_amplitude[stage] <= '0;
        end else begin
          centre_amplitude[stage] <= magnitude_sum[12:1];
        end
      end
    end

    if (stage >= 8) begin : g_amplitude_delay
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          centre_amplitude[stage] <= '0;
        end else begin
          centre_amplitude[stage] <= centre_amplitude[stage - 1];
        end
      end
    end

    if (stage == FILTERED_STAGE + 1) begin : g_flying_first
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          flying[stage] <= 1'b0;
        end else begin
          flying[stage] <= filtered_flying;
        end
      end
    end

    if (stage > FILTERED_STAGE + 1) begin : g_flying
      always_ff @(posedge lane_clock[stage] or negedge rst_n) begin
        if (!rst_n) begin
          flying[stage] <= 1'b0;
        end else begin
          flying[stage] <= flying[stage - 1];
        end
      end
    end
  end

  // configuration for the late stages, switched when the frame mark's pixel passes
  logic [SLOT_STAGE - 1:2] frame_token;
  logic [7:0]         fly_gain;
  logic [15:0]        eps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_token <= '0;
      fly_gain <= '0;
      eps <= '0;
    end else begin
      frame_token <= {frame_token[SLOT_STAGE - 2:2], frame_accepted};
      if (frame_token[FLY_GAIN_STAGE]) begin
        fly_gain <= active_config.fly_gain;
      end
      if (frame_token[EPS_STAGE]) begin
        eps <= active_config.eps;
      end
    end
  end

  // guided filter, flying test and arctangent

  guided_filter #(
    .WINDOW_SIZE (WINDOW_SIZE)
  ) u_guided_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .window_valid     (lane_valid[JOIN_STAGE]),
    .border           (join_tag.border),
    .centre_i         (centre_i[JOIN_STAGE]),
    .centre_q         (centre_q[JOIN_STAGE]),
    .centre_amplitude (centre_amplitude[JOIN_STAGE]),
    .window_a         (window_a),
    .window_i         (window_i),
    .window_q         (window_q),
    .window_aa        (window_aa),
    .window_ai        (window_ai),
    .window_aq        (window_aq),
    .eps              (eps),
    .fly_gain         (fly_gain),
    .filtered_i       (filtered_i),
    .filtered_q       (filtered_q),
    .flying           (filtered_flying)
  );

  cordic u_cordic (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .filtered_valid (lane_valid[FILTERED_STAGE]),
    .filtered_i     (filtered_i),
    .filtered_q     (filtered_q),
    .phase          (phase)
  );

  // history request and slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_request_valid <= 1'b0;
    end else begin
      history_request_valid <= lane_previous[REQUEST_STAGE - 1] & !early_request_tag.odd;
    end
  end

  assign history_request_address = request_tag.word_address;
  assign history_request_flagged = request_tag.flagged;
  // frame mark one stage ahead of the slot, for the temporal unit
  assign config_token = frame_token[SLOT_STAGE - 1];
  assign slot_valid = lane_valid[SLOT_STAGE];

  assign slot.frame_start = slot_tag.frame_start;
  assign slot.subframe_start = slot_tag.subframe_start;
  assign slot.line_start = slot_tag.line_start;
  assign slot.frequency = slot_tag.frequency;
  assign slot.flagged = slot_tag.flagged;
  assign slot.subframe_end = slot_tag.subframe_end;
  assign slot.subframe_complete = slot_tag.subframe_complete;
  assign slot.word_address = slot_tag.word_address;
  assign slot.odd = slot_tag.odd;
  assign slot.phase = phase;
  assign slot.amplitude = centre_amplitude[SLOT_STAGE];
  assign slot.motion = centre_motion[SLOT_STAGE];
  assign slot.saturated = centre_saturated[SLOT_STAGE];
  assign slot.flying = flying[SLOT_STAGE];

endmodule
