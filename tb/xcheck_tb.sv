`timescale 1ns/1ps

module xcheck_tb;

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        tap_valid = 1'b0;
  logic        tap_frame_start = 1'b0;
  logic        tap_subframe_start = 1'b0;
  logic        tap_line_start = 1'b0;
  logic [11:0] tap_0 = '0;
  logic [11:0] tap_1 = '0;
  logic [11:0] tap_2 = '0;
  logic [11:0] tap_3 = '0;
  logic        depth_valid;
  logic        depth_frame_start;
  logic        depth_subframe_start;
  logic        depth_line_start;
  logic [31:0] depth_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  paua_tdn dut (
    .pix_clk              (pix_clk),
    .pix_rst_n            (pix_rst_n),
    .tap_valid            (tap_valid),
    .tap_frame_start      (tap_frame_start),
    .tap_subframe_start   (tap_subframe_start),
    .tap_line_start       (tap_line_start),
    .tap_0                (tap_0),
    .tap_1                (tap_1),
    .tap_2                (tap_2),
    .tap_3                (tap_3),
    .depth_valid          (depth_valid),
    .depth_frame_start    (depth_frame_start),
    .depth_subframe_start (depth_subframe_start),
    .depth_line_start     (depth_line_start),
    .depth_data           (depth_data),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  always #5.714 pix_clk = ~pix_clk;

  initial begin
    #3.001;
    forever #20 ring_clk = ~ring_clk;
  end

  // control outputs, sampled mid-cycle of their own clock
  wire [12:0] pix_controls = {depth_valid, depth_frame_start, depth_subframe_start, depth_line_start, scan_out};
  integer     failures = 0;
  integer     samples = 0;
  logic       checking = 1'b0;
  logic       x_input = 1'b0;

  always @(negedge pix_clk) begin
    if (checking) begin
      samples = samples + 1;
      if ((^pix_controls) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("%0.1f ns: pixel-domain control output unknown: valid/frame/subframe/line %b%b%b%b scan_out %b",
                   $realtime, depth_valid, depth_frame_start, depth_subframe_start, depth_line_start, scan_out);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      samples = samples + 1;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        failures = failures + 1;
        if (failures <= 10) $display("%0.1f ns: ring_out_valid is %b", $realtime, ring_out_valid);
      end
    end
  end

  initial begin
    x_input = $test$plusargs("x_input");

    // an edge on each reset, so that the flops reset before the first clock
    #1;
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // both domains in reset for eight ring clocks, then released
    #319;
    checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge pix_clk);
    pix_rst_n = 1'b1;

    // idle traffic after reset; the bad run drives one input unknown
    if (x_input) begin
      @(negedge ring_clk);
      $display("driving ring_in_valid unknown");
      ring_in_valid = 1'bx;
    end
    repeat (400) @(negedge pix_clk);

    if (samples == 0) begin
      $display("XCHECK FAIL: no samples taken");
    end else if (failures != 0) begin
      $display("XCHECK FAIL: %0d of %0d samples with an unknown control output", failures, samples);
    end else begin
      $display("XCHECK PASS: %0d samples, no unknown control output after reset", samples);
    end
    $finish;
  end

endmodule
