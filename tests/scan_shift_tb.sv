`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PIXEL_CHAINS = 8;
  localparam int PATTERN = 1024;
  localparam int MINIMUM_OVERLAP = 256;
  localparam int LONGEST = 4096;

  logic        pix_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        depth_valid;
  logic        depth_frame_start;
  logic        depth_subframe_start;
  logic        depth_line_start;
  logic [31:0] depth_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  paua_tdn dut (
    .pix_clk              (pix_clk),
    .pix_rst_n            (1'b1),
    .tap_valid            (1'b0),
    .tap_frame_start      (1'b0),
    .tap_subframe_start   (1'b0),
    .tap_line_start       (1'b0),
    .tap_0                (12'd0),
    .tap_1                (12'd0),
    .tap_2                (12'd0),
    .tap_3                (12'd0),
    .depth_valid          (depth_valid),
    .depth_frame_start    (depth_frame_start),
    .depth_subframe_start (depth_subframe_start),
    .depth_line_start     (depth_line_start),
    .depth_data           (depth_data),
    .ring_clk             (ring_clk),
    .ring_rst_n           (1'b1),
    .ring_in_valid        (1'b0),
    .ring_in_data         (8'd0),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // 25 MHz shift clocks, ring_clk a quarter period behind pix_clk
  always #20 pix_clk = ~pix_clk;

  initial begin
    #10;
    forever #20 ring_clk = ~ring_clk;
  end

  int length [CHAINS];
  bit [30:0] pattern [CHAINS];
  bit sent [CHAINS][LONGEST + PATTERN];
  bit seen [CHAINS][LONGEST + PATTERN];
  int cycles [CHAINS];

  // scan_in changes and scan_out is sampled on the falling edge, half a period
  // away from the shift edge
  task automatic shift(input bit ring, input int first, input int last, input int count);
    repeat (count) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge pix_clk);
      for (int index = first; index <= last; index++) begin
        seen[index][cycles[index]] = scan_out[index];
        sent[index][cycles[index]] = pattern[index][30];
        cycles[index]++;
        scan_in[index] = pattern[index][30];
        pattern[index] = {pattern[index][29:0], pattern[index][30] ^ pattern[index][27]};
      end
    end
  endtask

  // the bit sent on cycle n must be seen on cycle n + length
  function automatic int mismatches(input int index, input int delay, input bit first_only);
    int count = 0;
    for (int cycle = delay; cycle < cycles[index]; cycle++)
      if (seen[index][cycle] != sent[index][cycle - delay]) begin
        count++;
        if (first_only)
          break;
      end
    return count;
  endfunction

  function automatic int fitting_delay(input int index);
    for (int delay = 1; delay <= cycles[index] - MINIMUM_OVERLAP; delay++)
      if (mismatches(index, delay, 1'b1) == 0)
        return delay;
    return -1;
  endfunction

  initial begin
    int pixel_cycles = 0;
    int failures = 0;
    string option;
    int value;
    int wrong;
    int compared;
    int delay;

    // read through a scalar, because a plusarg read straight into an array element is lost in Verilator 5.046
    for (int index = 0; index < CHAINS; index++) begin
      option = $sformatf("length%0d=%%d", index);
      if (!$value$plusargs(option, value) || value < 1 || value > LONGEST) begin
        $display("SCAN FAIL chain %0d: no chain length from 1 to %0d given", index, LONGEST);
        $fatal(1);
      end
      length[index] = value;
      pattern[index] = 31'h5EED_0001 ^ (31'(index) << 20) ^ 31'(length[index]);
      if (index < PIXEL_CHAINS && length[index] > pixel_cycles)
        pixel_cycles = length[index];
    end

    fork
      shift(1'b0, 0, PIXEL_CHAINS - 1, pixel_cycles + PATTERN);
      shift(1'b1, PIXEL_CHAINS, CHAINS - 1, length[CHAINS - 1] + PATTERN);
    join

    for (int index = 0; index < CHAINS; index++) begin
      wrong = mismatches(index, length[index], 1'b0);
      compared = cycles[index] - length[index];
      if (wrong == 0 && compared >= PATTERN) begin
        $display("SCAN PASS chain %0d: %0d bits out of scan_out[%0d] after exactly %0d cycles",
                 index, compared, index, length[index]);
      end else begin
        delay = fitting_delay(index);
        failures++;
        if (delay > 0)
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, the pattern comes out after %0d cycles",
                   index, wrong, compared, length[index], delay);
        else
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, and no other delay fits",
                   index, wrong, compared, length[index]);
      end
    end

    if (failures > 0)
      $fatal(1, "%0d chains failed", failures);
    $finish;
  end

  initial begin
    #1ms;
    $display("SCAN FAIL testbench: time-out");
    $fatal(1);
  end

endmodule
