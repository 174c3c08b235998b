module handshake_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             update,
  input  logic             resend,
  input  logic [WIDTH-1:0] data,
  output logic             request,
  output logic [WIDTH-1:0] hold,
  input  logic             acknowledge
);

  logic acknowledge_sync;
  logic pending;
  logic start;

  // resets to 1 to hold off a new request until an acknowledge from before
  // the reset has dropped
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign start = enable & (pending | resend) & ~request & ~acknowledge_sync;

  // pending transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else begin
      pending <= update | (pending & ~start);
    end
  end

  // four-phase request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // the hold has no reset because the receiver may still be sampling it when
  // this side is reset, and it changes only as a new request is raised
  always_ff @(posedge clk) begin
    if (start) begin
      hold <= data;
    end
  end

endmodule
