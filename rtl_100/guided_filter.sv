module guided_filter #(
  parameter int WINDOW_SIZE = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               window_valid,
  input  logic               border,
  input  logic signed [12:0] centre_i,
  input  logic signed [12:0] centre_q,
  input  logic [11:0]        centre_amplitude,
  input  logic [17:0]        window_a,
  input  logic signed [18:0] window_i,
  input  logic signed [18:0] window_q,
  input  logic [27:0]        window_aa,
  input  logic signed [28:0] window_ai,
  input  logic signed [28:0] window_aq,
  input  logic [15:0]        eps,
  input  logic [7:0]         fly_gain,
  output logic signed [17:0] filtered_i,
  output logic signed [17:0] filtered_q,
  output logic               flying
);

  // Stages are numbered from the window sums at stage 8; the filtered
  // I and Q leave at stage 19.
  localparam int MEAN_FACTOR = (WINDOW_SIZE == 3) ? 116508 : ((WINDOW_SIZE == 5) ? 41943 : 21400);
  localparam int DIGITS = 18;
  localparam logic [4:0] EPS_FLOOR = 5'd16;
  localparam int REC_SPLIT = 7;

  // 2**20 / N in canonical signed digits, six shifted terms for each mean
  function automatic int factor_digit(input int position);
    int rest;
    int digit;
    rest = MEAN_FACTOR;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - rest % 4;
        rest = rest - digit;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  // sum of the shifted terms of one sign; the two sums are subtracted a
  // stage later, so that no term is negated inside the adder tree
  function automatic logic signed [47:0] scale_part(input logic signed [29:0] value, input int sign);
    logic signed [47:0] sum;
    sum = '0;
    for (int position = 0; position < DIGITS; position++) begin
      if (factor_digit(position) == sign) begin
        sum = sum + (48'(value) <<< position);
      end
    end
    return sum;
  endfunction

  logic [19:9] valid;
  logic [19:9] stage_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[18:9], window_valid};
    end
  end

  for (genvar stage = 9; stage <= 19; stage++) begin : g_gate
    if (stage == 9) begin : g_first
      clock_gate u_gate (
        .clk         (clk),
        .enable      (window_valid),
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

  // stage 9: positive and negative parts of the constant products
  logic signed [47:0] part_a [2];
  logic signed [47:0] part_i [2];
  logic signed [47:0] part_q [2];
  logic signed [47:0] part_aa [2];
  logic signed [47:0] part_ai [2];
  logic signed [47:0] part_aq [2];
  logic               border_9;
  logic signed [12:0] centre_i_9;
  logic signed [12:0] centre_q_9;
  logic [11:0]        centre_a_9;

  always_ff @(posedge stage_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      border_9 <= 1'b0;
      centre_i_9 <= '0;
      centre_q_9 <= '0;
      centre_a_9 <= '0;
      for (int sign = 0; sign < 2; sign++) begin
        part_a[sign] <= '0;
        part_i[sign] <= '0;
        part_q[sign] <= '0;
        part_aa[sign] <= '0;
        part_ai[sign] <= '0;
        part_aq[sign] <= '0;
      end
    end else begin
      border_9 <= border;
      centre_i_9 <= centre_i;
      centre_q_9 <= centre_q;
      centre_a_9 <= centre_amplitude;
      for (int sign = 0; sign < 2; sign++) begin
        part_a[sign] <= scale_part(30'(window_a), 1 - 2 * sign);
        part_i[sign] <= scale_part(30'(window_i), 1 - 2 * sign);
        part_q[sign] <= scale_part(30'(window_q), 1 - 2 * sign);
        part_aa[sign] <= scale_part(30'(window_aa), 1 - 2 * sign);
        part_ai[sign] <= scale_part(30'(window_ai), 1 - 2 * sign);
        part_aq[sign] <= scale_part(30'(window_aq), 1 - 2 * sign);
      end
    end
  end

  // stage 10: means; a border pixel takes its own I and Q as the mean
  logic signed [47:0] product_a;
  logic signed [47:0] product_i;
  logic signed [47:0] product_q;
  logic signed [47:0] product_aa;
  logic signed [47:0] product_ai;
  logic signed [47:0] product_aq;
  logic               border_10;
  logic signed [12:0] centre_i_10;
  logic signed [12:0] centre_q_10;
  logic [11:0]        centre_a_10;
  logic [15:0]        mean_a;
  logic signed [17:0] mean_i;
  logic signed [17:0] mean_q;
  logic [23:0]        mean_aa;
  logic signed [24:0] mean_ai;
  logic signed [24:0] mean_aq;

  assign product_a = part_a[0] - part_a[1];
  assign product_i = part_i[0] - part_i[1];
  assign product_q = part_q[0] - part_q[1];
  assign product_aa = part_aa[0] - part_aa[1];
  assign product_ai = part_ai[0] - part_ai[1];
  assign product_aq = part_aq[0] - part_aq[1];

  always_ff @(posedge stage_clock[10] or negedge rst_n) begin
    if (!rst_n) begin
      border_10 <= 1'b0;
      centre_i_10 <= '0;
      centre_q_10 <= '0;
      centre_a_10 <= '0;
      mean_a <= '0;
      mean_i <= '0;
      mean_q <= '0;
      mean_aa <= '0;
      mean_ai <= '0;
      mean_aq <= '0;
    end else begin
      border_10 <= border_9;
      centre_i_10 <= centre_i_9;
      centre_q_10 <= centre_q_9;
      centre_a_10 <= centre_a_9;
      mean_a <= product_a[31:16];
      mean_i <= border_9 ? 18'($signed({centre_i_9, 4'd0})) : product_i[33:16];
      mean_q <= border_9 ? 18'($signed({centre_q_9, 4'd0})) : product_q[33:16];
      mean_aa <= product_aa[41:18];
      mean_ai <= product_ai[42:18];
      mean_aq <= product_aq[42:18];
    end
  end

  logic flying_12;

  flying_test u_flying (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .mean_valid  (valid[10]),
    .border      (border_10),
    .centre_i    (centre_i_10),
    .centre_q    (centre_q_10),
    .mean_a      (mean_a),
    .mean_i      (mean_i),
    .mean_q      (mean_q),
    .fly_gain    (fly_gain),
    .flying      (flying_12)
  );

  // stage 11: products of the means
  logic [31:0]        square_a;
  logic [31:0]        square_a_11;
  logic signed [33:0] cross_i;
  logic signed [33:0] cross_q;
  logic [23:0]        mean_aa_11;
  logic signed [24:0] mean_ai_11;
  logic signed [24:0] mean_aq_11;
  logic signed [17:0] mean_i_late [18:11];
  logic signed [17:0] mean_q_late [18:11];
  logic signed [16:0] offset_a [17:11];
  logic               border_late [16:11];

  squarer #(
    .WIDTH (16)
  ) u_square (
    .value  (mean_a),
    .square (square_a)
  );

  always_ff @(posedge stage_clock[11] or negedge rst_n) begin
    if (!rst_n) begin
      border_late[11] <= 1'b0;
      mean_i_late[11] <= '0;
      mean_q_late[11] <= '0;
      offset_a[11] <= '0;
      square_a_11 <= '0;
      cross_i <= '0;
      cross_q <= '0;
      mean_aa_11 <= '0;
      mean_ai_11 <= '0;
      mean_aq_11 <= '0;
    end else begin
      border_late[11] <= border_10;
      mean_i_late[11] <= mean_i;
      mean_q_late[11] <= mean_q;
      offset_a[11] <= $signed({1'b0, centre_a_10, 4'd0}) - $signed({1'b0, mean_a});
      square_a_11 <= square_a;
      cross_i <= $signed({1'b0, mean_a}) * mean_i;
      cross_q <= $signed({1'b0, mean_a}) * mean_q;
      mean_aa_11 <= mean_aa;
      mean_ai_11 <= mean_ai;
      mean_aq_11 <= mean_aq;
    end
  end

  // stage 12: variance, covariance and the regularized denominator
  logic signed [25:0] variance;
  logic [24:0]        eps_floored;
  logic [24:0]        den;
  logic signed [26:0] covariance_i [15:12];
  logic signed [26:0] covariance_q [15:12];

  assign variance = $signed({2'd0, mean_aa_11}) - $signed({2'd0, square_a_11[31:8]});
  assign eps_floored = (eps < 16'(EPS_FLOOR)) ? 25'(EPS_FLOOR) : 25'(eps);

  always_ff @(posedge stage_clock[12] or negedge rst_n) begin
    if (!rst_n) begin
      border_late[12] <= 1'b0;
      mean_i_late[12] <= '0;
      mean_q_late[12] <= '0;
      offset_a[12] <= '0;
      den <= '0;
      covariance_i[12] <= '0;
      covariance_q[12] <= '0;
    end else begin
      border_late[12] <= border_late[11];
      mean_i_late[12] <= mean_i_late[11];
      mean_q_late[12] <= mean_q_late[11];
      offset_a[12] <= offset_a[11];
      den <= (variance[25] ? 25'd0 : variance[24:0]) + eps_floored;
      covariance_i[12] <= 27'(mean_ai_11) - 27'($signed(cross_i[33:8]));
      covariance_q[12] <= 27'(mean_aq_11) - 27'($signed(cross_q[33:8]));
    end
  end

  // den never falls below the eps floor
  always_comb begin
    assert (!valid[12] || (den >= 25'(EPS_FLOOR))) else $error("denominator below the eps floor");
  end

  // stages 13 to 15: reciprocal of the denominator
  logic [12:0] rec;
  logic [4:0]  zeros;

  reciprocal u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .den_valid   (valid[12]),
    .den         (den),
    .rec         (rec),
    .zeros       (zeros)
  );

  for (genvar stage = 13; stage <= 15; stage++) begin : g_wait
    always_ff @(posedge stage_clock[stage] or negedge rst_n) begin
      if (!rst_n) begin
        border_late[stage] <= 1'b0;
        mean_i_late[stage] <= '0;
        mean_q_late[stage] <= '0;
        offset_a[stage] <= '0;
        covariance_i[stage] <= '0;
        covariance_q[stage] <= '0;
      end else begin
        border_late[stage] <= border_late[stage - 1];
        mean_i_late[stage] <= mean_i_late[stage - 1];
        mean_q_late[stage] <= mean_q_late[stage - 1];
        offset_a[stage] <= offset_a[stage - 1];
        covariance_i[stage] <= covariance_i[stage - 1];
        covariance_q[stage] <= covariance_q[stage - 1];
      end
    end
  end

  // stage 16: gain products in two parts, split at bit REC_SPLIT of rec so
  // that each multiplier sums half the partial products
  logic signed [39-REC_SPLIT:0] gain_high_i;
  logic signed [39-REC_SPLIT:0] gain_high_q;
  logic signed [26+REC_SPLIT:0] gain_low_i;
  logic signed [26+REC_SPLIT:0] gain_low_q;
  logic [4:0]                   gain_shift;

  always_ff @(posedge stage_clock[16] or negedge rst_n) begin
    if (!rst_n) begin
      border_late[16] <= 1'b0;
      mean_i_late[16] <= '0;
      mean_q_late[16] <= '0;
      offset_a[16] <= '0;
      gain_high_i <= '0;
      gain_high_q <= '0;
      gain_low_i <= '0;
      gain_low_q <= '0;
      gain_shift <= '0;
    end else begin
      border_late[16] <= border_late[15];
      mean_i_late[16] <= mean_i_late[15];
      mean_q_late[16] <= mean_q_late[15];
      offset_a[16] <= offset_a[15];
      gain_high_i <= covariance_i[15] * $signed({1'b0, rec[12:REC_SPLIT]});
      gain_high_q <= covariance_q[15] * $signed({1'b0, rec[12:REC_SPLIT]});
      gain_low_i <= covariance_i[15] * $signed({1'b0, rec[REC_SPLIT-1:0]});
      gain_low_q <= covariance_q[15] * $signed({1'b0, rec[REC_SPLIT-1:0]});
      gain_shift <= 5'd24 - zeros;
    end
  end

  // stage 17: parts added, shifted and saturated to 16 bits; zero on the border
  function automatic logic signed [15:0] saturate_gain(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'sd32767;
    end else if (value < -40'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [39:0] gain_product_i;
  logic signed [39:0] gain_product_q;
  logic signed [39:0] gain_shifted_i;
  logic signed [39:0] gain_shifted_q;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  assign gain_product_i = (40'(gain_high_i) <<< REC_SPLIT) + 40'(gain_low_i);
  assign gain_product_q = (40'(gain_high_q) <<< REC_SPLIT) + 40'(gain_low_q);
  assign gain_shifted_i = gain_product_i >>> gain_shift;
  assign gain_shifted_q = gain_product_q >>> gain_shift;

  always_ff @(posedge stage_clock[17] or negedge rst_n) begin
    if (!rst_n) begin
      mean_i_late[17] <= '0;
      mean_q_late[17] <= '0;
      offset_a[17] <= '0;
      gain_i <= '0;
      gain_q <= '0;
    end else begin
      mean_i_late[17] <= mean_i_late[16];
      mean_q_late[17] <= mean_q_late[16];
      offset_a[17] <= offset_a[16];
      gain_i <= border_late[16] ? 16'sd0 : saturate_gain(gain_shifted_i);
      gain_q <= border_late[16] ? 16'sd0 : saturate_gain(gain_shifted_q);
    end
  end

  // stage 18: gain times the amplitude offset
  logic signed [32:0] correction_i;
  logic signed [32:0] correction_q;

  always_ff @(posedge stage_clock[18] or negedge rst_n) begin
    if (!rst_n) begin
      mean_i_late[18] <= '0;
      mean_q_late[18] <= '0;
      correction_i <= '0;
      correction_q <= '0;
    end else begin
      mean_i_late[18] <= mean_i_late[17];
      mean_q_late[18] <= mean_q_late[17];
      correction_i <= gain_i * offset_a[17];
      correction_q <= gain_q * offset_a[17];
    end
  end

  // stage 19: filtered I and Q, saturated to 18 bits
  function automatic logic signed [17:0] saturate_filtered(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'sd131071;
    end else if (value < -22'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  logic signed [21:0] sum_i;
  logic signed [21:0] sum_q;

  assign sum_i = 22'(mean_i_late[18]) + 22'($signed(correction_i[32:12]));
  assign sum_q = 22'(mean_q_late[18]) + 22'($signed(correction_q[32:12]));

  always_ff @(posedge stage_clock[19] or negedge rst_n) begin
    if (!rst_n) begin
      filtered_i <= '0;
      filtered_q <= '0;
    end else begin
      filtered_i <= saturate_filtered(sum_i);
      filtered_q <= saturate_filtered(sum_q);
    end
  end

  // flying flag, from stage 12 to the filtered output
  logic flying_late [19:13];

  always_ff @(posedge stage_clock[13] or negedge rst_n) begin
    if (!rst_n) begin
      flying_late[13] <= 1'b0;
    end else begin
      flying_late[13] <= flying_12;
    end
  end

  for (genvar stage = 14; stage <= 19; stage++) begin : g_flying
    always_ff @(posedge stage_clock[stage] or negedge rst_n) begin
      if (!rst_n) begin
        flying_late[stage] <= 1'b0;
      end else begin
        flying_late[stage] <= flying_late[stage - 1];
      end
    end
  end

  assign flying = flying_late[19];

endmodule
