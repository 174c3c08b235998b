module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               filtered_valid,
  input  logic signed [17:0] filtered_i,
  input  logic signed [17:0] filtered_q,
  output logic [11:0]        phase
);

  localparam int STAGES = 6;
  localparam int STEPS_PER_STAGE = 2;

  typedef struct packed {
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic [15:0]        z;
  } vector_t;

  // sum of the angles atan(2**-i) of one stage's steps, in 1/65,536 turn,
  // each added or subtracted
  function automatic logic [15:0] angle_sum(input int stage, input int directions);
    logic [15:0] sum;
    logic [15:0] angle;
    sum = '0;
    for (int step = 0; step < STEPS_PER_STAGE; step++) begin
      case (STEPS_PER_STAGE * (stage - 1) + step)
        0:       angle = 16'd8192;
        1:       angle = 16'd4836;
        2:       angle = 16'd2555;
        3:       angle = 16'd1297;
        4:       angle = 16'd651;
        5:       angle = 16'd326;
        6:       angle = 16'd163;
        7:       angle = 16'd81;
        8:       angle = 16'd41;
        9:       angle = 16'd20;
        10:      angle = 16'd10;
        default: angle = 16'd5;
      endcase
      if (directions[step]) begin
        sum = sum + angle;
      end else begin
        sum = sum - angle;
      end
    end
    return sum;
  endfunction

  logic [STAGES:1] valid;
  logic [STAGES:1] stage_clock;
  logic [$bits(vector_t) - 1:0] vector [STAGES:1];
  vector_t         last;
  vector_t         start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES - 1:1], filtered_valid};
    end
  end

  // a left half-plane vector is turned by half a turn; the phase is rounded
  // to 12 bits by starting z at 8, and wraps modulo one turn
  assign start.x = filtered_i[17] ? -20'(filtered_i) : 20'(filtered_i);
  assign start.y = filtered_i[17] ? -20'(filtered_q) : 20'(filtered_q);
  assign start.z = filtered_i[17] ? 16'd32776 : 16'd8;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    vector_t                    incoming;
    vector_t                    outgoing;
    logic [STEPS_PER_STAGE - 1:0] directions;
    logic [15:0]                z_option [2 ** STEPS_PER_STAGE];

    if (stage == 1) begin : g_first
      clock_gate u_gate (
        .clk         (clk),
        .enable      (filtered_valid),
        .test_enable (test_enable),
        .gated_clk   (stage_clock[stage])
      );
      assign incoming = start;
    end else begin : g_next
      clock_gate u_gate (
        .clk         (clk),
        .enable      (valid[stage - 1]),
        .test_enable (test_enable),
        .gated_clk   (stage_clock[stage])
      );
      assign incoming = vector[stage - 1];
    end

    // x and y rotate step by step; z adds the angles of all the stage's
    // steps at once, chosen from precomputed sums to keep it off the y chain
    always_comb begin
      logic signed [19:0] x;
      logic signed [19:0] y;
      logic signed [19:0] x_shifted;
      logic signed [19:0] y_shifted;
      x = incoming.x;
      y = incoming.y;
      for (int step = 0; step < STEPS_PER_STAGE; step++) begin
        x_shifted = x >>> (STEPS_PER_STAGE * (stage - 1) + step);
        y_shifted = y >>> (STEPS_PER_STAGE * (stage - 1) + step);
        directions[step] = !y[19];
        if (directions[step]) begin
          x = x + y_shifted;
          y = y - x_shifted;
        end else begin
          x = x - y_shifted;
          y = y + x_shifted;
        end
      end
      for (int option = 0; option < 2 ** STEPS_PER_STAGE; option++) begin
        z_option[option] = incoming.z + angle_sum(stage, option);
      end
      outgoing.x = x;
      outgoing.y = y;
      outgoing.z = z_option[directions];
    end

    always_ff @(posedge stage_clock[stage] or negedge rst_n) begin
      if (!rst_n) begin
        vector[stage] <= '0;
      end else begin
        vector[stage] <= outgoing;
      end
    end
  end

  assign last = vector[STAGES];
  assign phase = last.z[15:4];

endmodule
