module handshake_receiver #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic [WIDTH-1:0] hold,
  output logic             acknowledge,
  output logic             capture,
  output logic [WIDTH-1:0] data
);

  logic request_sync;

  // request and acknowledge reset to 1, which acknowledges a request that is
  // up at the reset without taking its data (the needs flag set by the same
  // reset repeats the transfer)
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // held data, sampled only under the synchronized request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= RESET_VALUE;
    end else if (capture) begin
      data <= hold;
    end
  end

endmodule
