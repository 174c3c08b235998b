module front_end (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               tap_valid,
  input  logic               tap_frame_start,
  input  logic               tap_subframe_start,
  input  logic               tap_line_start,
  input  logic [11:0]        tap_0,
  input  logic [11:0]        tap_1,
  input  logic [11:0]        tap_2,
  input  logic [11:0]        tap_3,
  input  logic [12:0]        motion_limit,
  input  logic [11:0]        sat_level,
  output logic               input_valid,
  output logic               input_frame_start,
  output logic               input_subframe_start,
  output logic               input_line_start,
  output logic signed [12:0] pixel_i,
  output logic signed [12:0] pixel_q,
  output logic [11:0]        pixel_amplitude,
  output logic               pixel_motion,
  output logic               pixel_saturated
);

  logic [11:0]        tap_register [4];
  logic               difference_valid;
  logic               difference_clock;
  logic               result_clock;
  logic signed [12:0] difference_i;
  logic signed [12:0] difference_q;
  logic signed [13:0] residual;
  logic [11:0]        largest_tap;

  logic [12:0]        sum_even;
  logic [12:0]        sum_odd;
  logic [11:0]        larger_even;
  logic [11:0]        larger_odd;
  logic [11:0]        magnitude_i;
  logic [11:0]        magnitude_q;
  logic [12:0]        magnitude_sum;
  logic [12:0]        residual_magnitude;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_frame_start <= 1'b0;
      input_subframe_start <= 1'b0;
      input_line_start <= 1'b0;
      tap_register[0] <= '0;
      tap_register[1] <= '0;
      tap_register[2] <= '0;
      tap_register[3] <= '0;
    end else begin
      input_valid <= tap_valid;
      input_frame_start <= tap_frame_start;
      input_subframe_start <= tap_subframe_start;
      input_line_start <= tap_line_start;
      tap_register[0] <= tap_0;
      tap_register[1] <= tap_1;
      tap_register[2] <= tap_2;
      tap_register[3] <= tap_3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= input_valid;
    end
  end

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_enable),
    .gated_clk   (difference_clock)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  // tap differences and the largest tap
  assign sum_even = {1'b0, tap_register[0]} + {1'b0, tap_register[2]};
  assign sum_odd = {1'b0, tap_register[1]} + {1'b0, tap_register[3]};
  assign larger_even = (tap_register[0] > tap_register[2]) ? tap_register[0] : tap_register[2];
  assign larger_odd = (tap_register[1] > tap_register[3]) ? tap_register[1] : tap_register[3];

  always_ff @(posedge difference_clock or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
      residual <= '0;
      largest_tap <= '0;
    end else begin
      difference_i <= $signed({1'b0, tap_register[0]}) - $signed({1'b0, tap_register[2]});
      difference_q <= $signed({1'b0, tap_register[1]}) - $signed({1'b0, tap_register[3]});
      residual <= $signed({1'b0, sum_even}) - $signed({1'b0, sum_odd});
      largest_tap <= (larger_even > larger_odd) ? larger_even : larger_odd;
    end
  end

  // amplitude, motion and saturation
  assign magnitude_i = difference_i[12] ? 12'(-difference_i) : difference_i[11:0];
  assign magnitude_q = difference_q[12] ? 12'(-difference_q) : difference_q[11:0];
  assign magnitude_sum = {1'b0, magnitude_i} + {1'b0, magnitude_q};
  assign residual_magnitude = residual[13] ? 13'(-residual) : residual[12:0];

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel_i <= '0;
      pixel_q <= '0;
      pixel_amplitude <= '0;
      pixel_motion <= 1'b0;
      pixel_saturated <= 1'b0;
    end else begin
      pixel_i <= difference_i;
      pixel_q <= difference_q;
      pixel_amplitude <= magnitude_sum[12:1];
      pixel_motion <= residual_magnitude > motion_limit;
      pixel_saturated <= largest_tap >= sat_level;
    end
  end

endmodule
