module reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        den_valid,
  input  logic [24:0] den,
  output logic [12:0] rec,
  output logic [4:0]  zeros
);

  localparam int STEPS_PER_STAGE = 3;

  logic [2:1] valid;
  logic [3:1] stage_clock;

  // normalized divisor and the first remainder
  logic [10:0] divisor;
  logic [12:0] divisor_triple;
  logic        divisor_minimum;
  logic [4:0]  zero_count [2:1];
  logic [10:0] remainder [2:1];
  logic [5:0]  quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[1], den_valid};
    end
  end

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (den_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clock[1])
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (test_enable),
    .gated_clk   (stage_clock[2])
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (test_enable),
    .gated_clk   (stage_clock[3])
  );

  // normalize
  logic [4:0]  leading_zeros;
  logic [24:0] normalized;
  logic [10:0] mantissa;
  logic [11:0] complement;

  always_comb begin
    leading_zeros = 5'd24;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (den[bit_index]) begin
        leading_zeros = 5'(24 - bit_index);
      end
    end
  end

  assign normalized = den << leading_zeros;
  assign mantissa = normalized[24:14];
  assign complement = 12'd2048 - {1'b0, mantissa};

  always_ff @(posedge stage_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      divisor_triple <= '0;
      divisor_minimum <= 1'b0;
      zero_count[1] <= '0;
      remainder[1] <= '0;
    end else begin
      divisor <= mantissa;
      divisor_triple <= {2'd0, mantissa} + {1'b0, mantissa, 1'b0};
      divisor_minimum <= mantissa == 11'd1024;
      zero_count[1] <= leading_zeros;
      remainder[1] <= complement[10:0];
    end
  end

  // den never falls below the eps floor, so the divisor keeps its leading one
  always_comb begin
    assert (!valid[1] || divisor[10]) else $error("reciprocal divisor is not normalized");
  end

  // radix-4 long division of (2048 - m) * 4096 by m, three digits a stage
  function automatic logic [12:0] divide_step(
    input logic [10:0] partial,
    input logic [10:0] divisor_value,
    input logic [12:0] triple_value
  );
    logic [12:0] scaled;
    logic [13:0] minus_one;
    logic [13:0] minus_two;
    logic [13:0] minus_three;
    scaled = {partial, 2'b00};
    minus_one = {1'b0, scaled} - {3'd0, divisor_value};
    minus_two = {1'b0, scaled} - {2'd0, divisor_value, 1'b0};
    minus_three = {1'b0, scaled} - {1'b0, triple_value};
    if (!minus_three[13]) begin
      return {2'd3, minus_three[10:0]};
    end else if (!minus_two[13]) begin
      return {2'd2, minus_two[10:0]};
    end else if (!minus_one[13]) begin
      return {2'd1, minus_one[10:0]};
    end
    return {2'd0, scaled[10:0]};
  endfunction

  logic [10:0] first_remainder;
  logic [5:0]  first_digits;
  logic [10:0] last_remainder;
  logic [5:0]  last_digits;

  always_comb begin
    logic [12:0] result;
    first_remainder = remainder[1];
    first_digits = '0;
    for (int step = 0; step < STEPS_PER_STAGE; step++) begin
      result = divide_step(first_remainder, divisor, divisor_triple);
      first_digits = {first_digits[3:0], result[12:11]};
      first_remainder = result[10:0];
    end
  end

  logic [10:0] divisor_late;
  logic [12:0] divisor_triple_late;
  logic        divisor_minimum_late;

  always_ff @(posedge stage_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      divisor_late <= '0;
      divisor_triple_late <= '0;
      divisor_minimum_late <= 1'b0;
      zero_count[2] <= '0;
      remainder[2] <= '0;
      quotient <= '0;
    end else begin
      divisor_late <= divisor;
      divisor_triple_late <= divisor_triple;
      divisor_minimum_late <= divisor_minimum;
      zero_count[2] <= zero_count[1];
      remainder[2] <= first_remainder;
      quotient <= first_digits;
    end
  end

  always_comb begin
    logic [12:0] result;
    last_remainder = remainder[2];
    last_digits = '0;
    for (int step = 0; step < STEPS_PER_STAGE; step++) begin
      result = divide_step(last_remainder, divisor_late, divisor_triple_late);
      last_digits = {last_digits[3:0], result[12:11]};
      last_remainder = result[10:0];
    end
  end

  // floor(2**22 / m) is 2048 plus half the quotient, or 4096 for m = 1024
  logic [11:0] full_quotient;

  assign full_quotient = {quotient, last_digits};

  always_ff @(posedge stage_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      rec <= '0;
      zeros <= '0;
    end else begin
      rec <= divisor_minimum_late ? 13'd4096 : {2'b01, full_quotient[11:1]};
      zeros <= zero_count[2];
    end
  end

endmodule
