module pixel_config (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   config_request,
  input  paua_tdn_pkg::config_t  config_hold,
  output logic                   config_acknowledge,
  output logic                   needs_config,
  input  logic                   frame_accepted,
  output paua_tdn_pkg::config_t  active_config,
  output logic                   configured,
  input  paua_tdn_pkg::status_t  status,
  output logic                   status_request,
  output paua_tdn_pkg::status_t  status_hold,
  input  logic                   status_acknowledge,
  input  logic                   needs_status
);

  import paua_tdn_pkg::*;

  logic    config_capture;
  config_t shadow;
  logic    first_apply;
  logic    needs_status_sync;
  logic    status_changed;

  // configuration from the ring domain
  handshake_receiver #(
    .WIDTH       ($bits(config_t)),
    .RESET_VALUE (CONFIG_DEFAULT)
  ) u_config_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (config_request),
    .hold        (config_hold),
    .acknowledge (config_acknowledge),
    .capture     (config_capture),
    .data        (shadow)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      needs_config <= 1'b1;
    end else if (config_capture) begin
      needs_config <= 1'b0;
    end
  end

  // apply at the frame mark
  // the first set after a reset applies at once, because no frame runs until it has arrived
  assign first_apply = ~needs_config & ~configured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
      active_config <= CONFIG_DEFAULT;
    end else begin
      if (first_apply) begin
        configured <= 1'b1;
      end
      if (first_apply || frame_accepted) begin
        active_config <= shadow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_accepted) begin
      assert (configured) else $error("frame accepted before a configuration arrived");
    end
  end

  // status to the ring domain
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_needs_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (needs_status),
    .sync_out (needs_status_sync)
  );

  assign status_changed = status != status_hold;

  // status waits for the configuration after a reset, which takes longer than
  // any capture the ring side began before the reset and keeps the hold steady under it
  handshake_sender #(
    .WIDTH ($bits(status_t))
  ) u_status_sender (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (configured),
    .update      (1'b0),
    .resend      (status_changed | needs_status_sync),
    .data        (status),
    .request     (status_request),
    .hold        (status_hold),
    .acknowledge (status_acknowledge)
  );

endmodule
