module flying_test (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               mean_valid,
  input  logic               border,
  input  logic signed [12:0] centre_i,
  input  logic signed [12:0] centre_q,
  input  logic [15:0]        mean_a,
  input  logic signed [17:0] mean_i,
  input  logic signed [17:0] mean_q,
  input  logic [7:0]         fly_gain,
  output logic               flying
);

  logic        deviation_valid;
  logic        deviation_clock;
  logic        result_clock;
  logic        interior;
  logic [18:0] deviation_i;
  logic [18:0] deviation_q;
  logic [19:0] threshold;

  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic [23:0]        scaled_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deviation_valid <= 1'b0;
    end else begin
      deviation_valid <= mean_valid;
    end
  end

  clock_gate u_deviation_gate (
    .clk         (clk),
    .enable      (mean_valid),
    .test_enable (test_enable),
    .gated_clk   (deviation_clock)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (deviation_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  // distance of the raw centre from the window mean, and the threshold
  assign difference_i = 19'($signed({centre_i, 4'd0})) - 19'(mean_i);
  assign difference_q = 19'($signed({centre_q, 4'd0})) - 19'(mean_q);
  assign scaled_mean = mean_a * fly_gain;

  always_ff @(posedge deviation_clock or negedge rst_n) begin
    if (!rst_n) begin
      interior <= 1'b0;
      deviation_i <= '0;
      deviation_q <= '0;
      threshold <= '0;
    end else begin
      interior <= !border;
      deviation_i <= difference_i[18] ? 19'(-difference_i) : difference_i;
      deviation_q <= difference_q[18] ? 19'(-difference_q) : difference_q;
      threshold <= scaled_mean[23:4];
    end
  end

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      flying <= 1'b0;
    end else begin
      flying <= interior & (({1'b0, deviation_i} + {1'b0, deviation_q}) > threshold);
    end
  end

endmodule
