module paua_tdn
  import paua_tdn_pkg::*;
#(
  parameter int         WINDOW_SIZE = 3,
  parameter logic [7:0] RING_ADDRESS = 8'h21
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        tap_valid,
  input  logic        tap_frame_start,
  input  logic        tap_subframe_start,
  input  logic        tap_line_start,
  input  logic [11:0] tap_0,
  input  logic [11:0] tap_1,
  input  logic [11:0] tap_2,
  input  logic [11:0] tap_3,
  output logic        depth_valid,
  output logic        depth_frame_start,
  output logic        depth_subframe_start,
  output logic        depth_line_start,
  output logic [31:0] depth_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic        pix_rst_sync_n;
  logic        ring_rst_sync_n;
  logic        test_enable;

  config_t     active_config;
  logic        configured;
  logic        frame_accepted;
  logic        format_error;
  logic [7:0]  subframe_count;
  logic [1:0]  hist_valid;
  status_t     status;

  logic        slot_valid;
  slot_t       slot;
  logic        history_request_valid;
  logic [14:0] history_request_address;
  logic        history_request_flagged;
  logic        config_token;

  logic        result_valid;
  logic        result_frame_start;
  logic        result_subframe_start;
  logic        result_line_start;
  logic        result_flagged;
  logic [31:0] result_history;
  logic [1:0]  result_turns;
  logic [11:0] result_residual;
  logic [7:0]  result_amplitude;
  logic        result_motion;
  logic        result_flying;
  logic        result_saturated;

  logic        config_request;
  config_t     config_hold;
  logic        config_acknowledge;
  logic        needs_config;
  logic        status_request;
  status_t     status_hold;
  logic        status_acknowledge;
  logic        needs_status;

  // resets and test
  reset_synchronizer u_pix_reset (
    .clk         (pix_clk),
    .async_rst_n (pix_rst_n),
    .test_mode   (test_mode),
    .rst_n       (pix_rst_sync_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_rst_sync_n)
  );

  assign test_enable = scan_en || test_mode;

  // chains are stitched after placement
  assign scan_out = '0;

  // pixel path
  filter_pipeline #(
    .WINDOW_SIZE (WINDOW_SIZE)
  ) u_filter (
    .clk                     (pix_clk),
    .rst_n                   (pix_rst_sync_n),
    .test_enable             (test_enable),
    .tap_valid               (tap_valid),
    .tap_frame_start         (tap_frame_start),
    .tap_subframe_start      (tap_subframe_start),
    .tap_line_start          (tap_line_start),
    .tap_0                   (tap_0),
    .tap_1                   (tap_1),
    .tap_2                   (tap_2),
    .tap_3                   (tap_3),
    .active_config           (active_config),
    .configured              (configured),
    .frame_accepted          (frame_accepted),
    .slot_valid              (slot_valid),
    .slot                    (slot),
    .history_request_valid   (history_request_valid),
    .history_request_address (history_request_address),
    .history_request_flagged (history_request_flagged),
    .config_token            (config_token),
    .format_error            (format_error),
    .subframe_count          (subframe_count)
  );

  temporal_unit u_temporal (
    .clk                     (pix_clk),
    .rst_n                   (pix_rst_sync_n),
    .test_enable             (test_enable),
    .active_config           (active_config),
    .config_token            (config_token),
    .slot_valid              (slot_valid),
    .slot                    (slot),
    .history_request_valid   (history_request_valid),
    .history_request_address (history_request_address),
    .history_request_flagged (history_request_flagged),
    .result_valid            (result_valid),
    .result_frame_start      (result_frame_start),
    .result_subframe_start   (result_subframe_start),
    .result_line_start       (result_line_start),
    .result_flagged          (result_flagged),
    .result_history          (result_history),
    .result_turns            (result_turns),
    .result_residual         (result_residual),
    .result_amplitude        (result_amplitude),
    .result_motion           (result_motion),
    .result_flying           (result_flying),
    .result_saturated        (result_saturated),
    .hist_valid              (hist_valid)
  );

  output_unit u_output (
    .clk                   (pix_clk),
    .rst_n                 (pix_rst_sync_n),
    .test_enable           (test_enable),
    .result_valid          (result_valid),
    .result_frame_start    (result_frame_start),
    .result_subframe_start (result_subframe_start),
    .result_line_start     (result_line_start),
    .result_flagged        (result_flagged),
    .result_history        (result_history),
    .result_turns          (result_turns),
    .result_residual       (result_residual),
    .result_amplitude      (result_amplitude),
    .result_motion         (result_motion),
    .result_flying         (result_flying),
    .result_saturated      (result_saturated),
    .depth_valid           (depth_valid),
    .depth_frame_start     (depth_frame_start),
    .depth_subframe_start  (depth_subframe_start),
    .depth_line_start      (depth_line_start),
    .depth_data            (depth_data)
  );

  // configuration and status
  assign status.applied_eps = active_config.eps;
  assign status.subframe_count = subframe_count;
  assign status.hist_valid = hist_valid;
  assign status.format_error = format_error;

  pixel_config u_pixel_config (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .config_request     (config_request),
    .config_hold        (config_hold),
    .config_acknowledge (config_acknowledge),
    .needs_config       (needs_config),
    .frame_accepted     (frame_accepted),
    .active_config      (active_config),
    .configured         (configured),
    .status             (status),
    .status_request     (status_request),
    .status_hold        (status_hold),
    .status_acknowledge (status_acknowledge),
    .needs_status       (needs_status)
  );

  ring_unit #(
    .RING_ADDRESS (RING_ADDRESS),
    .WINDOW_SIZE  (WINDOW_SIZE)
  ) u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .config_request     (config_request),
    .config_hold        (config_hold),
    .config_acknowledge (config_acknowledge),
    .needs_config       (needs_config),
    .status_request     (status_request),
    .status_hold        (status_hold),
    .status_acknowledge (status_acknowledge),
    .needs_status       (needs_status)
  );

endmodule
