module output_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        result_valid,
  input  logic        result_frame_start,
  input  logic        result_subframe_start,
  input  logic        result_line_start,
  input  logic        result_flagged,
  input  logic [31:0] result_history,
  input  logic [1:0]  result_turns,
  input  logic [11:0] result_residual,
  input  logic [7:0]  result_amplitude,
  input  logic        result_motion,
  input  logic        result_flying,
  input  logic        result_saturated,
  output logic        depth_valid,
  output logic        depth_frame_start,
  output logic        depth_subframe_start,
  output logic        depth_line_start,
  output logic [31:0] depth_data
);

  logic [1:0]  age0;
  logic [1:0]  age1;
  logic [16:0] scaled_residual;
  logic        word_clk;
  logic        word_valid;
  logic        word_frame_start;
  logic        word_subframe_start;
  logic        word_line_start;
  logic [13:0] word_coarse;
  logic [8:0]  word_correction;
  logic [7:0]  word_amplitude;
  logic [3:0]  word_confidence;
  logic [1:0]  word_age;
  logic        word_motion;
  logic        word_flying;
  logic        word_saturated;
  logic        word_invalid;
  logic [13:0] depth;
  logic        port_clk;

  // unwrap correction
  assign age0 = result_history[25:24];
  assign age1 = result_history[27:26];
  assign scaled_residual = {result_residual, 5'b00000} - {{5{result_residual[11]}}, result_residual};

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  // marks on the free clock, so that they fall with depth_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      depth_valid <= 1'b0;
      depth_frame_start <= 1'b0;
      depth_subframe_start <= 1'b0;
      depth_line_start <= 1'b0;
    end else begin
      word_valid <= result_valid;
      depth_valid <= word_valid;
      depth_frame_start <= word_valid && word_frame_start;
      depth_subframe_start <= word_valid && word_subframe_start;
      depth_line_start <= word_valid && word_line_start;
    end
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_frame_start <= 1'b0;
      word_subframe_start <= 1'b0;
      word_line_start <= 1'b0;
      word_coarse <= '0;
      word_correction <= '0;
      word_amplitude <= '0;
      word_confidence <= '0;
      word_age <= '0;
      word_motion <= 1'b0;
      word_flying <= 1'b0;
      word_saturated <= 1'b0;
      word_invalid <= 1'b0;
    end else begin
      word_frame_start <= result_frame_start;
      word_subframe_start <= result_subframe_start;
      word_line_start <= result_line_start;
      word_coarse <= {result_turns, result_history[11:0]};
      word_correction <= scaled_residual[16:8];
      word_amplitude <= result_amplitude;
      word_confidence <= result_history[31:28];
      word_age <= (age0 < age1) ? age0 : age1;
      word_motion <= result_motion;
      word_flying <= result_flying;
      word_saturated <= result_saturated;
      word_invalid <= result_flagged || age0 == 2'd0 || age1 == 2'd0;
    end
  end

  // depth ports
  assign depth = word_coarse - {{5{word_correction[8]}}, word_correction};

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_data <= '0;
    end else begin
      depth_data <= {word_invalid ? 14'd0 : depth, word_amplitude, word_confidence, word_age, word_motion, word_flying, word_saturated, word_invalid};
    end
  end

endmodule
