module frame_timing #(
  parameter int WINDOW_SIZE = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       input_valid,
  input  logic       input_frame_start,
  input  logic       input_subframe_start,
  input  logic       input_line_start,
  input  logic       configured,
  input  logic       status_clear,
  output logic       frame_accepted,
  output logic       format_error,
  output logic [7:0] subframe_count,
  output logic       leave_read,
  output logic [9:0] leave_address,
  output logic       leave_odd,
  output logic       enter_valid,
  output logic [7:0] enter_column,
  output logic [2:0] enter_slot,
  output logic       enter_late,
  output logic       enter_first_row,
  output logic       enter_leave,
  output logic       centre_valid,
  output logic       centre_cancel,
  output logic [7:0] centre_column,
  output logic [2:0] centre_slot,
  output logic [7:0] centre_row,
  output logic       centre_border,
  output logic       centre_flagged,
  output logic       centre_frequency,
  output logic       centre_frame_start,
  output logic       centre_subframe_start,
  output logic       centre_line_start,
  output logic       centre_subframe_end,
  output logic       centre_subframe_complete
);

  import paua_tdn_pkg::*;

  localparam int HALF = (WINDOW_SIZE - 1) / 2;
  localparam int LAST_LINE = LINES - 1;
  localparam int LAST_COLUMN = COLUMNS - 1;
  localparam int MIN_BLANKING = 8;
  localparam int SLOTS = 7;

  // row slot a number of lines back, modulo the seven slots
  function automatic logic [2:0] slot_back(input logic [2:0] current, input int distance);
    int position;
    position = (int'(current) + SLOTS - (distance % SLOTS)) % SLOTS;
    return 3'(position);
  endfunction

  // input subframe state
  logic        accepting;
  logic        have_subframe;
  logic [7:0]  line_index;
  logic [8:0]  pixel_count;
  logic [2:0]  line_slot;
  logic        frequency;
  logic        frame_subframe;
  logic        flagging;
  logic        period_valid;
  logic [15:0] line_period;
  logic [18:0] blank_limit;
  logic [18:0] line_clock;
  logic [3:0]  idle_clock;

  // line timer state
  logic        timer_active;
  logic        timer_running;
  logic        timer_final;
  logic        timer_flagged;
  logic        timer_judge;
  logic        timer_complete;
  logic        timer_dropped;
  logic        timer_frequency;
  logic        timer_frame;
  logic [1:0]  timer_lines;
  logic [15:0] timer_count;
  logic [15:0] timer_period;
  logic [7:0]  timer_row;
  logic [2:0]  timer_slot;
  logic [7:0]  timer_column;

  logic        event_clock;

  // marks of the pixel in the input register
  logic frame_mark;
  logic subframe_mark;
  logic line_mark;
  logic taken;
  logic subframe_begin;
  logic line_begin;
  logic line_overflow;
  logic line_next;
  logic new_line;
  logic pixel_counted;
  logic pixel_kept;
  logic first_extra;

  assign frame_mark = input_valid & input_frame_start;
  assign subframe_mark = input_valid & (input_frame_start | input_subframe_start);
  assign line_mark = input_valid & (input_frame_start | input_subframe_start | input_line_start);

  assign frame_accepted = frame_mark & configured;
  assign taken = frame_mark ? configured : (input_valid & accepting);
  assign subframe_begin = taken & subframe_mark;
  assign line_begin = taken & line_mark & !subframe_mark;
  assign line_overflow = line_begin & (line_index == 8'(LAST_LINE));
  assign line_next = line_begin & !line_overflow;
  assign new_line = subframe_begin | line_next;
  assign pixel_counted = taken & !line_overflow;

  // position of the pixel
  logic [8:0]  column_now;
  logic [7:0]  row_now;
  logic [2:0]  slot_now;
  logic [18:0] line_clock_next;
  logic [15:0] period_next;

  assign column_now = new_line ? 9'd0 : pixel_count;
  assign row_now = subframe_begin ? 8'd0 : (line_next ? line_index + 8'd1 : line_index);
  assign slot_now = new_line ? slot_back(line_slot, SLOTS - 1) : line_slot;
  assign pixel_kept = pixel_counted & (column_now < 9'(COLUMNS));
  assign first_extra = pixel_counted & (column_now == 9'(COLUMNS));
  assign line_clock_next = (line_clock == '1) ? line_clock : line_clock + 19'd1;
  assign period_next = (line_clock > 19'hFFFF) ? 16'hFFFF : line_clock[15:0];

  // format checks
  logic line_short;
  logic line_bad;
  logic hblank_short;
  logic vblank_short;
  logic cut_mark;
  logic cut;
  logic flagging_now;
  logic frequency_now;

  assign line_short = pixel_count < 9'(COLUMNS);
  assign line_bad = pixel_count != 9'(COLUMNS);
  assign hblank_short = idle_clock < 4'(MIN_BLANKING);
  assign vblank_short = have_subframe & period_valid & (line_clock < blank_limit);
  assign cut_mark = subframe_begin & have_subframe & (line_index != 8'(LAST_LINE));
  assign frequency_now = subframe_begin ? (!frame_mark & !frequency) : frequency;

  always_comb begin
    flagging_now = flagging;
    if (subframe_begin) begin
      flagging_now = vblank_short;
    end else if (line_next) begin
      flagging_now = flagging | line_bad | hblank_short;
    end
  end

  // line timer: armed at the start of line 171 for one line period, or
  // fired at once by a subframe cut short. A line of the next subframe that
  // reads the centre row ends the lines of a cut subframe. The lines of a
  // complete subframe are never ended: such a line or a cut starts the next
  // of them at once, and the later subframe gives way until they are out.
  logic       arm_full;
  logic       outstanding;
  logic       later_line;
  logic       early;
  logic       abort;
  logic       fire_due;
  logic       fire;
  logic       judge_timer;
  logic [7:0] cut_lines;
  logic [1:0] cut_count;
  logic [7:0] fire_row;
  logic [2:0] fire_slot;
  logic [1:0] lines_after;
  logic       fire_flagged;

  assign arm_full = line_next & (row_now == 8'(LAST_LINE));
  assign outstanding = timer_active & timer_complete;
  assign later_line = new_line & (row_now >= 8'(HALF));
  assign early = outstanding & !timer_running & (later_line | cut_mark);
  // the later subframe's own line 171 still ends them, as it arms the timer again
  assign abort = later_line & !(outstanding & !arm_full);
  assign cut = cut_mark & !outstanding;
  assign fire_due = timer_active & (timer_lines != 2'd0) & (timer_count == timer_period);
  assign fire = cut | ((fire_due | early) & !abort & !arm_full);
  // line 171 is judged short or long at the next line start or the first timer line
  assign judge_timer = timer_judge & (subframe_begin | line_overflow | fire);

  assign cut_lines = line_index + 8'd1;
  assign cut_count = (cut_lines < 8'(HALF)) ? cut_lines[1:0] : 2'(HALF);
  assign fire_row = cut ? cut_lines - 8'(cut_count) : timer_row + 8'd1;
  assign fire_slot = cut ? slot_back(line_slot, int'(cut_count) - 1) : slot_back(timer_slot, SLOTS - 1);
  assign lines_after = cut ? cut_count - 2'd1 : timer_lines - 2'd1;
  assign fire_flagged = cut | timer_flagged | (timer_judge & line_bad);

  // centre events from input lines and from the timer
  logic       input_centre;
  logic       timer_event;
  logic       timer_centre;
  logic [7:0] timer_event_column;
  logic [7:0] timer_event_row;
  logic       timer_event_flagged;
  logic       timer_event_final;
  logic       timer_event_start;
  logic [7:0] input_row;

  // a later line that starts while the timer lines of a complete subframe are
  // out gives way for its whole length, so that the temporal unit never sees
  // an odd column without its even one
  logic giving_way;
  logic give_way_now;
  logic row_dropped;
  logic row_dropped_now;

  assign give_way_now = new_line ? outstanding : giving_way;
  // a subframe that lost a row this way leaves hist_valid as it is
  assign row_dropped_now = (row_dropped & !subframe_begin) | (later_line & outstanding);
  assign input_centre = pixel_kept & (row_now >= 8'(HALF)) & !give_way_now;
  assign timer_event = fire | (timer_running & !abort);
  // both want the centre row only after a short line; the input line keeps it
  assign timer_centre = timer_event & !input_centre;
  assign timer_event_column = fire ? 8'd0 : timer_column;
  assign timer_event_row = fire ? fire_row : timer_row;
  assign timer_event_flagged = fire ? fire_flagged : timer_flagged;
  assign timer_event_final = fire ? (lines_after == 2'd0) : timer_final;
  assign timer_event_start = (timer_event_row == 8'd0) & (timer_event_column == 8'd0);
  assign input_row = row_now - 8'(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      giving_way <= 1'b0;
      row_dropped <= 1'b0;
    end else begin
      giving_way <= give_way_now;
      row_dropped <= row_dropped_now;
    end
  end

  // errors
  logic error_now;

  assign error_now = first_extra
                   | (line_next & (line_short | hblank_short))
                   | line_overflow
                   | (subframe_begin & vblank_short)
                   | cut_mark
                   | (judge_timer & line_short);

  // subframe and line state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      have_subframe <= 1'b0;
      line_index <= '0;
      pixel_count <= '0;
      line_slot <= '0;
      frequency <= 1'b0;
      frame_subframe <= 1'b0;
      flagging <= 1'b0;
      period_valid <= 1'b0;
      line_period <= '0;
      blank_limit <= '0;
      line_clock <= '0;
      idle_clock <= '0;
      format_error <= 1'b0;
      subframe_count <= '0;
    end else begin
      if (line_overflow) begin
        accepting <= 1'b0;
      end else if (frame_accepted) begin
        accepting <= 1'b1;
      end

      if (subframe_begin) begin
        have_subframe <= 1'b1;
        line_index <= '0;
        frequency <= frequency_now;
        frame_subframe <= frame_mark;
        period_valid <= 1'b0;
        subframe_count <= subframe_count + 8'd1;
      end else if (line_next) begin
        line_index <= row_now;
        period_valid <= 1'b1;
        line_period <= period_next;
        blank_limit <= 19'(HALF + 2) * {3'd0, period_next};
      end
      flagging <= flagging_now;
      line_slot <= slot_now;

      if (new_line) begin
        line_clock <= 19'd1;
      end else begin
        line_clock <= line_clock_next;
      end

      if (new_line) begin
        pixel_count <= 9'd1;
      end else if (pixel_counted & (pixel_count <= 9'(COLUMNS))) begin
        pixel_count <= pixel_count + 9'd1;
      end

      if (pixel_counted) begin
        idle_clock <= '0;
      end else if (idle_clock < 4'(MIN_BLANKING)) begin
        idle_clock <= idle_clock + 4'd1;
      end

      if (status_clear) begin
        format_error <= 1'b0;
      end else if (error_now) begin
        format_error <= 1'b1;
      end
    end
  end

  // timer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_active <= 1'b0;
      timer_running <= 1'b0;
      timer_final <= 1'b0;
      timer_flagged <= 1'b0;
      timer_judge <= 1'b0;
      timer_complete <= 1'b0;
      timer_dropped <= 1'b0;
      timer_frequency <= 1'b0;
      timer_frame <= 1'b0;
      timer_lines <= '0;
      timer_count <= '0;
      timer_period <= '0;
      timer_row <= '0;
      timer_slot <= '0;
      timer_column <= '0;
    end else if (arm_full) begin
      timer_active <= 1'b1;
      timer_running <= 1'b0;
      timer_flagged <= flagging_now;
      timer_judge <= 1'b1;
      timer_complete <= 1'b1;
      timer_dropped <= row_dropped_now;
      timer_frequency <= frequency;
      timer_frame <= frame_subframe;
      timer_lines <= 2'(HALF);
      timer_count <= 16'd1;
      timer_period <= period_next;
      timer_row <= 8'(LAST_LINE - HALF);
      timer_slot <= slot_back(slot_now, HALF);
    end else if (fire) begin
      timer_active <= 1'b1;
      timer_running <= 1'b1;
      timer_final <= lines_after == 2'd0;
      timer_flagged <= fire_flagged;
      timer_judge <= 1'b0;
      timer_lines <= lines_after;
      timer_count <= 16'd1;
      timer_row <= fire_row;
      timer_slot <= fire_slot;
      timer_column <= 8'd1;
      if (cut) begin
        timer_complete <= 1'b0;
        timer_frequency <= frequency;
        timer_frame <= frame_subframe;
        timer_period <= line_period;
      end
    end else if (abort) begin
      timer_active <= 1'b0;
      timer_running <= 1'b0;
      timer_judge <= 1'b0;
    end else begin
      if (judge_timer) begin
        timer_flagged <= timer_flagged | line_bad;
        timer_judge <= 1'b0;
      end
      if (timer_active) begin
        timer_count <= timer_count + 16'd1;
      end
      if (timer_running) begin
        timer_column <= timer_column + 8'd1;
        if (timer_column == 8'(LAST_COLUMN)) begin
          timer_running <= 1'b0;
          timer_active <= !timer_final;
        end
      end
    end
  end

  always_comb begin
    assert (line_index <= 8'(LAST_LINE)) else $error("line index beyond the last line");
    assert (!timer_running || timer_active) else $error("timer line running outside a timer sequence");
  end

  // a later line that starts with the timer line of the row whose slot it
  // takes writes the row buffer one clock late, and so does a line that
  // follows a late line on the next clock, so that their writes never meet
  logic late_start;
  logic line_late;
  logic line_late_now;

  assign late_start = (HALF > 1) & fire & (fire_slot == slot_now);
  assign line_late_now = new_line ? (late_start | (line_late & enter_valid)) : line_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_late <= 1'b0;
      enter_late <= 1'b0;
    end else begin
      line_late <= line_late_now;
      enter_late <= pixel_kept & line_late_now;
    end
  end

  // leaving-row read for the pixel in the input register
  assign leave_read = pixel_kept & (row_now >= 8'(WINDOW_SIZE));
  assign leave_address = {slot_back(slot_now, WINDOW_SIZE), column_now[7:1]};
  assign leave_odd = column_now[0];

  // an output word needs the last pixel of its window: cancel the centre
  // event of HALF clocks ago when its line stopped short
  logic [HALF - 1:0] centre_history;
  logic [HALF - 1:0] line_end_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_history <= '0;
      line_end_history <= '0;
    end else begin
      centre_history <= HALF'({centre_history, input_centre});
      line_end_history <= HALF'({line_end_history, pixel_kept & (column_now == 9'(LAST_COLUMN))});
    end
  end

  assign centre_cancel = centre_history[HALF - 1] & !((pixel_kept & (column_now >= 9'(HALF))) | (|line_end_history));

  // entering and centre events, one clock after the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enter_valid <= 1'b0;
      centre_valid <= 1'b0;
    end else begin
      enter_valid <= pixel_kept;
      centre_valid <= input_centre | timer_centre;
    end
  end

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (pixel_kept | timer_event),
    .test_enable (test_enable),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock or negedge rst_n) begin
    if (!rst_n) begin
      enter_column <= '0;
      enter_slot <= '0;
      enter_first_row <= 1'b0;
      enter_leave <= 1'b0;
      centre_column <= '0;
      centre_slot <= '0;
      centre_row <= '0;
      centre_border <= 1'b0;
      centre_flagged <= 1'b0;
      centre_frequency <= 1'b0;
      centre_frame_start <= 1'b0;
      centre_subframe_start <= 1'b0;
      centre_line_start <= 1'b0;
      centre_subframe_end <= 1'b0;
      centre_subframe_complete <= 1'b0;
    end else begin
      enter_column <= column_now[7:0];
      enter_slot <= slot_now;
      enter_first_row <= row_now == 8'd0;
      enter_leave <= row_now >= 8'(WINDOW_SIZE);
      if (input_centre) begin
        centre_column <= column_now[7:0];
        centre_slot <= slot_back(slot_now, HALF);
        centre_row <= input_row;
        centre_border <= (input_row < 8'(HALF)) | (column_now < 9'(HALF)) | (column_now > 9'(LAST_COLUMN - HALF));
        centre_flagged <= flagging_now;
        centre_frequency <= frequency_now;
        centre_frame_start <= frame_subframe & (input_row == 8'd0) & (column_now == 9'd0);
        centre_subframe_start <= (input_row == 8'd0) & (column_now == 9'd0);
        centre_line_start <= column_now == 9'd0;
        centre_subframe_end <= 1'b0;
        centre_subframe_complete <= 1'b0;
      end else begin
        centre_column <= timer_event_column;
        centre_slot <= fire ? fire_slot : timer_slot;
        centre_row <= timer_event_row;
        centre_border <= 1'b1;
        centre_flagged <= timer_event_flagged;
        centre_frequency <= fire & cut ? frequency : timer_frequency;
        centre_frame_start <= (fire & cut ? frame_subframe : timer_frame) & timer_event_start;
        centre_subframe_start <= timer_event_start;
        centre_line_start <= timer_event_column == 8'd0;
        centre_subframe_end <= timer_event_final & (timer_event_column == 8'(LAST_COLUMN));
        centre_subframe_complete <= timer_complete & !timer_dropped & !cut & !timer_event_flagged & timer_event_final & (timer_event_column == 8'(LAST_COLUMN));
      end
    end
  end

endmodule
