module column_statistics (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               enter_valid,
  input  logic [7:0]         enter_column,
  input  logic               enter_first_row,
  input  logic               enter_leave,
  input  logic signed [12:0] pixel_i,
  input  logic signed [12:0] pixel_q,
  input  logic [11:0]        pixel_amplitude,
  input  logic [27:0]        read_word_even,
  input  logic [27:0]        read_word_odd,
  output logic               sum_valid,
  output logic [7:0]         sum_column,
  output logic [14:0]        column_a,
  output logic signed [15:0] column_i,
  output logic signed [15:0] column_q,
  output logic [24:0]        column_aa,
  output logic signed [25:0] column_ai,
  output logic signed [25:0] column_aq
);

  logic [7:3] valid;
  logic [7:3] stage_clock;
  logic       read_enable;
  logic       read_done;
  logic       capture_clock;

  // event stages
  logic [7:0] column [7:3];
  logic       first_row [6:3];
  logic       leave [4:3];

  // entering and leaving pixels
  logic signed [12:0] enter_i [6:4];
  logic signed [12:0] enter_q [6:4];
  logic [11:0]        enter_a [6:4];
  logic signed [12:0] leave_i [6:5];
  logic signed [12:0] leave_q [6:5];
  logic [11:0]        leave_a [6:5];

  // products, truncated by two bits
  logic [21:0]        enter_aa;
  logic signed [22:0] enter_ai;
  logic signed [22:0] enter_aq;
  logic [21:0]        leave_aa;
  logic signed [22:0] leave_ai;
  logic signed [22:0] leave_aq;

  logic [31:0]  stored_data [4];
  logic [127:0] stored;
  logic [127:0] updated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      read_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      valid <= {valid[6:3], enter_valid};
      read_enable <= valid[3] & !first_row[3];
      read_done <= read_enable;
    end
  end

  for (genvar stage = 3; stage <= 7; stage++) begin : g_gate
    if (stage == 3) begin : g_first
      clock_gate u_gate (
        .clk         (clk),
        .enable      (enter_valid),
        .test_enable (test_enable),
        .gated_clk   (stage_clock[stage])
      );
    end else begin : g_next
      clock_gate u_gate (
        .clk         (clk),
        .enable      (valid[stage - 1]),
        .test_enable (test_enable),
        .gated_clk   (stage_clock[stage])
      );
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  // stage 3: event, one clock behind the frame timing
  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      column[3] <= '0;
      first_row[3] <= 1'b0;
      leave[3] <= 1'b0;
    end else begin
      column[3] <= enter_column;
      first_row[3] <= enter_first_row;
      leave[3] <= enter_leave;
    end
  end

  // stage 4: column address at the macro, leaving pixel at the row buffer capture
  always_ff @(posedge stage_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      column[4] <= '0;
      first_row[4] <= 1'b0;
      leave[4] <= 1'b0;
      enter_i[4] <= '0;
      enter_q[4] <= '0;
      enter_a[4] <= '0;
    end else begin
      column[4] <= column[3];
      first_row[4] <= first_row[3];
      leave[4] <= leave[3];
      enter_i[4] <= pixel_i;
      enter_q[4] <= pixel_q;
      enter_a[4] <= pixel_amplitude;
    end
  end

  // stage 5: leaving pixel and its amplitude, zero above row 0
  logic [27:0] leave_word;
  logic [11:0] leave_magnitude_i;
  logic [11:0] leave_magnitude_q;
  logic [12:0] leave_magnitude_sum;

  assign leave_word = leave[4] ? (column[4][0] ? read_word_odd : read_word_even) : 28'd0;
  assign leave_magnitude_i = leave_word[25] ? 12'(-$signed(leave_word[25:13])) : leave_word[24:13];
  assign leave_magnitude_q = leave_word[12] ? 12'(-$signed(leave_word[12:0])) : leave_word[11:0];
  assign leave_magnitude_sum = {1'b0, leave_magnitude_i} + {1'b0, leave_magnitude_q};

  always_ff @(posedge stage_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      column[5] <= '0;
      first_row[5] <= 1'b0;
      enter_i[5] <= '0;
      enter_q[5] <= '0;
      enter_a[5] <= '0;
      leave_i[5] <= '0;
      leave_q[5] <= '0;
      leave_a[5] <= '0;
    end else begin
      column[5] <= column[4];
      first_row[5] <= first_row[4];
      enter_i[5] <= enter_i[4];
      enter_q[5] <= enter_q[4];
      enter_a[5] <= enter_a[4];
      leave_i[5] <= $signed(leave_word[25:13]);
      leave_q[5] <= $signed(leave_word[12:0]);
      leave_a[5] <= leave_magnitude_sum[12:1];
    end
  end

  // stage 6: products
  logic [23:0]        square_enter;
  logic signed [25:0] cross_enter_i;
  logic signed [25:0] cross_enter_q;
  logic [23:0]        square_leave;
  logic signed [25:0] cross_leave_i;
  logic signed [25:0] cross_leave_q;

  squarer #(
    .WIDTH (12)
  ) u_square_enter (
    .value  (enter_a[5]),
    .square (square_enter)
  );

  assign cross_enter_i = $signed({1'b0, enter_a[5]}) * enter_i[5];
  assign cross_enter_q = $signed({1'b0, enter_a[5]}) * enter_q[5];
  squarer #(
    .WIDTH (12)
  ) u_square_leave (
    .value  (leave_a[5]),
    .square (square_leave)
  );

  assign cross_leave_i = $signed({1'b0, leave_a[5]}) * leave_i[5];
  assign cross_leave_q = $signed({1'b0, leave_a[5]}) * leave_q[5];

  always_ff @(posedge stage_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      column[6] <= '0;
      first_row[6] <= 1'b0;
      enter_aa <= '0;
      enter_ai <= '0;
      enter_aq <= '0;
      leave_aa <= '0;
      leave_ai <= '0;
      leave_aq <= '0;
      enter_i[6] <= '0;
      enter_q[6] <= '0;
      enter_a[6] <= '0;
      leave_i[6] <= '0;
      leave_q[6] <= '0;
      leave_a[6] <= '0;
    end else begin
      column[6] <= column[5];
      first_row[6] <= first_row[5];
      enter_aa <= square_enter[23:2];
      enter_ai <= cross_enter_i[24:2];
      enter_aq <= cross_enter_q[24:2];
      leave_aa <= square_leave[23:2];
      leave_ai <= cross_leave_i[24:2];
      leave_aq <= cross_leave_q[24:2];
      enter_i[6] <= enter_i[5];
      enter_q[6] <= enter_q[5];
      enter_a[6] <= enter_a[5];
      leave_i[6] <= leave_i[5];
      leave_q[6] <= leave_q[5];
      leave_a[6] <= leave_a[5];
    end
  end

  // column words, read on port B at stage 4 and written on port A at stage 7
  for (genvar part = 0; part < 4; part++) begin : g_macro
    sram_2p_256x32 u_sram (
      .clk           (clk),
      .write_enable  (valid[7]),
      .write_address (column[7]),
      .write_data    (updated[32 * part +: 32]),
      .read_enable   (read_enable),
      .read_address  (column[4]),
      .read_data     (stored_data[part])
    );

    always_ff @(posedge capture_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored[32 * part +: 32] <= '0;
      end else begin
        stored[32 * part +: 32] <= stored_data[part];
      end
    end
  end

  // stage 7: add the entering row and drop the leaving one; row 0 starts from zero
  logic [127:0]       previous;
  logic [14:0]        next_a;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic [24:0]        next_aa;
  logic signed [25:0] next_ai;
  logic signed [25:0] next_aq;

  assign previous = first_row[6] ? 128'd0 : stored;
  assign next_a = previous[14:0] + 15'(enter_a[6]) - 15'(leave_a[6]);
  assign next_i = $signed(previous[30:15]) + 16'(enter_i[6]) - 16'(leave_i[6]);
  assign next_q = $signed(previous[46:31]) + 16'(enter_q[6]) - 16'(leave_q[6]);
  assign next_aa = previous[71:47] + 25'(enter_aa) - 25'(leave_aa);
  assign next_ai = $signed(previous[97:72]) + 26'(enter_ai) - 26'(leave_ai);
  assign next_aq = $signed(previous[123:98]) + 26'(enter_aq) - 26'(leave_aq);

  always_ff @(posedge stage_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      column[7] <= '0;
      column_a <= '0;
      column_i <= '0;
      column_q <= '0;
      column_aa <= '0;
      column_ai <= '0;
      column_aq <= '0;
    end else begin
      column[7] <= column[6];
      column_a <= next_a;
      column_i <= next_i;
      column_q <= next_q;
      column_aa <= next_aa;
      column_ai <= next_ai;
      column_aq <= next_aq;
    end
  end

  assign updated = {4'd0, column_aq, column_ai, column_aa, column_q, column_i, column_a};
  assign sum_valid = valid[7];
  assign sum_column = column[7];

endmodule
