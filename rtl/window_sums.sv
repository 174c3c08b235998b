module window_sums #(
  parameter int WINDOW_SIZE = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               sum_valid,
  input  logic [7:0]         sum_column,
  input  logic [14:0]        column_a,
  input  logic signed [15:0] column_i,
  input  logic signed [15:0] column_q,
  input  logic [24:0]        column_aa,
  input  logic signed [25:0] column_ai,
  input  logic signed [25:0] column_aq,
  output logic [17:0]        window_a,
  output logic signed [18:0] window_i,
  output logic signed [18:0] window_q,
  output logic [27:0]        window_aa,
  output logic signed [28:0] window_ai,
  output logic signed [28:0] window_aq
);

  typedef struct packed {
    logic [14:0]        a;
    logic signed [15:0] i;
    logic signed [15:0] q;
    logic [24:0]        aa;
    logic signed [25:0] ai;
    logic signed [25:0] aq;
  } column_sums_t;

  logic         window_clock;
  column_sums_t entering;
  column_sums_t leaving;
  column_sums_t recent [WINDOW_SIZE];
  logic         restart;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  assign entering = {column_a, column_i, column_q, column_aa, column_ai, column_aq};

  // the window runs over consecutive columns of one line
  assign restart = sum_column == 8'd0;
  assign leaving = (sum_column >= 8'(WINDOW_SIZE)) ? recent[WINDOW_SIZE - 1] : '0;

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < WINDOW_SIZE; position++) begin
        recent[position] <= '0;
      end
    end else begin
      recent[0] <= entering;
      for (int position = 1; position < WINDOW_SIZE; position++) begin
        recent[position] <= recent[position - 1];
      end
    end
  end

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_a <= '0;
      window_i <= '0;
      window_q <= '0;
      window_aa <= '0;
      window_ai <= '0;
      window_aq <= '0;
    end else if (restart) begin
      window_a <= 18'(entering.a);
      window_i <= 19'($signed(entering.i));
      window_q <= 19'($signed(entering.q));
      window_aa <= 28'(entering.aa);
      window_ai <= 29'($signed(entering.ai));
      window_aq <= 29'($signed(entering.aq));
    end else begin
      window_a <= window_a + 18'(entering.a) - 18'(leaving.a);
      window_i <= window_i + 19'($signed(entering.i)) - 19'($signed(leaving.i));
      window_q <= window_q + 19'($signed(entering.q)) - 19'($signed(leaving.q));
      window_aa <= window_aa + 28'(entering.aa) - 28'(leaving.aa);
      window_ai <= window_ai + 29'($signed(entering.ai)) - 29'($signed(leaving.ai));
      window_aq <= window_aq + 29'($signed(entering.aq)) - 29'($signed(leaving.aq));
    end
  end

endmodule
