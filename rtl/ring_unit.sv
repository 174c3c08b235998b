module ring_unit #(
  parameter logic [7:0] RING_ADDRESS = 8'h21,
  parameter int         WINDOW_SIZE = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,
  output logic                   config_request,
  output paua_tdn_pkg::config_t  config_hold,
  input  logic                   config_acknowledge,
  input  logic                   needs_config,
  input  logic                   status_request,
  input  paua_tdn_pkg::status_t  status_hold,
  output logic                   status_acknowledge,
  output logic                   needs_status
);

  import paua_tdn_pkg::*;

  logic [6:0]  register_address;
  logic [15:0] read_data;
  logic        write_enable;
  logic [15:0] write_data;
  logic        config_write;
  config_t     registers;
  logic        needs_config_sync;
  logic        status_capture;
  status_t     status_copy;

  ring_node #(
    .RING_ADDRESS (RING_ADDRESS)
  ) u_ring_node (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .register_address (register_address),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_data       (write_data)
  );

  register_file #(
    .WINDOW_SIZE (WINDOW_SIZE)
  ) u_register_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .register_address (register_address),
    .write_enable     (write_enable),
    .write_data       (write_data),
    .read_data        (read_data),
    .config_write     (config_write),
    .registers        (registers),
    .status           (status_copy)
  );

  // configuration to the pixel domain
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_needs_config_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (needs_config),
    .sync_out (needs_config_sync)
  );

  handshake_sender #(
    .WIDTH ($bits(config_t))
  ) u_config_sender (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (1'b1),
    .update      (config_write),
    .resend      (needs_config_sync),
    .data        (registers),
    .request     (config_request),
    .hold        (config_hold),
    .acknowledge (config_acknowledge)
  );

  // status from the pixel domain
  handshake_receiver #(
    .WIDTH       ($bits(status_t)),
    .RESET_VALUE ('0)
  ) u_status_receiver (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (status_request),
    .hold        (status_hold),
    .acknowledge (status_acknowledge),
    .capture     (status_capture),
    .data        (status_copy)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      needs_status <= 1'b1;
    end else if (status_capture) begin
      needs_status <= 1'b0;
    end
  end

endmodule
